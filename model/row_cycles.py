#!/usr/bin/env python3
"""Cycles per full-width block row, and per frame, of each revision in the reference model. Every
input is offered and the output is always ready, as in the testbench's workload run, which measures
the same figures on the RTL."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from model.occ_model import (Config, block_neighborhood, build_candidates, project, run,  # noqa: E402
                             vector_record)

STREAMS = ("prev", "cur", "next")
REVISIONS = (1, 2)
ALL_REVISIONS = (1, 2, 3)

# specification, "Throughput": 1,425,000 cycles a frame, 14,843 a row over 96 block rows
ROW_LIMIT = 14843
FRAME_LIMIT = 1425000

# estimator's worst case: vectors over the whole 10-bit range, the rest near zero
NEAR_REACH = 12
WEAK_SHARE = 0.1

# the ends of the 10-bit range: every component within 7 of -512 or 511
END_SPREAD = 8

# the saturated and alternating fields, and the worst field that model/row_bound.py derives
END_FIELDS = ("saturated", "alternating", "late")

# fields of vectors whose reads all stay inside the window, in the arrangement of the late field: the
# phase that each is played at, and the vectors of even and odd block rows before v is added
WINDOW_FIELDS = {"window_a": 8, "window_b": 0, "window_a_top": 8, "window_b_top": 0}
WINDOW_VECTORS = {
    "window_a": ((-60, -51), (60, 49)),
    "window_b": ((84, 76), (-84, -76)),
    "window_a_top": ((-60, -51), (60, 52)),
    "window_b_top": ((84, 77), (-84, -77)),
}

# generous cycles a row for the model's first try; it runs longer if a record is still missing
ROW_CYCLES_BOUND = 17000


def inside(vector, phase):
    return all(position[4] for position in project(vector, phase))


def field(config, share, seed):
    """Distinct vectors, a given share of them 30 to 60 pixels to one side."""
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


def range_field(config, share, seed):
    """A share of the vectors drawn over the whole 10-bit range, random errors and weak flags."""
    rng = np.random.default_rng(seed)
    records = []
    for index in range(config.rows * config.columns):
        if rng.random() < share:
            vx, vy = (int(value) for value in rng.integers(-512, 512, size=2))
        else:
            vx, vy = (int(value) for value in rng.integers(-NEAR_REACH, NEAR_REACH + 1, size=2))
        error = int(rng.integers(0, 1024))
        weak = int(rng.random() < WEAK_SHARE)
        records.append(vector_record(vx, vy, error, int(index == 0), weak))
    return records


def saturated_field(config, seed):
    """Both components of every vector within 7 of either end of the range, each with a random sign,
    random errors and one record in ten weak."""
    rng = np.random.default_rng(seed)
    records = []
    for index in range(config.frame_records):
        components = []
        for _ in range(2):
            offset = int(rng.integers(0, END_SPREAD))
            components.append(511 - offset if rng.random() < 0.5 else -512 + offset)
        error = int(rng.integers(0, 1024))
        weak = int(rng.random() < WEAK_SHARE)
        records.append(vector_record(*components, error, int(index == 0), weak))
    return records


def alternating_field(config, seed, vertical=None):
    """vx = vy = 511 - d in even block rows and -512 + d in odd ones, with d = 3 (c mod 3) + (r mod 3),
    so every interior neighborhood holds nine vectors of both signs. With vertical, vy is that value
    in even rows and its negative in odd ones. Random errors, none weak."""
    rng = np.random.default_rng(seed)
    records = []
    for row in range(config.rows):
        for column in range(config.columns):
            offset = 3 * (column % 3) + row % 3
            value = 511 - offset if row % 2 == 0 else -512 + offset
            vy = value if vertical is None else (vertical if row % 2 == 0 else -vertical)
            records.append(vector_record(value, vy, int(rng.integers(0, 1024)), int(row == 0 and column == 0)))
    return records


def window_field(config, name, seed):
    """Vectors of about 15 (window_a, phase 8) or 21 pixels a frame (window_b, phase 0) whose reads
    of every candidate lie inside the window in all three frames, with v = (c mod 3) + 3 ((r / 2) mod 2)
    in quarter pixels added to the horizontal component, away from zero:

    - window_a: (-60 - v, -51) in even block rows and (60 + v, 49) in odd ones;
    - window_b: (84 + v, 76) in even block rows and (-84 - v, -76) in odd ones.

    The first candidate of a block in a waiting row reads rows 39 to 47 of a frame's newest strip, and
    the block's last candidate that reads that frame's oldest strip starts at window row 1. In the
    _top variants the vertical components 52 and 77 move that read to window row 0, which the first
    and third revisions turn and the second does not. Random errors, none weak."""
    assert config.phase == WINDOW_FIELDS[name], f"{name} is played at phase {WINDOW_FIELDS[name]}"
    rng = np.random.default_rng(seed)
    records = []
    for row in range(config.rows):
        for column in range(config.columns):
            v = column % 3 + 3 * ((row // 2) % 2)
            vx, vy = WINDOW_VECTORS[name][row % 2]
            vector = (vx + v if vx > 0 else vx - v, vy)
            assert inside(vector, config.phase)
            records.append(vector_record(*vector, int(rng.integers(0, 1024)), int(row == 0 and column == 0)))
    return records


def end_field(config, name, seed):
    if name in WINDOW_FIELDS:
        return window_field(config, name, seed)
    if name == "late":
        # model/row_bound.py reads this module's fields, so its own is taken here
        from model.row_bound import late_field
        return late_field(config)
    return {"saturated": saturated_field, "alternating": alternating_field}[name](config, seed)


def takes(config, records, revision):
    """Take cycle of every record of the frame, by (row, column)."""
    fill = {name: [(1, 0)] + [(0, int(beat == 0)) for beat in range(config.frame_beats)] for name in STREAMS}
    cycles = ROW_CYCLES_BOUND * config.rows + 2000
    while True:
        result = run(candidates=8, revision=revision, configs=[config], fill=fill,
                     vec=[vector_record(0, 0)] + records, cycles=cycles)
        found = {(record.row, record.column): record.take_cycle for record in result.records
                 if record.frame == 0 and record.take_cycle is not None}
        if len(found) == config.frame_records:
            return found
        cycles *= 2


def interior_rows(config, found):
    """Cycles between the takes of the last records of consecutive block rows, for every row
    whose blocks have all three neighbor rows."""
    last = config.columns - 1
    return [found[(row, last)] - found[(row - 1, last)] for row in range(1, config.rows - 1)]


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
    parser.add_argument("--shares", type=float, nargs="*", default=[0.0, 0.3, 0.7],
                        help="shares of vectors 30 to 60 pixels to one side")
    parser.add_argument("--range-shares", type=float, nargs="*", default=[0.3, 0.7, 1.0],
                        help="shares of vectors over the whole 10-bit range")
    parser.add_argument("--end-fields", nargs="*", choices=END_FIELDS, default=list(END_FIELDS),
                        help="far-vector fields at the ends of the 10-bit range, and the worst one")
    parser.add_argument("--window-fields", nargs="*", choices=list(WINDOW_FIELDS), default=list(WINDOW_FIELDS),
                        help="fields of vectors inside the window in the late field's arrangement")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--revisions", type=int, nargs="+", choices=ALL_REVISIONS, default=list(REVISIONS))
    parser.add_argument("--frame", metavar="FIELD",
                        help="measure a whole 170 x 96 frame instead: a far-vector or window field, or a share"
                             " of the vectors over the whole range")
    parser.add_argument("--row-limit", type=int, default=ROW_LIMIT)
    parser.add_argument("--frame-limit", type=int, default=FRAME_LIMIT)
    args = parser.parse_args()
    over = []

    def judge(name, value, limit):
        if value > limit:
            over.append(f"{name}: {value} cycles, limit {limit}")

    # whole frame, cycle 0 to the take of its last record
    if args.frame is not None:
        config = Config(columns=170, rows=96, phase=WINDOW_FIELDS.get(args.frame, 8))
        if args.frame in END_FIELDS or args.frame in WINDOW_FIELDS:
            title = f"the {args.frame} field at phase {config.phase}"
        else:
            try:
                share = float(args.frame)
            except ValueError:
                parser.error(f"--frame takes {', '.join(END_FIELDS + tuple(WINDOW_FIELDS))} or a share,"
                             f" not {args.frame}")
            title = f"{share:.0%} of the vectors over the whole range"
        print(f"170 x 96 frame, {title}")
        print("seed  revision  frame cycles  worst interior row")
        for seed in args.seeds:
            if args.frame in END_FIELDS or args.frame in WINDOW_FIELDS:
                records = end_field(config, args.frame, seed)
            else:
                records = range_field(config, share, seed)
            for revision in args.revisions:
                found = takes(config, records, revision)
                frame_cycles = found[(config.rows - 1, config.columns - 1)] + 1
                rows = interior_rows(config, found)
                worst = max(rows)
                print(f"{seed:4d}  {revision:8d}  {frame_cycles:12d}  {worst:18d} (row {rows.index(worst) + 1})")
                name = f"frame, {title}, seed {seed}, revision {revision}"
                judge(name, frame_cycles, args.frame_limit)
                judge(f"worst row of the {name}", worst, args.row_limit)
    else:
        config = Config(columns=170, rows=args.rows, phase=8)

        # far vectors to one side
        print("seed  share outside  first revision  second revision  "
              "blocks by late start (0, 1, 2, 3 cycles, none inside)")
        for seed in args.seeds:
            for share in args.shares:
                records = field(config, share, seed)
                counts = first_slots(config, records)
                late = ", ".join(str(counts.get(key, 0)) for key in (0, 1, 2, 3, None))
                means = []
                for revision in REVISIONS:
                    rows = interior_rows(config, takes(config, records, revision))
                    means.append(sum(rows) / len(rows))
                    for row, cycles in enumerate(rows, 1):
                        judge(f"row {row}, {share:.0%} to one side, seed {seed}, revision {revision}",
                              cycles, args.row_limit)
                print(f"{seed:4d}  {share:13.2f}  {means[0]:14.0f}  {means[1]:15.0f}  {late}")

        # whole 10-bit range
        print()
        print(f"Vectors over the whole 10-bit range, cycles of interior rows 1 to {config.rows - 2}")
        print(("share  seed  " + "  ".join(f"revision {revision}".ljust(14) for revision in args.revisions)).rstrip())
        for share in args.range_shares:
            for seed in args.seeds:
                records = range_field(config, share, seed)
                cells = []
                for revision in args.revisions:
                    rows = interior_rows(config, takes(config, records, revision))
                    cells.append(" ".join(str(cycles) for cycles in rows).ljust(14))
                    for row, cycles in enumerate(rows, 1):
                        judge(f"row {row}, {share:.0%} over the range, seed {seed}, revision {revision}",
                              cycles, args.row_limit)
                print((f"{share:5.0%}  {seed:4d}  " + "  ".join(cells)).rstrip())

        # ends of the range
        print()
        print(f"Far-vector fields, cycles of interior rows 1 to {config.rows - 2}")
        columns = "  ".join(f"revision {revision}".ljust(14) for revision in args.revisions)
        print(f"field            seed  {columns}".rstrip())
        for name in args.end_fields:
            for seed in args.seeds:
                records = end_field(config, name, seed)
                cells = []
                for revision in args.revisions:
                    rows = interior_rows(config, takes(config, records, revision))
                    cells.append(" ".join(str(cycles) for cycles in rows).ljust(14))
                    for row, cycles in enumerate(rows, 1):
                        judge(f"row {row}, {name} field, seed {seed}, revision {revision}", cycles, args.row_limit)
                print((f"{name:15s}  {seed:4d}  " + "  ".join(cells)).rstrip())

        # vectors inside the window
        print()
        print(f"Window fields, cycles of interior rows 1 to {config.rows - 2}")
        print(f"field            seed  {columns}".rstrip())
        for name in args.window_fields:
            window_config = Config(columns=config.columns, rows=config.rows, phase=WINDOW_FIELDS[name])
            for seed in args.seeds:
                records = window_field(window_config, name, seed)
                cells = []
                for revision in args.revisions:
                    rows = interior_rows(window_config, takes(window_config, records, revision))
                    cells.append(" ".join(str(cycles) for cycles in rows).ljust(14))
                    for row, cycles in enumerate(rows, 1):
                        judge(f"row {row}, {name} field, seed {seed}, revision {revision}", cycles, args.row_limit)
                print((f"{name:15s}  {seed:4d}  " + "  ".join(cells)).rstrip())

    if over:
        print()
        for line in over:
            print(f"OVER LIMIT {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
