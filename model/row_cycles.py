#!/usr/bin/env python3
"""Cycles per full-width block row in both revisions, from the reference model, on fields with a
share of vectors whose reads leave the window. Every input is offered and the output is always
ready, as in the testbench's workload run, which measures the same figure on the RTL."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from model.occ_model import (Config, block_neighborhood, build_candidates, project, run,  # noqa: E402
                             vector_record)

STREAMS = ("prev", "cur", "next")


def inside(vector, phase):
    return all(position[4] for position in project(vector, phase))


def field(config, share, seed):
    """Distinct vectors, a given share of them beyond the window's reach."""
    rng = np.random.default_rng(seed)
    used = set()
    cells = []
    for _ in range(config.rows * config.columns):
        while True:
            if rng.random() < share:
                vector = (int(rng.choice([-1, 1]) * rng.integers(120, 240)), int(rng.integers(-30, 31)))
            else:
                vector = (int(rng.integers(-16, 17)), int(rng.integers(-16, 17)))
            if vector not in used:
                used.add(vector)
                break
        cells.append(vector)
    return [vector_record(vx, vy, 0, int(index == 0)) for index, (vx, vy) in enumerate(cells)]


def measure(config, records, revision):
    fill = {name: [(1, 0)] + [(0, int(beat == 0)) for beat in range(config.frame_beats)] for name in STREAMS}
    result = run(candidates=8, revision=revision, configs=[config], fill=fill,
                 vec=[vector_record(0, 0)] + records, cycles=200 * config.rows * (config.columns + 7))
    takes = {(record.row, record.column): record.take_cycle for record in result.records if record.frame == 0}
    last = config.columns - 1
    rows = config.rows - 2
    return (takes[(config.rows - 2, last)] - takes[(0, last)]) / rows


def first_slots(config, records):
    """Blocks of the measured rows by the pair of their first slot inside, None for no slot inside."""
    counts = {}
    for row in range(1, config.rows - 1):
        for column in range(config.columns):
            slots, _ = build_candidates(block_neighborhood(records, config, row, column), 8)
            firsts = [slot for slot, vector in enumerate(slots) if inside(vector, config.phase)]
            key = firsts[0] // 2 if firsts else None
            counts[key] = counts.get(key, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=4, help="block rows of the frame; the middle ones are measured")
    parser.add_argument("--shares", type=float, nargs="*", default=[0.0, 0.3, 0.7])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    config = Config(columns=170, rows=args.rows, phase=8)
    print("share outside  first revision  second revision  blocks by late start (0, 1, 2, 3 cycles, none inside)")
    for share in args.shares:
        records = field(config, share, args.seed)
        counts = first_slots(config, records)
        late = ", ".join(str(counts.get(key, 0)) for key in (0, 1, 2, 3, None))
        print(f"{share:13.2f}  {measure(config, records, 1):14.0f}  {measure(config, records, 2):15.0f}  {late}")


if __name__ == "__main__":
    main()
