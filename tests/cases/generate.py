#!/usr/bin/env python3
"""Builds the testbench's case files from stimulus and the reference model."""

import argparse
import os
import shutil
import sys
import zlib
from dataclasses import dataclass, field, replace

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.occ_model import (NEIGHBOR_ORDER, Config, block_neighborhood, build_candidates,  # noqa: E402
                             record_vector, run, unpack_record, vector_record)
from model.row_cycles import WINDOW_FIELDS, end_field, window_field  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CANDIDATES = 8
REVISIONS = (1, 2, 3)

CORE_NS = 11.695
CFG_NS = 37.037
CFG_IN_CORE = CFG_NS / CORE_NS

STREAMS = ("prev", "cur", "next")
ALL_STREAMS = STREAMS + ("vec",)

# register map
CONTROL = 0x00
PHASE = 0x04
GEOMETRY = 0x08
MATCH = 0x0C
MARGIN = 0x10
GAIN = 0x14
STATUS = 0x18
IDENTITY = 0x1C

# the bench reads the revision itself and picks its cases by it
IDENTITY_MASK = 0xFFFF00FF
DEFAULTS = {CONTROL: 0x0, PHASE: 0x8, GEOMETRY: 0x60AA, MATCH: 0x258, MARGIN: 0x12C, GAIN: 0x20}

# shared with tb/occ_tb.sv
FORMAT_TAG = 0x0CC00002
EV_WRITE = 1
EV_READ = 2
EV_CORE_RESET = 3
EV_CFG_RESET = 4
EV_ARM = 5
BEFORE_FIRST = 0xFFFFFFFF
NO_WRITE = 0xFFFFFFFF
NOT_TAKEN = 0xFFFFFFFF
PROBE_NONE = 0
PROBE_HELD = 1
PROBE_AFTER = 2
CHUNK_PICTURE = 1
CHUNK_RAW = 2
FRAME_IDS = 8192
SEGMENT_WORDS = 20
NOT_COUNTED = 0xFFFFFFFF
MANIFEST_HEADER = 25
PAN_FIGURES = 4
FIELD_RANGE = 1
FIELD_SATURATED = 2
FIELD_ALTERNATING = 3
FIELD_LATE = 4
FIELD_WINDOW_A = 5
FIELD_WINDOW_B = 6
FIELD_WINDOW_A_TOP = 7
FIELD_WINDOW_B_TOP = 8
STEADY = 1
LIMITS = {
    "pictures": 1 << 16,
    "raw": 1 << 12,
    "chunks": 1 << 10,
    "vectors": 1 << 14,
    "cycles": 1 << 18,
    "records": 1 << 14,
    "steady": 1 << 14,
    "events": 1 << 9,
    "manifest": 2048,
}

MARGIN_PX = 160
PREFILL_STRIPS = 8
SETUP = 8

# core cycles kept between a STATUS read and a change of the frame count, either way
STATUS_SETTLE = 80

# a frame within 1/60 s, a full-width row within that over 96 rows, and the pans of the workload run
# (16 pixels a frame)
FRAME_BUDGET = 1425000
ROW_BUDGET = 14843
PAN_SPEED = 64
PAN_SPEEDS = (PAN_SPEED, -PAN_SPEED)

# workload fields like the estimator's worst case: percent of the vectors over the whole 10-bit
# range, the rest within 12 quarter pixels of zero, then the fields at the ends of the range
FAR_SHARES = (30, 70, 100)
NEAR_REACH = 12
END_FIELDS = (("saturated", FIELD_SATURATED), ("alternating", FIELD_ALTERNATING),
              ("late", FIELD_LATE))
END_SEED = 1

# fields whose reads all lie inside the window, each at its own phase
WINDOW_CODES = (("window_a", FIELD_WINDOW_A), ("window_b", FIELD_WINDOW_B), ("window_a_top", FIELD_WINDOW_A_TOP),
                ("window_b_top", FIELD_WINDOW_B_TOP))

# whole frames of the fields at the ends of the range, on pictures that repeat one block row of a
# scene
END_FRAME_CONFIG = Config()
TILE_BLOCK_ROWS = 1


# Scenes

def bilinear(image, ys, xs):
    height, width = image.shape
    y0 = np.floor(ys).astype(int)
    x0 = np.floor(xs).astype(int)
    fy = ys - y0
    fx = xs - x0
    ya = np.clip(y0, 0, height - 1)
    yb = np.clip(y0 + 1, 0, height - 1)
    xa = np.clip(x0, 0, width - 1)
    xb = np.clip(x0 + 1, 0, width - 1)
    top = image[ya, xa] * (1 - fx) + image[ya, xb] * fx
    bottom = image[yb, xa] * (1 - fx) + image[yb, xb] * fx
    return top * (1 - fy) + bottom * fy


def texture(rng, height, width, style):
    if style == "flat":
        return np.full((height, width), float(rng.integers(50, 200)))
    scale, amplitude, grain = {"smooth": (7, 45, 4), "busy": (2, 55, 12), "fine": (3, 35, 8)}[style]
    grid = rng.normal(0.0, amplitude, (height // scale + 3, width // scale + 3))
    ys, xs = np.mgrid[0:height, 0:width].astype(float)
    return 128 + bilinear(grid, ys / scale, xs / scale) + rng.normal(0.0, grain, (height, width))


@dataclass
class Layer:
    texture: np.ndarray
    vector: tuple
    mask: object = None


def make_layer(rng, columns, rows, vector, style, mask=None):
    height = 8 * rows + 2 * MARGIN_PX
    width = 8 * columns + 2 * MARGIN_PX
    return Layer(texture(rng, height, width, style), vector, mask)


def rectangle(x0, y0, width, height):
    return lambda xs, ys: (xs >= x0) & (xs < x0 + width) & (ys >= y0) & (ys < y0 + height)


def stripes(period, width):
    return lambda xs, ys: np.mod(np.floor(xs), period) < width


def render(layers, columns, rows, tau):
    ys, xs = np.mgrid[0:8 * rows, 0:8 * columns].astype(float)
    picture = np.zeros(xs.shape)
    for layer in layers:
        vx, vy = layer.vector
        source_x = xs - tau * vx / 4.0
        source_y = ys - tau * vy / 4.0
        value = bilinear(layer.texture, source_y + MARGIN_PX, source_x + MARGIN_PX)
        if layer.mask is None:
            picture = value
        else:
            picture = np.where(layer.mask(source_x, source_y), value, picture)
    return np.clip(np.rint(picture), 0, 255).astype(np.uint8)


def scene_vectors(layers, columns, rows):
    vectors = []
    for r in range(rows):
        row = []
        for c in range(columns):
            x = np.array([8.0 * c + 3.5])
            y = np.array([8.0 * r + 3.5])
            vector = layers[0].vector
            for layer in layers[1:]:
                if layer.mask(x, y)[0]:
                    vector = layer.vector
            row.append(tuple(vector))
        vectors.append(row)
    return vectors


def window_positions(vector, phase):
    vx, vy = vector
    px = (phase * vx + 8) >> 4
    py = (phase * vy + 8) >> 4
    offsets = ((-vx - px, -vy - py), (-px, -py), (vx - px, vy - py))
    return [(28 + (dx >> 2), 20 + (dy >> 2)) for dx, dy in offsets]


def inside(vector, phase):
    return all(0 <= x <= 55 and 0 <= y <= 39 for x, y in window_positions(vector, phase))


def reaches_newest_strip(vector, phase):
    return inside(vector, phase) and any(x >= 48 for x, _ in window_positions(vector, phase))


def first_inside(records, config, row, column):
    """Slot of the block's first candidate inside the window, None where every slot is outside, and
    whether the background slot is outside."""
    slots, background = build_candidates(block_neighborhood(records, config, row, column), CANDIDATES)
    reads = [inside(vector, config.phase) for vector in slots]
    first = reads.index(True) if any(reads) else None
    return first, not reads[background]


LATE_SLOTS = range(1, CANDIDATES)


def late_start(first):
    """Cycles by which a block whose first slot inside is the given one starts after setup: that
    slot's pair is placed in setup cycle 4 + first // 2, and the slot then takes both prepare stages."""
    return first // 2


def prompt_starts(records, config, result, index=0):
    """First slots inside the window of the blocks of one frame whose first row issues as early as
    the block-start rule allows, nine cycles after the token before and late_start cycles more."""
    prompt = set()
    for position, record in enumerate(result.records):
        if record.frame != index or position == 0:
            continue
        first, _ = first_inside(records, config, record.row, record.column)
        if first is None:
            continue
        start = result.records[position - 1].token_cycle
        issued = [t for t in range(start + 1, record.token_cycle + 1) if result.rows_issued[t]]
        if issued[0] == start + 1 + SETUP + late_start(first):
            prompt.add(first)
    return prompt


def late_first_field(config):
    """Distinct vectors, most of them beyond the window's reach, such that some block's first slot
    inside the window is each of slots 1 to 7 and issues its first row as early as the block-start
    rule allows. The fill
    streams bring one strip in 48 cycles, so a block that follows quick ones can wait for its strip:
    the timing is taken from a run of the model on the frame alone, with every input offered and the
    output always ready. Fields are drawn from fixed seeds until one does."""
    for seed in range(1000):
        rng = np.random.default_rng(seed)
        used = set()
        vectors = []
        for _ in range(config.rows):
            row = []
            for _ in range(config.columns):
                vector = None
                while vector is None or vector in used:
                    if rng.random() < 0.7:
                        vector = (int(rng.choice([-1, 1]) * rng.integers(80, 160)), int(rng.integers(-30, 31)))
                    else:
                        vector = (int(rng.integers(-16, 17)), int(rng.integers(-16, 17)))
                used.add(vector)
                row.append(vector)
            vectors.append(row)
        records = [vector_record(vx, vy, 0, int(r == 0 and c == 0))
                   for r, row in enumerate(vectors) for c, (vx, vy) in enumerate(row)]
        firsts = {first_inside(records, config, r, c)[0] for r in range(config.rows) for c in range(config.columns)}
        if not set(LATE_SLOTS) <= firsts:
            continue
        fill = {name: [(1, 0)] + [(0, int(beat == 0)) for beat in range(config.frame_beats)] for name in STREAMS}
        result = run(candidates=CANDIDATES, revision=2, configs=[config], fill=fill,
                     vec=[vector_record(0, 0)] + records, cycles=400 * config.rows * (config.columns + 7))
        if set(LATE_SLOTS) <= prompt_starts(records, config, result):
            return vectors
    raise RuntimeError("no field starts a block at its earliest cycle at every late slot")


def check_late_first(case, sim, frame, index):
    """The same starts in the run, and some block that tests candidates skips its background slot."""
    missing = set(LATE_SLOTS) - prompt_starts(frame.vectors, frame.config, sim.result, index)
    assert not missing, f"{case.name}: no block starts at its earliest cycle with first slot inside {sorted(missing)}"
    skipped = [first_inside(frame.vectors, frame.config, record.row, record.column)
               for record in sim.result.records if record.frame == index]
    assert any(first is not None and background for first, background in skipped), \
        f"{case.name}: no block skips its background slot"


def check_lone_tokens(case, sim, index):
    """A block that tests no candidate sends its token 9 cycles after the token before, where its
    neighborhood is complete at once and the output has room, and never sooner."""
    records = [record for record in sim.result.records if record.frame == index]
    spans = [record.token_cycle - before.token_cycle for before, record in zip(records, records[1:])
             if (record.data >> 117) & 0xF == 0]
    assert spans and min(spans) == 9, f"{case.name}: blocks without a candidate take {sorted(set(spans))[:4]} cycles"


# Blocks with two slots inside the window, the second of them in the last pair: (column in block row 1,
# slots inside, flags of slots 6 and 7 in the block before). The block before flags slot 6 otherwise,
# so flags left over from it change the block's candidates. The second slot's vector is the picture's
# motion and wins the sub-blocks, so a candidate left out or taken twice changes the record.
PAIR_CASES = [(2, (0, 6), (0, 1)), (6, (4, 6), (0, 1)), (10, (0, 6), (0, 0)), (14, (4, 6), (0, 0))]
PAIR_MOTION = (4, 0)

# The first block's neighborhood, in neighborhood order: slots 0 and 6 inside at phase 8
PAIR_NEIGHBORHOOD = [(0, 0), (200, 0), (204, 0), (208, 0), (212, 0), (216, 0), (4, 0), (220, 0), (224, 0)]


def slots_inside(records, config, row, column):
    slots, _ = build_candidates(block_neighborhood(records, config, row, column), CANDIDATES)
    return [slot for slot, vector in enumerate(slots) if inside(vector, config.phase)]


def pair_spans(config, result, index=0):
    """Cycles from the token before to each case block's token, and its rows."""
    spans = {}
    for position, record in enumerate(result.records):
        if record.frame == index and record.row == 1 and record.column in [case[0] for case in PAIR_CASES]:
            start = result.records[position - 1].token_cycle
            rows = sum(result.rows_issued[start + 1:record.token_cycle + 1])
            spans[record.column] = (record.token_cycle - start, rows)
    return spans


def pair_field(config):
    """Distinct vectors that give the blocks of PAIR_CASES their slots inside and the blocks before them
    their flags of slots 6 and 7, the other cells inside the window with a chance of 0.8. The fill
    streams bring one strip in 48 cycles, so the fields are drawn from fixed seeds until every case
    block runs its 18 rows without a stall from its earliest start in a run of the model on the frame
    alone."""
    for seed in range(1000):
        rng = np.random.default_rng(seed)
        used = {PAIR_MOTION} | set(PAIR_NEIGHBORHOOD)
        cells = {}

        def draw(want):
            while True:
                if want:
                    vector = (int(rng.integers(-16, 17)), int(rng.integers(-16, 17)))
                else:
                    vector = (int(rng.choice([-1, 1]) * rng.integers(120, 240)), int(rng.integers(-30, 31)))
                if vector not in used and inside(vector, config.phase) == want:
                    used.add(vector)
                    return vector

        for number, (column, own, before) in enumerate(PAIR_CASES):
            places = [(1 + dr, column + dc) for dr, dc in NEIGHBOR_ORDER]
            for slot, place in enumerate(places):
                assert place not in cells
                if number == 0:
                    cells[place] = PAIR_NEIGHBORHOOD[slot]
                elif slot == own[1]:
                    cells[place] = PAIR_MOTION
                elif slot < CANDIDATES:
                    cells[place] = draw(slot in own)
            # slot 7 of the block before
            assert (2, column - 2) not in cells
            cells[(2, column - 2)] = draw(bool(before[1]))
        vectors = [[cells.get((r, c)) or draw(rng.random() < 0.8) for c in range(config.columns)]
                   for r in range(config.rows)]
        records = [vector_record(vx, vy, 0, int(r == 0 and c == 0))
                   for r, row in enumerate(vectors) for c, (vx, vy) in enumerate(row)]
        for column, own, before in PAIR_CASES:
            assert slots_inside(records, config, 1, column) == list(own)
            flags = slots_inside(records, config, 1, column - 1)
            assert (int(6 in flags), int(7 in flags)) == before
        fill = {name: [(1, 0)] + [(0, int(beat == 0)) for beat in range(config.frame_beats)] for name in STREAMS}
        result = run(candidates=CANDIDATES, revision=2, configs=[config], fill=fill,
                     vec=[vector_record(0, 0)] + records, cycles=100 * config.rows * (config.columns + 7))
        spans = pair_spans(config, result)
        if len(spans) == len(PAIR_CASES) and all(spans[column] == (SETUP + late_start(own[0]) + 18, 18)
                                                 for column, own, _ in PAIR_CASES if column in spans):
            return vectors
    raise RuntimeError("no field runs every pair case without a stall")


def check_pairs(case, sim, frame, index):
    """In the run: two candidates, 18 rows in 26 cycles from the token before (28 where slot 4 is the
    first inside), and the second slot's vector on every sub-block with a normal label."""
    spans = pair_spans(frame.config, sim.result, index)
    assert len(spans) == len(PAIR_CASES)
    for column, own, before in PAIR_CASES:
        assert spans[column] == (SETUP + late_start(own[0]) + 18, 18), \
            f"{case.name}: block (1, {column}) takes {spans[column]}"
        _, record = sim.record_at(index, 1, column)
        fields = unpack_record(record.data)
        assert fields["tested"] == 2
        assert fields["vectors"] == [PAIR_MOTION] * 4 and fields["labels"] == [0] * 4, \
            f"{case.name}: slot {own[1]} of block (1, {column}) does not win"


# Stimulus patterns

class Pattern:
    """Offer or rec_ready bits, the same prefix for any length."""

    def __init__(self, kind="always", seed=0, duty=1.0, burst=8.0, low=(), high=(), masks=()):
        self.kind = kind
        self.seed = seed
        self.duty = duty
        self.burst = burst
        self.low = list(low)
        self.high = list(high)
        self.masks = tuple(masks)

    def __call__(self, length):
        if self.kind == "always":
            bits = [1] * length
        elif self.kind == "periodic":
            # Each mask leaves out some cycles of every four, for seed cycles, then the next mask
            # takes over.
            bits = [int(not (self.masks[(t // self.seed) % len(self.masks)] >> (t % 4)) & 1)
                    for t in range(length)]
        else:
            rng = np.random.default_rng(self.seed)
            draws = rng.random(length)
            mean_on = self.burst
            mean_off = max(1.0, self.burst * (1.0 - self.duty) / max(self.duty, 1e-3))
            state = 1
            bits = []
            for draw in draws:
                bits.append(state)
                leave = 1.0 / mean_on if state else 1.0 / mean_off
                if draw < leave:
                    state ^= 1
        for start, stop in self.low:
            for t in range(start, min(stop, length)):
                bits[t] = 0
        for start, stop in self.high:
            for t in range(start, min(stop, length)):
                bits[t] = 1
        return bits

    def with_low(self, start, stop):
        return Pattern(self.kind, self.seed, self.duty, self.burst, self.low + [(start, stop)], self.high,
                       self.masks)

    def with_high(self, start, stop):
        return Pattern(self.kind, self.seed, self.duty, self.burst, self.low, self.high + [(start, stop)],
                       self.masks)


ALWAYS = Pattern()


# Case building

@dataclass
class Frame:
    config: Config
    pictures: dict
    vectors: list


@dataclass
class Sim:
    configs: list
    fill: dict
    vec: list
    offer: dict
    rec_ready: list
    result: object
    cycles: int

    def frame_ends(self):
        """Token cycle of the last block of each frame the run completed."""
        ends = []
        for record in self.result.records:
            config = self.configs[min(record.frame, len(self.configs) - 1)]
            if record.row == config.rows - 1 and record.column == config.columns - 1:
                ends.append(record.token_cycle)
        return ends

    def frames_done(self, cycle):
        return sum(1 for end in self.frame_ends() if end < cycle)

    def accepted(self, name, before):
        """Transfers of the program taken before a cycle, the lead transfer not counted."""
        return max(0, sum(self.result.accept[name][:before]) - 1)

    def record_at(self, frame, row, column):
        for index, record in enumerate(self.result.records):
            if (record.frame, record.row, record.column) == (frame, row, column):
                return index, record
        raise KeyError((frame, row, column))


@dataclass
class Segment:
    sim: Sim
    cycles: int
    exact: int
    end: int
    records: list
    minimum: int
    taken: int
    kind: int
    alternates: dict = field(default_factory=dict)
    handed: list = field(default_factory=list)
    steady: bool = False


class Case:
    def __init__(self, name, revision, seed):
        self.name = name
        self.revision = revision
        self.rng = np.random.default_rng(seed)
        self.pictures = []
        self.picture_beats = {}
        self.segments = []
        self.events = []
        self.figure = None
        self.figure_rows = 0
        self.figure_frame_last = 0
        self.far_figures = []
        self.test_mode = False
        self.tile_rows = {}

        # Every source holds one transfer without first from before cycle 0, which each stream
        # drops in cycle 0. A separate generator keeps the scenes of the runs as they were.
        lead_rng = np.random.default_rng(seed + 1)
        self.lead = {name: (int(lead_rng.integers(0, 1 << 63)) * 2 + 1, 0) for name in STREAMS}
        self.lead["vec"] = vector_record(int(lead_rng.integers(-100, 100)), int(lead_rng.integers(-60, 60)),
                                         int(lead_rng.integers(0, 1024)), 0, 1)

    # pictures and programs

    def frame(self, config, layers, vectors, weak=0.1, error=(0, 1024), fields=None, images=None):
        """fields, where given, holds each record's (error, weak) in raster order, and images the
        previous, current and next pictures in place of the rendered layers."""
        pictures = {}
        for index, (name, tau) in enumerate((("prev", -1), ("cur", 0), ("next", 1))):
            if images is None:
                self.pictures.append(render(layers, config.columns, config.rows, tau))
            else:
                self.pictures.append(images[index])
            pictures[name] = len(self.pictures) - 1
        records = []
        for r in range(config.rows):
            for c in range(config.columns):
                vx, vy = vectors[r][c]
                assert -512 <= vx < 512 and -512 <= vy < 512
                if fields is None:
                    error_value = int(self.rng.integers(*error))
                    weak_value = int(self.rng.random() < weak)
                else:
                    error_value, weak_value = fields[r * config.columns + c]
                records.append(vector_record(vx, vy, error_value, int(r == 0 and c == 0), weak_value))
        return Frame(config, pictures, records)

    def program(self, frames, tail=None):
        """Fill and vector programs of whole frames. A tail frame follows with its records and only
        its first block row and the next row's prefill, so that its first row of records leaves."""
        fill = {name: [("picture", frame.pictures[name], frame.config.columns, frame.config.rows,
                        0, frame.config.frame_beats) for frame in frames] for name in STREAMS}
        vec = [record for frame in frames for record in frame.vectors]
        if tail is not None:
            beats = tail.config.row_beats + PREFILL_STRIPS * 48
            for name in STREAMS:
                fill[name].append(("picture", tail.pictures[name], tail.config.columns, tail.config.rows,
                                   0, beats))
            vec = vec + tail.vectors
        return fill, vec

    def tail_frame(self, config):
        layers = random_scene(self, config.columns, config.rows)
        return self.frame(config, layers, scene_vectors(layers, config.columns, config.rows))

    def beats_of_picture(self, picture, columns, rows):
        key = (picture, columns, rows)
        if key not in self.picture_beats:
            image = self.pictures[picture]
            tile = self.tile_rows.get(picture)
            assert image.shape == (tile or 8 * rows, 8 * columns)
            r = np.arange(rows)[:, None, None, None]
            s = np.arange(columns + 7)[None, :, None, None]
            w = np.arange(48)[None, None, :, None]
            k = np.arange(8)[None, None, None, :]
            y = np.clip(8 * r - 20 + w, 0, 8 * rows - 1)
            if tile:
                y = y % tile
            x = np.clip(8 * s - 28 + k, 0, 8 * columns - 1)
            pixels = image[y, x].astype(np.uint64)
            shifts = (8 * np.arange(8)).astype(np.uint64)
            words = np.bitwise_or.reduce(pixels << shifts, axis=3)
            self.picture_beats[key] = [int(word) for word in words.reshape(-1)]
        return self.picture_beats[key]

    def expand(self, program):
        beats = []
        for chunk in program:
            if chunk[0] == "picture":
                _, picture, columns, rows, start, count = chunk
                words = self.beats_of_picture(picture, columns, rows)
                for index in range(start, start + count):
                    beats.append((words[index], int(index == 0)))
            else:
                beats.extend(chunk[1])
        return beats

    # stimulus edits

    @staticmethod
    def skip(program, count):
        result = []
        for chunk in program:
            length = chunk[5] if chunk[0] == "picture" else len(chunk[1])
            if count >= length:
                count -= length
                continue
            if chunk[0] == "picture":
                _, picture, columns, rows, start, length = chunk
                result.append(("picture", picture, columns, rows, start + count, length - count))
            else:
                result.append(("raw", chunk[1][count:]))
            count = 0
        return result

    def junk(self, count, first=0):
        return ("raw", [(int(self.rng.integers(0, 1 << 63)) * 2 + int(self.rng.integers(0, 2)), first)
                        for _ in range(count)])

    def stray_first(self, program, chunk_index, beat):
        """Sets first on one beat inside a picture chunk; the stream must ignore it."""
        _, picture, columns, rows, start, count = program[chunk_index]
        assert 0 < beat < count
        data = self.beats_of_picture(picture, columns, rows)[start + beat]
        program[chunk_index:chunk_index + 1] = [
            ("picture", picture, columns, rows, start, beat),
            ("raw", [(data, 1)]),
            ("picture", picture, columns, rows, start + beat + 1, count - beat - 1),
        ]

    def vector_junk(self, count):
        return [vector_record(int(self.rng.integers(-100, 100)), int(self.rng.integers(-60, 60)),
                              int(self.rng.integers(0, 1024)), 0, int(self.rng.integers(0, 2)))
                for _ in range(count)]

    # model

    def simulate(self, configs, fill, vec, offer=None, rec_ready=ALWAYS, cycles=None):
        offer = offer or {}
        if cycles is None:
            cycles = 2000 + sum(4 * c.rows * (400 + 80 * c.columns) for c in configs)
        offer_bits = {name: offer.get(name, ALWAYS)(cycles) for name in ALL_STREAMS}
        ready_bits = rec_ready(cycles)
        fill = {name: [("raw", [self.lead[name]])] + fill[name] for name in STREAMS}
        vec = [self.lead["vec"]] + vec
        result = run(candidates=CANDIDATES, revision=self.revision, configs=configs,
                     fill={name: self.expand(fill[name]) for name in STREAMS}, vec=vec,
                     offer=offer_bits, rec_ready=ready_bits, cycles=cycles, held=True)
        for name in ALL_STREAMS:
            assert result.accept[name][0] == 1, f"{self.name}: the lead transfer of {name} is not dropped in cycle 0"
        return Sim(configs, fill, vec, offer_bits, ready_bits, result, cycles)

    def complete(self, configs, fill, vec, offer=None, rec_ready=ALWAYS, frames=None, tail=False, cycles=None):
        """Runs the model until every record of the given frames is taken, and with a tail frame
        last in configs, its first block row too."""
        frames = len(configs) - int(tail) if frames is None else frames
        expected = sum(configs[min(k, len(configs) - 1)].frame_records for k in range(frames))
        if tail:
            expected += configs[-1].columns
        for _ in range(6):
            sim = self.simulate(configs, fill, vec, offer, rec_ready, cycles)
            taken = [r for r in sim.result.records if r.take_cycle is not None]
            if len(taken) >= expected:
                return sim
            cycles = 2 * sim.cycles
        raise RuntimeError(f"{self.name}: only {len(taken)} of {expected} records were taken")

    # events

    def event(self, segment, cycle, kind, a=0, b=0, c=0, d=0, e=0):
        assert cycle >= 1
        self.events.append((BEFORE_FIRST if segment < 0 else segment, cycle, kind, a, b, c, d, e))

    def writes(self, segment, start, values, deadline=None, spacing=0, held=False, chained=False):
        """Register writes from cycle start; returns the cycle by which they are acknowledged. Held
        writes keep the request high from one to the next, and a chained batch into the access after
        it."""
        cycle = start
        for index, (address, data) in enumerate(values):
            keep = held and (chained or index < len(values) - 1)
            self.event(segment, cycle, EV_WRITE, address, data, 0, int(keep))
            cycle += spacing
        finish = start + len(values) * max(spacing, op_cycles(1))
        if deadline is not None:
            assert finish + 60 <= deadline, f"{self.name}: writes end at {finish}, frame starts at {deadline}"
        return finish

    def read(self, segment, cycle, address, expected, mask=0xFFFFFFFF, other=None, held=False, previous=False):
        """A read compared under mask, with another value accepted where a crossing may be caught
        halfway, and with previous, also the value that the read before it of the same address
        returned. A held read keeps the request high into the next access."""
        flags = int(other is not None) | (int(held) << 1) | (int(previous) << 2)
        self.event(segment, cycle, EV_READ, address, expected, mask, other or 0, flags)

    def start(self, config, cycle=2):
        """Register values for the first frame, then enable."""
        self.read(-1, cycle, IDENTITY, identity(0), IDENTITY_MASK)
        self.writes(-1, cycle, config_writes(config) + [(CONTROL, 1)])
        self.event(-1, cycle, EV_ARM)

    def config_writes_for(self, segment, sim, frame, config, offset=40, spacing=0, held=False, chained=False):
        """Writes the values of a frame during the frame before it."""
        starts = sim.result.frame_starts
        assert len(starts) > frame, f"{self.name}: frame {frame} never starts"
        return self.writes(segment, starts[frame - 1] + offset, config_writes(config),
                           deadline=starts[frame], spacing=spacing, held=held, chained=chained)

    def status(self, segment, cycle, frames, active, pending=False, count=1, held=False):
        for index in range(count):
            self.read(segment, cycle, STATUS, status_value(frames, active, pending), 0xFF03,
                      held=held and index < count - 1)

    def settled_status(self, segment, sim, cycle, base=0, count=1, held=False, queued=0, move=True):
        """STATUS reads in a running segment, behind the given number of queued accesses, moved on
        until no frame ends near them."""
        span = STATUS_SETTLE + (queued + count) * op_cycles(1)
        ends = sim.frame_ends()
        while any(cycle - STATUS_SETTLE <= end <= cycle + span for end in ends):
            assert move, f"{self.name}: a frame ends near the STATUS read at cycle {cycle}"
            cycle += 50
        self.status(segment, cycle, base + sim.frames_done(cycle), True, count=count, held=held)
        return cycle + span

    # segments

    def add(self, sim, cycles, exact=None, end=None, minimum=None, kind=0, alternates=None, steady=False):
        """A segment of the first cycles of a run. A steady segment has no cycle lines: every source
        offers and rec_ready is high in every cycle, and the bench checks its ports by digests."""
        exact = cycles if exact is None else exact
        end = cycles if end is None else end
        if steady:
            assert exact == cycles == end and not alternates
            assert all(min(sim.offer[name][:cycles]) == 1 for name in ALL_STREAMS) and min(sim.rec_ready[:cycles]) == 1
            assert not any(segment.steady for segment in self.segments), f"{self.name}: one steady segment a case"
        records = [r for r in sim.result.records if r.offer_cycle is not None and r.offer_cycle < cycles]
        taken = sum(1 for r in records if r.take_cycle is not None and r.take_cycle < cycles)
        if minimum is None:
            minimum = taken
        # Transfers that each source has handed over by the end of the segment, which the next
        # segment's programs take up from. Not counted where the model takes more after a clear.
        handed = []
        for name in ALL_STREAMS:
            accept = sim.result.accept[name]
            handed.append(sum(accept[:exact]) if sum(accept[exact:cycles]) == 0 else NOT_COUNTED)
        self.segments.append(Segment(sim, cycles, exact, end, records, minimum, taken, kind, alternates or {},
                                     handed, steady))
        return len(self.segments) - 1


def op_cycles(count):
    """Core cycles that register accesses take, rounded up."""
    return int(np.ceil(count * 3 * CFG_IN_CORE)) + 2


def status_value(frames, active, pending=False):
    return ((frames & 0xFF) << 8) | (int(active) << 1) | int(pending)


def identity(revision):
    return 0x0CC00000 | (revision << 8) | CANDIDATES


def config_writes(config):
    return [(GEOMETRY, config.columns | (config.rows << 8)), (PHASE, config.phase),
            (MATCH, config.match_threshold), (MARGIN, config.occlusion_margin),
            (GAIN, config.texture_gain)]


def last_take(sim):
    return max(r.take_cycle for r in sim.result.records if r.take_cycle is not None)


def spread_vectors(vectors, offsets):
    """Adds a 3x3 pattern of offsets, so every 3x3 neighborhood holds nine distinct vectors."""
    return [[(vx + offsets[(c % 3) + 3 * (r % 3)][0], vy + offsets[(c % 3) + 3 * (r % 3)][1])
             for c, (vx, vy) in enumerate(row)] for r, row in enumerate(vectors)]


SPREAD = [(0, 0), (3, 0), (-3, 0), (0, 3), (0, -3), (3, 3), (-3, -3), (3, -3), (-3, 3)]


def random_scene(case, columns, rows, reach=24, objects=2):
    rng = case.rng
    background = make_layer(rng, columns, rows,
                            (int(rng.integers(-reach, reach + 1)), int(rng.integers(-reach // 2, reach // 2 + 1))),
                            str(rng.choice(["smooth", "fine", "busy"])))
    layers = [background]
    for _ in range(objects):
        width = int(rng.integers(10, 8 * columns))
        height = int(rng.integers(8, 8 * rows + 1))
        x0 = int(rng.integers(-8, 8 * columns))
        y0 = int(rng.integers(-8, 8 * rows))
        vector = (int(rng.integers(-2 * reach, 2 * reach + 1)), int(rng.integers(-reach, reach + 1)))
        layers.append(make_layer(rng, columns, rows, vector, str(rng.choice(["smooth", "busy", "flat"])),
                                 rectangle(x0, y0, width, height)))
    return layers


# Background ties

def slot_statistics(neighborhood):
    """Kept slots of a neighborhood with the position that opens each, strong counts and error sums."""
    vectors = []
    openers = []
    for position, record in enumerate(neighborhood):
        vector = record_vector(record)
        if vector not in vectors:
            vectors.append(vector)
            openers.append(position)
    vectors = vectors[:CANDIDATES]
    openers = openers[:CANDIDATES]
    counts = [0] * len(vectors)
    sums = [0] * len(vectors)
    for record in neighborhood:
        vector = record_vector(record)
        if vector in vectors and not (record >> 31) & 1:
            counts[vectors.index(vector)] += 1
            sums[vectors.index(vector)] += (record >> 20) & 0x3FF
    return openers, counts, sums


def background_slot(counts, sums):
    best = 0
    for slot in range(1, len(counts)):
        if counts[slot] > counts[best] or (counts[slot] == counts[best] and sums[slot] < sums[best]):
            best = slot
    return best


def tie_hits(neighborhood):
    """What a block's background choice turns on: (position, bit) where clearing that bit of the
    error sum of the slot opened at that position changes the background, and (position, first,
    second) where that slot loses by the smallest step and the two records at first and second are
    the only members with every error bit set, so that every carry between them counts."""
    openers, counts, sums = slot_statistics(neighborhood)
    chosen = background_slot(counts, sums)
    hits = set()
    for slot, total in enumerate(sums):
        if slot == chosen:
            continue
        for bit in range(14):
            if (total >> bit) & 1:
                lowered = sums[:slot] + [total - (1 << bit)] + sums[slot + 1:]
                if background_slot(counts, lowered) != chosen:
                    hits.add((openers[slot], bit))
        if total == 0 or background_slot(counts, sums[:slot] + [total - 1] + sums[slot + 1:]) == chosen:
            continue
        vector = record_vector(neighborhood[openers[slot]])
        members = [position for position, record in enumerate(neighborhood)
                   if record_vector(record) == vector and not (record >> 31) & 1]
        full = [position for position in members if (neighborhood[position] >> 20) & 0x3FF == 0x3FF]
        others = [position for position in members if (neighborhood[position] >> 20) & 0x3FF == 0]
        if len(full) == 2 and len(full) + len(others) == len(members):
            hits.add((openers[slot],) + tuple(full))
    return hits


def tie_fields(rng, columns, rows, alphabet, steps, fixed=None):
    """Errors and weak flags of a frame in which, for as many neighborhood positions and error-sum
    bits as can be reached, some block has two slots tied on count whose background choice turns
    on that bit. Exact ties, ties off by one and sums of several records all arise. Cells given in
    fixed, (vector, error, weak) by raster index, are kept as they are."""
    fixed = fixed or {}

    def draw():
        pick = rng.random()
        if pick < 0.4:
            error = 1023
        elif pick < 0.55:
            error = 0
        elif pick < 0.62:
            error = 1022
        else:
            error = int(rng.integers(300, 1024))
        return alphabet[int(rng.integers(len(alphabet)))], error, int(rng.random() < 0.45)

    def neighborhood(cells, r, c):
        result = []
        for dr, dc in NEIGHBOR_ORDER:
            row = min(max(r + dr, 0), rows - 1)
            column = min(max(c + dc, 0), columns - 1)
            vector, error, weak = cells[row * columns + column]
            result.append(vector_record(vector[0], vector[1], error, 0, weak))
        return result

    cells = [fixed.get(index) or draw() for index in range(columns * rows)]
    free = [index for index in range(columns * rows) if index not in fixed]
    hits = {(r, c): tie_hits(neighborhood(cells, r, c)) for r in range(rows) for c in range(columns)}
    covered = set().union(*hits.values())
    for _ in range(steps):
        index = free[int(rng.integers(len(free)))]
        row, column = divmod(index, columns)
        old = cells[index]
        cells[index] = draw()
        changed = {(r, c): tie_hits(neighborhood(cells, r, c))
                   for r in range(max(row - 1, 0), min(row + 2, rows))
                   for c in range(max(column - 1, 0), min(column + 2, columns))}
        trial = set().union(*({**hits, **changed}.values()))
        if len(trial) >= len(covered):
            hits.update(changed)
            covered = trial
        else:
            cells[index] = old
    vectors = [[cells[r * columns + c][0] for c in range(columns)] for r in range(rows)]
    fields = [(error, weak) for _, error, weak in cells]
    return vectors, fields, covered


# Texture at a threshold

def block_texture(block):
    return int(np.abs(np.diff(block, axis=1)).sum() + np.abs(np.diff(block, axis=0)).sum())


def ramp_block(rng, residue, odd):
    """An 8x8 block that rises to the right and downwards by odd (or even) steps, with a texture
    of the given residue modulo 32."""
    while True:
        block = np.zeros((8, 8), dtype=int)
        for m in range(8):
            for j in range(8):
                if m == 0 and j == 0:
                    block[m, j] = 20
                    continue
                floor = max(block[m, j - 1] if j else 0, block[m - 1, j] if m else 0)
                step = int(rng.choice([1, 3, 5])) if odd else int(rng.choice([2, 4, 6]))
                value = floor + step
                # an interior pixel keeps the parity of its steps from both neighbors
                if m and j and (value - block[m, j - 1]) % 2 != int(odd):
                    value += 1
                block[m, j] = value
        if block_texture(block) % 32 == residue and block.max() <= 235:
            return block


# (texture residue, odd steps, falling, threshold just below the cost) of each frame
TEXTURE_PLANS = [(28, True, False, True), (4, False, False, False), (2, True, False, False),
                 (28, True, True, True), (2, False, True, False), (30, True, False, True)]


def texture_frames(case):
    """Frames in which every block holds one ramp and tests the vector (0, 0) alone. The previous
    frame equals the current one and the next is 20 brighter, so each sub-block costs 320 and is
    covering once that exceeds the match threshold. With a gain of 64 the threshold rises by T >> 5,
    and MATCH_THRESHOLD is set so that a texture one unit of 32 higher (for T just below a multiple
    of 32) or lower (just above one) turns every label.

    The third revision labels a block of one candidate normal whatever its cost, so there block
    (0, 1) holds a second vector, 8 pixels across at phase 0, and every block tests two. Inside the
    picture its reads see the same ramps and it costs 320 as well. Where the picture's side clamps a
    read of the next frame, that read repeats the ramp's highest column, so the next error alone
    reaches 320 and the first candidate tested stays the best."""
    rng = case.rng
    frames = []
    for residue, odd, falling, below in TEXTURE_PLANS:
        block = ramp_block(rng, residue, odd)
        if falling:
            block = 255 - block
        raise_step = block_texture(block) >> 5
        match = 320 - raise_step - int(below)
        config = Config(3, 2, int(rng.integers(0, 16)), match, 0, 64)
        current = np.tile(block, (config.rows, config.columns)).astype(np.uint8)
        images = (current, current, (current + 20).astype(np.uint8))
        vectors = [[(0, 0)] * config.columns for _ in range(config.rows)]
        if case.revision == 3:
            # the clamped side must be the ramp's highest column, which the next frame reads
            config.phase = 0
            vectors[0][1] = (-32, 0) if falling else (32, 0)
        frames.append(case.frame(config, None, vectors, weak=0.0, images=images))
    return frames


def check_texture_steps(case, sim, first):
    """Each frame of texture_frames labels every sub-block covering where the threshold lies just
    below the cost and normal otherwise, in every revision."""
    for k, (_, _, _, below) in enumerate(TEXTURE_PLANS):
        records = [unpack_record(r.data) for r in sim.result.records if r.frame == first + k]
        assert len(records) == sim.configs[first + k].frame_records
        labels = {label for fields in records for label in fields["labels"]}
        assert labels == {1 if below else 0}, f"{case.name}: texture frame {k} labels {sorted(labels)}"
        tested = {fields["tested"] for fields in records}
        assert tested == {2 if case.revision == 3 else 1}, f"{case.name}: texture frame {k} tests {tested}"


# Runs that stop near a frame start

# Frames of the smallest size, so that the rest of a frame that a new run drops is short
MARKER_CONFIG = Config(columns=2, rows=2, phase=9, match_threshold=800, occlusion_margin=150, texture_gain=50)

# (cycle of the reset from the frame start, late sources, cycles late, reset length). The markers
# are taken together 2 cycles after the last of them is offered, so resets fall before, at and after
# that cycle. A length of 0 is a pulse of 2 ns. The last reset is long enough for the next run's
# values to be written during it.
RESET_POINTS = [
    (-3, ("cur",), 10, 3), (0, ("vec",), 10, 0), (1, (), 0, 2), (2, (), 0, 0), (1, ("prev", "next"), 10, 2),
    (2, ("cur",), 10, 1), (5, ("next", "vec"), 12, 0), (9, ("prev",), 8, 4), (11, ("cur", "vec"), 10, 2),
    (12, ("cur",), 10, 0), (13, ("vec",), 10, 3), (20, ("prev", "next"), 6, 1), (30, ("next",), 40, 2),
    (7, ("prev",), 10, 150),
]

# (cycle of the write that clears enable from the frame start, late sources). The late markers come
# after the core has stopped, so no transfer happens while the clear crosses. The fill streams take
# their frame's last beats up to 2 cycles before the frame start.
CLEAR_POINTS = [(-1, ("cur",)), (0, ("prev", "next")), (1, ("next",)), (2, ("cur", "vec")), (3, ("vec",)),
                (4, ("prev",)), (10, ("vec",)), (30, ("next", "vec"))]
CLEAR_SPAN = 160

# (cycle of the write that clears enable from the cycle in which the four markers were taken, late
# sources, cycles late, sources that pause after their marker). The other streams are transferring
# while the clear crosses, and a paused stream keeps its ready high.
CLEAR_AFTER_MARKERS = [(1, (), 0, ()), (2, ("next",), 8, ("vec",)), (3, ("cur", "vec"), 5, ()),
                       (6, ("prev",), 12, ("vec", "cur")), (15, (), 0, ("vec",))]

# Enable is cleared in the first cycle from these cycles after the frame start in which every fill
# stream takes a beat.
CLEAR_MID_FRAME = [240, 470, 650]

# cycles that the output is held off with a cleared enable and two records queued
QUEUE_WAIT = 5000


def stop_near_frame_starts(case, restart, restore):
    """Runs of MARKER_CONFIG frames, each stopped by a core reset or a cleared enable at a cycle near
    its second frame start, with one or two sources late with their markers. The reader and the
    estimator take up where they stopped, so the next run must start all four streams on one frame.
    A cleared enable may also come shortly after the markers were taken, or in mid-frame. The last
    stop loads the restore values for the run after. Returns the frames done."""
    config = MARKER_CONFIG
    if restart == "reset":
        points = RESET_POINTS
    else:
        points = ([("start", delta, late, None, ()) for delta, late in CLEAR_POINTS]
                  + [("markers",) + point for point in CLEAR_AFTER_MARKERS]
                  + [("frame", delta, (), 0, ()) for delta in CLEAR_MID_FRAME])
    frames = []
    for _ in range(2 * len(points) + 2):
        layers = random_scene(case, config.columns, config.rows)
        frames.append(case.frame(config, layers, scene_vectors(layers, config.columns, config.rows)))
    remaining_fill, remaining_vec = case.program(frames)
    frames_done = 0
    for index, point in enumerate(points):
        last = index == len(points) - 1
        segment = len(case.segments)

        # the next few frames, which a run of a few thousand cycles cannot pass
        fill = {name: remaining_fill[name][:4] for name in STREAMS}
        vec = remaining_vec[:4 * config.frame_records]
        configs = [config]
        probe = case.simulate(configs, fill, vec, cycles=8000)
        starts = probe.result.frame_starts
        assert len(starts) > 1, f"{case.name}: no second frame start"
        boundary = starts[1]

        # late sources offer nothing from their frame's last transfer until the marker is late
        if restart == "reset":
            delta, late, lateness, hold = point
            anchor = "start"
            paused = ()
        else:
            anchor, delta, late, lateness, paused = point
            if lateness is None:
                lateness = delta + CLEAR_SPAN + 90
        offer = {}
        for name in late:
            final = max(t for t in range(boundary) if probe.result.accept[name][t])
            offer[name] = ALWAYS.with_low(final + 1, boundary + lateness)
        sim = case.simulate(configs, fill, vec, offer, cycles=8000)
        assert sim.result.frame_starts[1] == boundary
        take = next(t for t in range(boundary, sim.cycles) if all(sim.result.accept[name][t] for name in ALL_STREAMS))
        assert take == boundary + (lateness + 2 if late else 1), f"{case.name}: markers taken at {take - boundary}"
        if paused:
            for name in paused:
                offer[name] = offer.get(name, ALWAYS).with_low(take + 1, take + CLEAR_SPAN)
            sim = case.simulate(configs, fill, vec, offer, cycles=8000)
        if anchor == "start":
            stop = boundary + delta
        elif anchor == "markers":
            stop = take + delta
        else:
            stop = next(t for t in range(boundary + delta, sim.cycles)
                        if all(sim.result.accept[name][t] for name in STREAMS))

        if restart == "reset":
            if last:
                restore_during_reset(case, segment, stop, hold, restore)
            else:
                case.event(segment, stop, EV_CORE_RESET, hold, 0b10)
            case.add(sim, stop, end=stop + hold + 600, kind=1)
        else:
            cycles = stop + CLEAR_SPAN
            if anchor == "start":
                for name in ALL_STREAMS:
                    assert sum(sim.result.accept[name][stop:cycles]) == 0, f"{case.name}: {name} moves after the clear"
            else:
                moved = sum(sum(sim.result.accept[name][stop:stop + 8]) for name in STREAMS)
                assert moved > 0, f"{case.name}: no transfer after the clear at {stop - boundary}"
            assert not any(stop <= end < stop + 60 for end in sim.frame_ends()), \
                f"{case.name}: a frame ends while the clear at {stop - boundary} crosses"
            case.event(segment, stop, EV_WRITE, CONTROL, 0)
            values = config_writes(restore) if last else []
            finish = case.writes(segment, cycles + 40, values + [(CONTROL, 1)])
            case.event(segment, cycles + 40, EV_ARM)
            minimum = sum(1 for r in sim.result.records if r.token_cycle < stop)
            case.add(sim, cycles, exact=stop, end=finish + 600, minimum=minimum, kind=2)
            frames_done += sim.frames_done(stop)

        remaining_fill = {name: case.skip(remaining_fill[name], sim.accepted(name, stop)) for name in STREAMS}
        remaining_vec = remaining_vec[sim.accepted("vec", stop):]
    return frames_done


def restore_during_reset(case, segment, stop, hold, restore):
    """A long core reset with enable left set, during which the next run's values are written. Most
    writes are acknowledged more than 60 cycles before the new run's cycle 0 and the last one a few
    cycles before the release, and CONTROL is read in the first configuration cycle after it. The
    new run's first frame must use the written values."""
    values = config_writes(restore)
    case.event(segment, stop, EV_CORE_RESET, hold, 0b11, 1)
    finish = case.writes(segment, stop + 8, values[:-1])
    late = stop + hold - 14
    assert finish + 60 < late
    case.writes(segment, late, values[-1:])


# STATUS across core resets

# lengths of the core resets in the idle core after power-up, 110 cycles apart
IDLE_RESETS = [1, 3, 12, 40]
IDLE_SPACING = 110

# (cycle of the core reset from the write that clears enable, reset length). The write takes effect
# 2 to 5 cycles after its event and the shadow enable falls about 7 cycles later, so the resets land
# just before core active 0 sets out for STATUS and while it crosses.
CLEAR_RESETS = [(10, 24), (12, 3), (14, 24), (15, 3), (16, 40), (17, 12), (18, 24), (19, 3), (21, 40),
                (23, 12)]

# cycles that the reads go on after a release
STATUS_TAIL = 100


def chain_samples(start, until):
    """Earliest and latest core cycle at which each access of a held chain queued at cycle start
    samples its register, with a cycle to spare either way, up to the first access sampled at or
    after cycle until. The first access is sampled half a cfg_clk cycle after the next falling edge
    of cfg_clk and every later one two cfg_clk cycles after the one before."""
    count = int(np.ceil(((until - start + 1) / CFG_IN_CORE - 0.5) / 2)) + 1
    return [(start + (2 * k + 0.5) * CFG_IN_CORE - 1, start + (2 * k + 1.5) * CFG_IN_CORE + 1)
            for k in range(count)]


def idle_resets(case, start):
    """Core resets of an idle core after power-up, with STATUS read back to back from before the
    first until after the last. Nothing was ever enabled, so every read must show frame count 0 and
    core active 0. Copy pending is checked only away from the resets, because the core asks for the
    register values again after each one. Returns the cycle after the last read."""
    resets = []
    cycle = start + 24
    for hold in IDLE_RESETS:
        case.event(-1, cycle, EV_CORE_RESET, hold, 0)
        resets.append((cycle, cycle + hold))
        cycle += hold + IDLE_SPACING

    # power-up counts as a release at cycle 0
    samples = chain_samples(start, resets[-1][1] + STATUS_TAIL)
    for index, (low, high) in enumerate(samples):
        away = all(high < down or low >= up + STATUS_SETTLE for down, up in [(0, 0)] + resets)
        case.read(-1, start, STATUS, 0, 0xFF03 if away else 0xFF02, held=index < len(samples) - 1)
    return int(np.ceil(samples[-1][1])) + 1


def clears_before_resets(case):
    """Runs of one MARKER_CONFIG frame, each ended by a write that clears enable and by a core reset
    near the cycle in which core active 0 sets out for STATUS. STATUS is read back to back from the
    write until after the release. Up to the release it may show frame count 1 with core active 1
    and then 0, never back. After the release it may keep that value or show frame count 0 with core
    active 0, which every read must show once a status copy has had time to come. Each run ends with
    the write that starts the next run, the last one too."""
    config = MARKER_CONFIG

    # own generator, so that the scenes drawn after these runs stay as they were
    rng = np.random.default_rng(hash_seed(case.name) + 2)
    for offset, hold in CLEAR_RESETS:
        motion = (int(rng.integers(-40, 41)), int(rng.integers(-20, 21)))
        layers = [make_layer(rng, config.columns, config.rows, motion, "busy")]
        fields = [(int(rng.integers(0, 1024)), 0) for _ in range(config.frame_records)]
        frame = case.frame(config, layers, scene_vectors(layers, config.columns, config.rows), fields=fields)
        fill, vec = case.program([frame])
        sim = case.complete([config], fill, vec)
        segment = len(case.segments)

        # one frame done and every stream full, enable still set
        filled = 1 + max(t for name in ALL_STREAMS for t, ready in enumerate(sim.result.ready[name]) if ready)
        settled = max(sim.frame_ends()[0] + STATUS_SETTLE, last_take(sim) + 1, filled)
        case.status(segment, settled, 1, True)

        clear = settled + op_cycles(1)
        reset = clear + offset
        release = reset + hold
        case.writes(segment, clear, [(CONTROL, 0)], held=True, chained=True)
        case.event(segment, reset, EV_CORE_RESET, hold, 0)
        samples = chain_samples(clear, release + STATUS_TAIL)[1:]
        for index, (low, high) in enumerate(samples):
            held = index < len(samples) - 1
            if high < release:
                case.read(segment, clear, STATUS, status_value(1, False), 0xFF02, held=held, previous=True)
            elif low >= release + STATUS_SETTLE:
                case.status(segment, clear, 0, False, held=held)
            else:
                case.read(segment, clear, STATUS, status_value(0, False), 0xFF02, other=status_value(1, False),
                          held=held, previous=True)

        restart = int(np.ceil(samples[-1][1])) + 4
        case.writes(segment, restart, [(CONTROL, 1)])
        case.event(segment, restart, EV_ARM)
        case.add(sim, reset, end=restart + 10, kind=1)


# Runs

def pan_frame(case, config, speed):
    """A steady horizontal pan, with the spread that gives interior blocks eight candidates."""
    layers = [make_layer(case.rng, config.columns, config.rows, (speed, 0), "busy")]
    vectors = spread_vectors(scene_vectors(layers, config.columns, config.rows), SPREAD)
    return case.frame(config, layers, vectors, weak=0.05)


def far_field_frame(case, scene, percent):
    """Vectors over the whole 10-bit range in a share of the blocks, on the pictures of a scene
    frame of the same size. Random errors, and one record in ten weak."""
    rng = case.rng
    records = []
    for index in range(scene.config.frame_records):
        if rng.random() < percent / 100:
            vx, vy = (int(value) for value in rng.integers(-512, 512, size=2))
        else:
            vx, vy = (int(value) for value in rng.integers(-NEAR_REACH, NEAR_REACH + 1, size=2))
        error = int(rng.integers(0, 1024))
        weak = int(rng.random() < 0.1)
        records.append(vector_record(vx, vy, error, int(index == 0), weak))
    return Frame(scene.config, scene.pictures, records)


def end_field_frame(scene, name):
    """A field at the ends of the 10-bit range on the pictures of a scene frame of the same size."""
    return Frame(scene.config, scene.pictures, end_field(scene.config, name, END_SEED))


def far_scene(case, rows):
    """The workload's kind of scene on full-width rows: a smooth background and busy objects."""
    rng = case.rng
    config = Config(columns=170, rows=rows, phase=8, match_threshold=600, occlusion_margin=300, texture_gain=32)
    layers = [make_layer(rng, 170, rows, (6, -2), "smooth")]
    for x0 in range(60, 1300, 230):
        layers.append(make_layer(rng, 170, rows, (-14, 4), "busy", rectangle(x0, -4, 90, 18)))
    return case.frame(config, layers, scene_vectors(layers, 170, rows))


def build_workload(case):
    """Sustained workload over full-width rows, every input offered and the output always ready,
    then a steady pan of 16 pixels a frame to the right and one to the left."""
    rng = case.rng
    config = Config(columns=170, rows=3, phase=8, match_threshold=600, occlusion_margin=300, texture_gain=32)
    layers = [make_layer(rng, 170, 3, (6, -2), "smooth")]
    for x0 in range(60, 1300, 230):
        layers.append(make_layer(rng, 170, 3, (-14, 4), "busy", rectangle(x0, -4, 90, 18)))
    vectors = spread_vectors(scene_vectors(layers, 170, 3), SPREAD)
    frames = [case.frame(config, layers, vectors, weak=0.05)]

    # The left pan reads the previous frame 24 pixels to the right, on its newest strip, and the
    # right pan reads 24 pixels to the left, on its oldest.
    for speed in PAN_SPEEDS:
        frames.append(pan_frame(case, config, speed))
    left = [window_positions((-PAN_SPEED + dx, dy), config.phase)[0][0] for dx, dy in SPREAD]
    right = [window_positions((PAN_SPEED + dx, dy), config.phase)[0][0] for dx, dy in SPREAD]
    assert min(left) >= 48 and max(right) < 8

    case.start(config)
    fill, vec = case.program(frames)
    sim = case.complete([config], fill, vec)

    stop = last_take(sim) + 40
    case.event(0, stop, EV_WRITE, CONTROL, 0)
    cycles = stop + 100
    case.status(0, cycles + 20, len(frames), False, count=8)
    case.add(sim, cycles, exact=stop, end=cycles + 120, kind=2)

    # take of the last record of block rows 0 and 1 in each frame
    case.figure = []
    for frame in range(len(frames)):
        first, _ = sim.record_at(frame, 0, 169)
        last, _ = sim.record_at(frame, config.rows - 2, 169)
        case.figure.append((first, last))
    frame_last, _ = sim.record_at(0, config.rows - 1, 169)
    case.figure_rows = config.rows - 2
    case.figure_frame_last = frame_last
    for first, last in case.figure[1:]:
        row = sim.result.records[last].take_cycle - sim.result.records[first].take_cycle
        assert row <= ROW_BUDGET, f"the model takes {row} cycles for a pan row"


def build_far_fields(case):
    """Fields with vectors over the whole 10-bit range in 30%, 70% and 100% of the blocks, then the
    saturated and the alternating field at the ends of the range and the worst field of the fill
    order (model/row_bound.py), on full-width rows with every input offered and the output always
    ready. The workload run plays this case after its own and takes the worst row over all."""
    scene = far_scene(case, 3)
    config = scene.config

    # The far fields share one scene's pictures, which keeps the case small. A scene for each would
    # take 61,200 of the bench's 65,536 picture words.
    frames = [far_field_frame(case, scene, percent) for percent in FAR_SHARES]
    frames += [end_field_frame(scene, name) for name, _ in END_FIELDS]
    codes = [(FIELD_RANGE << 8) | percent for percent in FAR_SHARES] + [code << 8 for _, code in END_FIELDS]
    case.start(config)
    fill, vec = case.program(frames)
    sim = case.complete([config], fill, vec, frames=len(frames))

    stop = last_take(sim) + 40
    case.event(0, stop, EV_WRITE, CONTROL, 0)
    cycles = stop + 100
    case.status(0, cycles + 20, len(frames), False, count=8)
    case.add(sim, cycles, exact=stop, end=cycles + 120, kind=2)

    # take of the last record of block rows 0 and 1 in each frame
    for code, frame in zip(codes, range(len(frames))):
        first, _ = sim.record_at(frame, 0, 169)
        last, _ = sim.record_at(frame, config.rows - 2, 169)
        case.far_figures.append((code, first, last))


def build_window_fields(case):
    """The window fields, one frame each at its own phase, on full-width frames of four block
    rows with every input offered and the output always ready. The workload run plays this case
    after far_fields, and rows 1 and 2 of each frame enter the run's worst row."""
    scene = far_scene(case, 4)
    frames = []
    for name, _ in WINDOW_CODES:
        config = replace(scene.config, phase=WINDOW_FIELDS[name])
        records = window_field(config, name, END_SEED)
        assert all(inside(record_vector(record), config.phase) for record in records), \
            f"{case.name}: {name} has a vector outside the window"
        frames.append(Frame(config, scene.pictures, records))
    configs = [frame.config for frame in frames]
    case.start(configs[0])
    fill, vec = case.program(frames)
    sim = case.complete(configs, fill, vec)
    for frame in range(1, len(frames)):
        case.config_writes_for(0, sim, frame, configs[frame])

    stop = last_take(sim) + 40
    case.event(0, stop, EV_WRITE, CONTROL, 0)
    cycles = stop + 100
    case.status(0, cycles + 20, len(frames), False, count=8)
    case.add(sim, cycles, exact=stop, end=cycles + 120, kind=2)

    # takes of the last records of each interior row and the row before it
    for frame, (_, code) in enumerate(WINDOW_CODES):
        for row in range(1, configs[frame].rows - 1):
            first, _ = sim.record_at(frame, row - 1, 169)
            last, _ = sim.record_at(frame, row, 169)
            case.far_figures.append(((code << 8) | row, first, last))


def build_end_frame(case, name):
    """A whole frame of 170 x 96 blocks of a field at the ends of the range or of a window field, with
    every input offered and the output always ready, at the reset values of the registers apart from
    a window field's phase. The pictures repeat one block row of a scene downwards, which the bench
    expands as the model does, so that the frame fits its picture memory."""
    scene = far_scene(case, TILE_BLOCK_ROWS)
    for picture in scene.pictures.values():
        case.tile_rows[picture] = 8 * TILE_BLOCK_ROWS
    # A window field plays at its own phase, with a longer first try of the model
    if name in WINDOW_FIELDS:
        config = replace(END_FRAME_CONFIG, phase=WINDOW_FIELDS[name])
        records = window_field(config, name, END_SEED)
        row_cycles = 20000
    else:
        config = END_FRAME_CONFIG
        records = end_field(config, name, END_SEED)
        row_cycles = ROW_BUDGET + 700
    frame = Frame(config, scene.pictures, records)
    case.start(config)
    fill, vec = case.program([frame])
    sim = case.complete([config], fill, vec, cycles=2000 + config.rows * row_cycles)
    case.add(sim, last_take(sim) + 20, steady=True)


# A frame whose blocks (r, 5) test only (56, 0) in the second revision, which reads the previous frame
# at x = 7, and whose blocks (r, 6) have no slot inside the window. Block (0, 6) waits at its token
# for the output credit while the fill streams bring strip 14.
CREDIT_WAIT_CONFIG = Config(12, 2, 8, 600, 300, 32)
CREDIT_WAIT_VECTORS = {4: (56, 0), 5: (400, 0), 6: (400, 0), 7: (400, 0)}
CREDIT_WAIT_TAKES = 4
CREDIT_WAIT_HOLD = 300


def build_credit_wait(case):
    """A block without a slot inside the window, which waits at its token for the output credit
    while every fill stream offers the strip of the block after it."""
    rng = case.rng
    config = CREDIT_WAIT_CONFIG
    columns = [CREDIT_WAIT_VECTORS.get(c) or (int(rng.integers(-12, 13)), int(rng.integers(-12, 13)))
               for c in range(config.columns)]
    errors = [int(rng.integers(0, 1024)) for _ in range(config.columns)]
    layers = [make_layer(rng, config.columns, config.rows, (4, 0), "busy")]
    frame = case.frame(config, layers, [list(columns) for _ in range(config.rows)],
                       fields=[(errors[c], 0) for _ in range(config.rows) for c in range(config.columns)])
    assert window_positions(CREDIT_WAIT_VECTORS[4], config.phase)[0] == (7, 20)
    assert not inside(CREDIT_WAIT_VECTORS[5], config.phase)
    tail = case.tail_frame(Config(4, 2, 6, 700, 200, 48))
    configs = [config, tail.config]
    fill, vec = case.program([frame], tail)
    case.start(config)

    # rec_ready falls once four records have been taken
    probe = case.complete(configs, fill, vec, tail=True)
    fourth = probe.result.records[CREDIT_WAIT_TAKES - 1].take_cycle
    rec_ready = ALWAYS.with_low(fourth + 1, fourth + 1 + CREDIT_WAIT_HOLD)
    sim = case.complete(configs, fill, vec, rec_ready=rec_ready, tail=True)

    # Block (0, 6) sends its token in the cycle after the take that frees the credit. In the second
    # revision it tests nothing, and every stream takes the whole of strip 14 before that token.
    _, before = sim.record_at(0, 0, 4)
    _, waiting = sim.record_at(0, 0, 6)
    assert waiting.token_cycle == before.take_cycle + 1 > fourth + CREDIT_WAIT_HOLD
    if case.revision == 2:
        assert [(sim.record_at(0, 0, c)[1].data >> 117) & 0xF for c in (5, 6)] == [1, 0]
        for name in STREAMS:
            assert accept_cycle(sim, name, 48 * 15 - 1) < waiting.token_cycle, f"{name} stops in strip 14"
    case.config_writes_for(0, sim, 1, configs[1])
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


def build_stalls(case, seed):
    """Random gaps on every input and random back-pressure on the output."""
    rng = case.rng
    frames = []
    for k in range(3):
        config = Config(columns=int(rng.integers(3, 9)), rows=int(rng.integers(2, 5)),
                        phase=int(rng.integers(0, 16)), match_threshold=int(rng.integers(100, 2500)),
                        occlusion_margin=int(rng.integers(20, 800)), texture_gain=int(rng.integers(0, 256)))
        layers = random_scene(case, config.columns, config.rows)
        vectors = scene_vectors(layers, config.columns, config.rows)
        for r in range(config.rows):
            for c in range(config.columns):
                draw = rng.random()
                if draw < 0.15:
                    vectors[r][c] = (int(rng.integers(-140, 141)), int(rng.integers(-100, 101)))
                elif draw < 0.35:
                    vx, vy = vectors[r][c]
                    vectors[r][c] = (vx + int(rng.integers(-6, 7)), vy + int(rng.integers(-6, 7)))
        frames.append(case.frame(config, layers, vectors, weak=0.15))
    tail = case.tail_frame(Config(int(rng.integers(2, 9)), int(rng.integers(2, 5)), int(rng.integers(0, 16)),
                                  600, 200, 32))
    configs = [frame.config for frame in frames + [tail]]

    fill, vec = case.program(frames, tail)
    for name in STREAMS:
        fill[name].insert(0, case.junk(int(rng.integers(0, 70))))
    case.stray_first(fill["cur"], 2, int(rng.integers(1, configs[1].frame_beats)))
    vec = case.vector_junk(int(rng.integers(0, 7))) + vec
    stray = len(vec) - configs[2].frame_records - int(rng.integers(1, configs[1].frame_records))
    vec[stray] |= 1 << 30

    offer = {name: Pattern("bursty", seed * 10 + index, float(rng.uniform(0.35, 1.0)), float(rng.uniform(1, 40)))
             for index, name in enumerate(ALL_STREAMS)}
    rec_ready = Pattern("bursty", seed * 10 + 7, float(rng.uniform(0.3, 0.95)), float(rng.uniform(1, 30)))

    case.start(configs[0])
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    for k in range(1, len(configs)):
        case.config_writes_for(0, sim, k, configs[k], held=(k == 2))
    case.settled_status(0, sim, (sim.result.frame_starts[1] + sim.frame_ends()[1]) // 2, count=3)
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


def build_core_reset(case):
    """Core reset alone in mid-traffic and mid-strip, during a register copy, then a new run."""
    config = Config(columns=6, rows=3, phase=5, match_threshold=700, occlusion_margin=200, texture_gain=48)
    frames = []
    for _ in range(8):
        layers = random_scene(case, 6, 3)
        frames.append(case.frame(config, layers, scene_vectors(layers, 6, 3)))
    offer = {name: Pattern("bursty", 30 + index, 0.85, 12) for index, name in enumerate(STREAMS)}
    rec_ready = Pattern("bursty", 37, 0.8, 10)

    case.start(config, idle_resets(case, 2))
    fill, vec = case.program(frames[:2])
    sim = case.complete([config], fill, vec, offer, rec_ready)

    # mid-frame, mid-strip on every fill stream, with a record in the pipeline
    starts = sim.result.frame_starts
    ends = sim.frame_ends()
    reset = None
    for cycle in range((starts[1] + ends[1]) // 2, ends[1]):
        counts = [sim.accepted(name, cycle) for name in STREAMS]
        tokens = [t for t in sim.result.tokens if cycle - 8 <= t < cycle]
        if all(8 <= (n % 48) <= 40 for n in counts) and tokens:
            reset = cycle
            break
    assert reset is not None, "no mid-strip cycle for the core reset"

    new_match = 1900
    case.event(0, reset - 8, EV_WRITE, MATCH, new_match)
    case.event(0, reset, EV_CORE_RESET, 12, 0b11, 1)
    case.status(0, reset + 4, sim.frames_done(reset), True)
    case.add(sim, reset, end=reset + 600, kind=1)

    # the reader and the estimator carry on where they were
    after = Config(columns=6, rows=3, phase=5, match_threshold=new_match, occlusion_margin=200, texture_gain=48)
    rest_fill, rest_vec = case.program(frames[2:4])
    fill = {name: case.skip(fill[name], sim.accepted(name, reset)) + rest_fill[name] for name in STREAMS}
    vec = vec[sim.accepted("vec", reset):] + rest_vec
    probe = case.complete([after], fill, vec, offer, rec_ready)
    case.read(1, 20, MATCH, new_match)
    case.settled_status(1, probe, 150, count=8)

    # Second reset just after the first frame's last token, while its status is crossing and the
    # output is stalled: the records waiting in the queue are lost.
    end = probe.frame_ends()[0]
    reset = end + 3
    rec_ready = rec_ready.with_low(end - 60, reset + 20)
    sim = case.simulate([after], fill, vec, offer, rec_ready, cycles=probe.cycles)
    assert sim.frame_ends()[0] == end
    assert any(r.token_cycle < reset and (r.take_cycle is None or r.take_cycle >= reset) for r in sim.result.records)
    case.event(1, reset, EV_CORE_RESET, 10, 0b10)
    case.read(1, reset + 2, STATUS, 0x002, 0xFF03, other=0x102)
    case.add(sim, reset, end=reset + 600, kind=1)

    rest_fill, rest_vec = case.program(frames[4:6])
    fill = {name: case.skip(fill[name], sim.accepted(name, reset)) + rest_fill[name] for name in STREAMS}
    vec = vec[sim.accepted("vec", reset):] + rest_vec
    rec_ready = Pattern("bursty", 38, 0.8, 10)
    sim = case.complete([after], fill, vec, offer, rec_ready)
    case.settled_status(2, sim, 100, count=4)
    ends = sim.frame_ends()
    case.status(2, ends[0] + 80, 1, True)

    # A third reset of one core cycle in the middle of a frame. The core must still ask for its
    # register values again, so that a new run starts.
    starts = sim.result.frame_starts
    reset = (starts[1] + ends[1]) // 2
    case.event(2, reset, EV_CORE_RESET, 1, 0b11, 1)
    case.add(sim, reset, end=reset + 600, kind=1)

    # Resets of 2 ns, between two clock edges, at a range of phases to the configuration clock, half
    # of them at a range of delays after a register write so that some land while its copy is in
    # flight. The reader and the estimator are quiet, and every reset must lead to a new run.
    quiet = {name: [] for name in STREAMS}
    for delay in range(6, 40):
        idle = case.simulate([after], quiet, [], cycles=60)
        segment = len(case.segments)
        if delay % 2:
            case.event(segment, 20, EV_WRITE, MATCH, new_match)
        case.event(segment, 20 + delay, EV_CORE_RESET, 0, 0b10)
        case.add(idle, 20 + delay, end=20 + delay + 600, kind=1)

    # Configuration reset inside a long core reset. STATUS must read 0 from there until the core is
    # released, even after the writes that restore the values and enable for the next run, because
    # no status copy can arrive while the core is in reset.
    hold = 240
    reset_at = 100
    idle = case.simulate([after], quiet, [], cycles=reset_at + 10)
    segment = len(case.segments)
    case.event(segment, reset_at, EV_CORE_RESET, hold, 0b10)
    case.status(segment, reset_at + 4, 0, True)
    case.event(segment, reset_at + 20, EV_CFG_RESET, NO_WRITE, 0, 0, 4, PROBE_NONE)
    case.status(segment, reset_at + 60, 0, False, count=3)
    finish = case.writes(segment, reset_at + 100, config_writes(MARKER_CONFIG) + [(CONTROL, 1)])
    case.read(segment, finish, STATUS, 0, 0xFF02)
    assert finish + op_cycles(1) + 20 < reset_at + hold
    case.add(idle, reset_at, end=reset_at + hold + 600, kind=1)

    # status copies caught by a core reset
    clears_before_resets(case)

    # resets near frame starts with late markers; the last one restores the values
    stop_near_frame_starts(case, "reset", after)

    tail = case.tail_frame(Config(4, 3, 2, 800, 100, 60))
    rest_fill, rest_vec = case.program(frames[6:], tail)
    fill = {name: case.skip(fill[name], sim.accepted(name, reset)) + rest_fill[name] for name in STREAMS}
    vec = vec[sim.accepted("vec", reset):] + rest_vec
    configs = [after, after, tail.config]
    sim = case.complete(configs, fill, vec, offer, rec_ready, frames=2, tail=True)
    segment = len(case.segments)
    case.settled_status(segment, sim, 100, count=4)
    case.config_writes_for(segment, sim, 2, tail.config)
    check = case.settled_status(segment, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))
    case.test_mode = True


def build_config_reset(case):
    """Configuration reset alone in mid-traffic, then resets while a write is being copied."""
    rng = case.rng
    base = Config(columns=3, rows=2, phase=6, match_threshold=1500, occlusion_margin=120, texture_gain=90)
    trials = 6
    frames_total = trials + 2

    frames = []
    for _ in range(frames_total):
        layers = [make_layer(rng, 3, 2, (int(rng.integers(-28, 29)), int(rng.integers(-20, 21))), "smooth"),
                  make_layer(rng, 3, 2, (int(rng.integers(-32, 33)), int(rng.integers(-20, 21))), "busy",
                             rectangle(int(rng.integers(0, 12)), int(rng.integers(-4, 8)), 10, 10))]
        frames.append(case.frame(base, layers, scene_vectors(layers, 3, 2)))
    tail = case.tail_frame(Config(4, 2, 13, 300, 400, 10))
    fill, vec = case.program(frames, tail)
    rec_ready = Pattern("bursty", 41, 0.85, 12)

    # Old and new sets differ in the threshold written last, with complementary bits, so that a
    # mix of bits or the reset values match neither. Thresholds never change timing.
    pairs = [(0x00AA, 0x1F55), (0x1F55, 0x00AA), (0x0155, 0x1EAA), (0x1EAA, 0x0155), (0x002A, 0x1FD5),
             (0x1FD5, 0x002A)]
    trial_configs = []
    for trial in range(trials):
        old_match, new_match = pairs[trial]
        phase = int(rng.integers(0, 16))
        margin = int(rng.integers(10, 60))
        gain = int(rng.integers(0, 64))
        trial_configs.append((Config(3, 2, phase, old_match, margin, gain),
                              Config(3, 2, phase, new_match, margin, gain)))

    def configs_with(old_trial=None):
        configs = [base, base]
        for trial, (old, new) in enumerate(trial_configs):
            configs.append(old if trial == old_trial else new)
        return configs + [tail.config]

    configs = configs_with()
    case.start(base)
    sim = case.complete(configs, fill, vec, rec_ready=rec_ready, tail=True)
    starts = sim.result.frame_starts

    # reset alone, with a request held across the release, then the reset values
    cycle = starts[0] + 300
    case.event(0, cycle, EV_CFG_RESET, NO_WRITE, 0, 5000, 4, PROBE_HELD)
    cycle += 60
    for address, value in DEFAULTS.items():
        case.read(0, cycle, address, value)
    case.read(0, cycle, IDENTITY, identity(0), IDENTITY_MASK)
    case.read(0, cycle, 0x20, 0)
    case.read(0, cycle, 0xFC, 0)
    case.settled_status(0, sim, cycle, queued=9, move=False)
    for address in (IDENTITY, STATUS, 0x24, 0xF0):
        case.writes(0, cycle, [(address, 0xFFFFFFFF)])
    case.read(0, cycle, IDENTITY, identity(0), IDENTITY_MASK)
    case.read(0, cycle, CONTROL, 0)
    case.settled_status(0, sim, cycle, queued=16, count=3, move=False)
    assert cycle + op_cycles(20) + 60 < starts[1]

    # each trial rewrites every value, then resets while the last write is copied
    alternates = {}
    delays_ps = [0, 20000, 40000, 60000, 80000, 110000]
    for trial, (old, new) in enumerate(trial_configs):
        frame = trial + 2
        cycle = starts[frame - 1] + 40
        finish = case.writes(0, cycle, [(CONTROL, 1)] + config_writes(old), spacing=40)
        probe = PROBE_HELD if trial % 2 else PROBE_AFTER
        case.event(0, finish + 10, EV_CFG_RESET, MATCH, new.match_threshold, delays_ps[trial], 3, probe)
        assert finish + 10 + 80 + 60 < starts[frame], "trial does not fit in its frame"
        case.settled_status(0, sim, finish + 160)

        other = case.complete(configs_with(trial), fill, vec, rec_ready=rec_ready, tail=True)
        assert other.result.ready == sim.result.ready and other.result.rec_valid == sim.result.rec_valid
        old_records = [r for r in other.result.records if r.frame == frame]
        new_records = [r for r in sim.result.records if r.frame == frame]
        assert [r.take_cycle for r in old_records] == [r.take_cycle for r in new_records]
        assert [r.data for r in old_records] != [r.data for r in new_records], f"trial {trial} cannot tell the sets"
        for old_record, new_record in zip(old_records, new_records):
            alternates[(frame, new_record.row, new_record.column)] = old_record.data

    # the last reset left enable at 0 on the register side
    case.writes(0, starts[frames_total - 1] + 40, [(CONTROL, 1)] + config_writes(tail.config),
                deadline=starts[frames_total])
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check), alternates=alternates)


def build_enable(case):
    """Enable from idle, cleared with the reader stopped, set again, and cleared in traffic."""
    config = Config(columns=5, rows=2, phase=10, match_threshold=900, occlusion_margin=250, texture_gain=40)
    frames = []
    for _ in range(4):
        layers = random_scene(case, 5, 2)
        frames.append(case.frame(config, layers, scene_vectors(layers, 5, 2)))
    case.start(config)

    # reader and estimator stop in frame 1, the output stalls across the clear
    fill, vec = case.program(frames[:2])
    probe = case.complete([config], fill, vec)
    starts = probe.result.frame_starts
    ends = probe.frame_ends()
    stop = (starts[1] + ends[1]) // 2
    clear = stop + 150
    rec_ready = ALWAYS.with_low(stop - 30, clear + 40)
    offer = {name: ALWAYS.with_low(stop, 1 << 30) for name in ALL_STREAMS}
    sim = case.simulate([config], fill, vec, offer, rec_ready, cycles=clear + 200)
    for name in ALL_STREAMS:
        assert sum(sim.result.accept[name][clear:]) == 0, "transfer after the clear"
    case.event(0, clear, EV_WRITE, CONTROL, 0)
    cycles = clear + 160
    minimum = sum(1 for r in sim.result.records if r.token_cycle < clear)
    case.status(0, cycles + 20, sim.frames_done(cycles), False, count=8)
    case.writes(0, cycles + 120, [(CONTROL, 1)])
    case.event(0, cycles + 120, EV_ARM)
    case.add(sim, cycles, exact=clear, end=cycles + 600, minimum=minimum, kind=2)
    done = sim.frames_done(cycles)

    # rest of frame 1 is dropped until the marker of frame 2
    rest_fill, rest_vec = case.program(frames[2:])
    fill = {name: case.skip(fill[name], sim.accepted(name, clear)) + rest_fill[name] for name in STREAMS}
    vec = vec[sim.accepted("vec", clear):] + rest_vec
    sim = case.complete([config], fill, vec, rec_ready=Pattern("bursty", 51, 0.8, 6))
    starts = sim.result.frame_starts
    ends = sim.frame_ends()
    clear = (starts[1] + ends[1]) // 2
    case.event(1, clear, EV_WRITE, CONTROL, 0)
    cycles = clear + 200
    minimum = sum(1 for r in sim.result.records if r.token_cycle < clear)
    done += sim.frames_done(clear)
    case.status(1, cycles + 40, done, False)

    # new values while idle, enable cleared and set again near frame starts, then fresh frames
    after = Config(columns=4, rows=3, phase=2, match_threshold=400, occlusion_margin=90, texture_gain=150)
    finish = case.writes(1, cycles + 100, config_writes(MARKER_CONFIG) + [(CONTROL, 1)])
    case.event(1, cycles + 100, EV_ARM)
    case.add(sim, cycles, exact=clear, end=finish + 600, minimum=minimum, kind=2)
    done += stop_near_frame_starts(case, "enable", after)

    # Enable cleared with two records queued and the output held off for 5,000 cycles. Both must
    # stay offered and leave once each when rec_ready rises, and STATUS must show the core idle
    # meanwhile, because the root gate closes once the row pipeline is empty.
    frames = []
    for _ in range(2):
        layers = random_scene(case, 4, 3)
        frames.append(case.frame(after, layers, scene_vectors(layers, 4, 3)))
    fill, vec = case.program(frames)
    probe = case.complete([after], fill, vec)
    _, record = probe.record_at(0, 1, 1)
    held = case.simulate([after], fill, vec, rec_ready=ALWAYS.with_low(record.token_cycle - 30, 1 << 30))
    blocked = [r.token_cycle for r in held.result.records if r.take_cycle is None]
    clear = blocked[1] + 40
    release = clear + QUEUE_WAIT
    rec_ready = ALWAYS.with_low(record.token_cycle - 30, release)
    sim = case.simulate([after], fill, vec, rec_ready=rec_ready, cycles=release + 400)
    queued = [r for r in sim.result.records if r.token_cycle < clear]
    assert [r.take_cycle for r in queued[-2:]] == [release, release + 1], "the queue is not full at the clear"
    segment = len(case.segments)
    case.event(segment, clear, EV_WRITE, CONTROL, 0)
    done += sim.frames_done(clear)
    for wait in (300, 2000, QUEUE_WAIT - 200):
        case.status(segment, clear + wait, done, False)
    cycles = release + 100
    finish = case.writes(segment, cycles + 40, [(CONTROL, 1)])
    case.event(segment, cycles + 40, EV_ARM)
    case.add(sim, cycles, exact=clear, end=finish + 600, minimum=len(queued), kind=2)

    frames = []
    for _ in range(2):
        layers = random_scene(case, 4, 3)
        frames.append(case.frame(after, layers, scene_vectors(layers, 4, 3)))
    tail = case.tail_frame(Config(7, 2, 6, 500, 200, 80))
    fill, vec = case.program(frames, tail)
    configs = [after, after, tail.config]
    sim = case.complete(configs, fill, vec, tail=True)
    segment = len(case.segments)
    case.config_writes_for(segment, sim, 2, tail.config)
    check = case.settled_status(segment, sim, sim.frame_ends()[-1] + STATUS_SETTLE, base=done)
    case.add(sim, max(last_take(sim) + 30, check))


def build_midframe_writes(case):
    """Register writes in the middle of frames take effect at the next frame start."""
    configs = [
        Config(6, 4, 8, 600, 300, 32),
        Config(4, 2, 3, 900, 150, 64),
        Config(7, 3, 12, 300, 600, 200),
        Config(2, 2, 0, 2000, 50, 0),
        Config(5, 3, 15, 50, 1000, 255),
    ]
    frames = []
    for config in configs:
        layers = random_scene(case, config.columns, config.rows)
        frames.append(case.frame(config, layers, scene_vectors(layers, config.columns, config.rows)))
    tail = case.tail_frame(Config(3, 3, 7, 700, 350, 45))
    configs.append(tail.config)
    fill, vec = case.program(frames, tail)
    offer = {name: Pattern("bursty", 60 + index, 0.9, 20) for index, name in enumerate(ALL_STREAMS)}
    rec_ready = Pattern("bursty", 67, 0.85, 10)

    case.start(configs[0])
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    starts = sim.result.frame_starts

    # rows cut from 4 to 2 while frame 0 works on its last row
    _, record = sim.record_at(0, 3, 0)
    case.writes(0, record.token_cycle + 20, config_writes(configs[1]), deadline=starts[1])

    # Back-to-back writes with the request held, each during the copy of the one before, and a read
    # straight after them. The copy of the first is still in flight, so a copy is pending.
    case.config_writes_for(0, sim, 2, configs[2], offset=30, held=True, chained=True)
    case.read(0, starts[1] + 30, STATUS, 1, 1)

    # bits outside the fields are dropped
    config = configs[3]
    cycle = starts[2] + 40
    values = [(GEOMETRY, 0xFFFF8000 | config.columns | (config.rows << 8)),
              (PHASE, 0xFFFFFFF0 | config.phase),
              (MATCH, 0xFFFFE000 | config.match_threshold),
              (MARGIN, 0xFFFFF000 | config.occlusion_margin),
              (GAIN, 0xFFFFFF00 | config.texture_gain)]
    finish = case.writes(0, cycle, values, deadline=starts[3])
    for address, value in config_writes(config):
        case.read(0, finish, address, value)
    assert finish + op_cycles(5) + 60 < starts[3]

    # spaced writes and a write of enable that changes nothing
    finish = case.writes(0, starts[3] + 20, config_writes(configs[4]) + [(CONTROL, 1)], deadline=starts[4],
                         spacing=30)
    case.config_writes_for(0, sim, 5, tail.config)

    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


def build_frame_edges(case):
    """Smallest frames, picture edges, vectors at and beyond the window's reach, and fill stalls."""
    rng = case.rng
    plans = []

    # at the reach: every read inside, the right-hand reads on the newest strip
    config = Config(2, 2, 0, 500, 200, 32)
    layers = [make_layer(rng, 2, 2, (0, 0), "busy")]
    vectors = [[(111, 0), (-111, 0)], [(0, 79), (0, -79)]]
    plans.append((config, layers, vectors))

    # just beyond the reach, clamped in the base revision and skipped in the second
    config = Config(3, 2, 0, 500, 200, 32)
    layers = [make_layer(rng, 3, 2, (0, 0), "smooth")]
    vectors = [[(112, 0), (-112, 0), (0, 80)], [(0, -80), (200, -150), (12, 8)]]
    plans.append((config, layers, vectors))

    # uniform pan of 20 pixels at phase 8: every candidate outside
    config = Config(3, 2, 8, 500, 200, 32)
    layers = [make_layer(rng, 3, 2, (80, 0), "busy")]
    vectors = [[(80, 0)] * 3, [(80, 0)] * 3]
    plans.append((config, layers, vectors))

    # leftward motion that reads the newest strip of the previous frame
    config = Config(4, 3, 8, 700, 250, 64)
    layers = [make_layer(rng, 4, 3, (-60, 4), "smooth"),
              make_layer(rng, 4, 3, (6, 0), "busy", rectangle(8, 6, 14, 10))]
    vectors = [[(int(rng.integers(-74, -53)), int(rng.integers(-8, 9))) for _ in range(4)] for _ in range(3)]
    vectors[1][1] = (6, 0)
    plans.append((config, layers, vectors))

    # rightward motion at phase 0 that reads the newest strip of the next frame
    config = Config(3, 3, 0, 700, 250, 64)
    layers = [make_layer(rng, 3, 3, (96, -8), "fine")]
    vectors = [[(int(rng.integers(80, 112)), int(rng.integers(-20, 21))) for _ in range(3)] for _ in range(3)]
    vectors[2][0] = (4, -4)
    plans.append((config, layers, vectors))

    # mixture at phase 15, with steep vertical vectors near the picture edges
    config = Config(2, 3, 15, 400, 100, 200)
    layers = [make_layer(rng, 2, 3, (-20, 30), "busy"),
              make_layer(rng, 2, 3, (10, -36), "flat", rectangle(-4, 10, 12, 20))]
    vectors = [[(-20, 30), (-40, 44)], [(10, -36), (-44, -2)], [(4, 41), (-20, 30)]]
    plans.append((config, layers, vectors))

    # Block rows 1 to 4 pan by 20 pixels at phase 8, so in the second revision the blocks of rows 2
    # and 3 test nothing and the sequencer passes them without a read, while the current frame's
    # stream is held in block row 1 (below).
    config = Config(4, 6, 8, 600, 200, 40)
    layers = [make_layer(rng, 4, 6, (4, -4), "busy"),
              make_layer(rng, 4, 6, (80, 0), "smooth", rectangle(-40, 8, 112, 32))]
    vectors = [[(4, -4) if r in (0, 5) else (80, 0) for _ in range(4)] for r in range(6)]
    plans.append((config, layers, vectors))
    skip_frame = len(plans) - 1

    # Block (1, 1) issues its last row and the previous frame's reader pauses. Block (1, 2) never
    # waits (small vectors, or in the second revision nothing inside the window), and block (1, 3)
    # then reads the previous frame 12 pixels to the right (x = 40, fx = 1), whose ninth pixel lies
    # in strip 9, the newest strip of block (1, 2). That read must wait for the strip.
    config = Config(6, 3, 8, 600, 200, 40)
    layers = [make_layer(rng, 6, 3, (4, -4), "busy")]
    if case.revision != 2:
        columns = [(4, -4), (6, 0), (2, 2), (0, -3), (-33, 0), (-33, 0)]
    else:
        columns = [(4, -4), (80, 0), (84, 0), (80, 4), (-33, 0), (-33, 0)]
    vectors = [list(columns) for _ in range(3)]
    plans.append((config, layers, vectors))
    strip_frame = len(plans) - 1
    assert window_positions((-33, 0), 8)[0] == (40, 20)

    # Second revision: most vectors beyond the window's reach, so that a block's first slot inside the
    # window is each of slots 1 to 7 somewhere in the middle block row. Slots 6 and 7 are placed
    # only in the last setup cycle, and the block's first row must still issue in the next cycle.
    if case.revision == 2:
        config = Config(16, 3, 8, 500, 150, 32)
        layers = [make_layer(rng, 16, 3, (0, 0), "busy")]
        plans.append((config, layers, late_first_field(config)))
        late_frame = len(plans) - 1

    # Second revision: blocks with two slots inside, the second in the last pair, after a block whose
    # slots 6 and 7 are flagged otherwise. The picture moves with the second slot's vector.
    if case.revision == 2:
        config = Config(16, 3, 8, 500, 150, 32)
        layers = [make_layer(rng, 16, 3, PAIR_MOTION, "busy")]
        plans.append((config, layers, pair_field(config)))
        pair_frame = len(plans) - 1

    frames = [case.frame(config, layers, vectors) for config, layers, vectors in plans]
    tail = case.tail_frame(Config(3, 2, 4, 800, 300, 16))
    configs = [frame.config for frame in frames + [tail]]
    assert all(inside(v, 0) for row in plans[0][2] for v in row)
    assert all(reaches_newest_strip(v, 0) for v in plans[0][2][0])
    assert not any(inside(v, 8) for row in plans[2][2] for v in row)
    assert all(reaches_newest_strip(v, 8) for row in plans[3][2] for v in row if v != (6, 0))

    fill, vec = case.program(frames, tail)
    rec_ready = Pattern("bursty", 71, 0.5, 4)
    case.start(configs[0])
    probe = case.complete(configs, fill, vec, rec_ready=rec_ready, tail=True)
    _, record = probe.record_at(skip_frame, 1, 3)
    offer = {"cur": ALWAYS.with_low(record.token_cycle - 40, record.token_cycle + 1500)}
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)

    # The output is held with the records of blocks (0, 5) and (1, 0) queued, so the last row of
    # block (1, 1) waits for credit and the fill streams catch up with the sequencer. The previous
    # frame's reader pauses before strip 9 of block row 1 until 100 cycles after the token of
    # block (1, 1).
    config = configs[strip_frame]
    _, block = sim.record_at(strip_frame, 0, 5)
    rec_ready = rec_ready.with_high(block.token_cycle - 40, block.token_cycle + 5)
    rec_ready = rec_ready.with_low(block.token_cycle + 5, block.token_cycle + 705)
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    _, block = sim.record_at(strip_frame, 1, 1)
    before = 1 + sum(configs[k].frame_beats for k in range(strip_frame)) + config.row_beats + 48 * 9
    taken = np.cumsum(sim.result.accept["prev"])
    pause = int(np.argmax(taken >= before)) + 1
    assert pause <= block.token_cycle + 100
    offer["prev"] = ALWAYS.with_low(pause, block.token_cycle + 100)
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    _, middle = sim.record_at(strip_frame, 1, 2)
    _, reader = sim.record_at(strip_frame, 1, 3)
    tested = (reader.data >> 117) & 0xF
    rows = sim.result.rows_issued
    assert ((middle.data >> 117) & 0xF == 0) == (case.revision == 2)
    assert sum(rows[middle.token_cycle + 1:reader.token_cycle + 1]) == 9 * tested
    assert reader.token_cycle - middle.token_cycle > 8 + 9 * tested + 20, "block (1, 3) did not wait for strip 9"
    # The output is always ready in the last two frames, as in the searches for their fields
    if case.revision == 2:
        late_end = sim.frame_ends()[pair_frame] + 40
        rec_ready = rec_ready.with_high(sim.result.frame_starts[late_frame], late_end)
        sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
        check_late_first(case, sim, frames[late_frame], late_frame)
        check_lone_tokens(case, sim, late_frame)
        check_pairs(case, sim, frames[pair_frame], pair_frame)
    for k in range(1, len(configs)):
        case.config_writes_for(0, sim, k, configs[k], offset=30)
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


def build_long_frames(case):
    """Frames of more records than the vector ring, back to back with new geometry each, and fill
    streams held off for thousands of cycles across row and frame ends."""
    rng = case.rng
    configs = [Config(170, 4, 8, 600, 300, 32), Config(40, 14, 5, 800, 200, 64), Config(5, 3, 11, 400, 120, 16),
               Config(2, 2, 3, 900, 400, 100)]
    frames = []
    for config in configs:
        layers = random_scene(case, config.columns, config.rows)
        frames.append(case.frame(config, layers, scene_vectors(layers, config.columns, config.rows)))
    tail = case.tail_frame(Config(6, 2, 12, 500, 250, 40))
    configs.append(tail.config)
    fill, vec = case.program(frames, tail)
    case.start(configs[0])

    # The vector stream is always offered, so the ring fills to 512 records in block row 0 and the
    # room rule paces it from then on. The fill streams are slow through the first frame's first
    # two block rows.
    offer = {}
    for index, name in enumerate(STREAMS):
        pattern = ALWAYS
        for start in range(300 + 7 * index, 12000, 50):
            pattern = pattern.with_low(start, start + int(rng.integers(10, 30)))
        offer[name] = pattern

    # Each hold starts at a block row's end in the run with the holds before it.
    holds = [("prev", (1, 3), -300, 3000), ("cur", (1, 8), -100, 2500), ("next", (1, 13), -1000, 4000)]
    for name, (frame, row), lead, length in holds:
        sim = case.complete(configs, fill, vec, offer, tail=True)
        _, record = sim.record_at(frame, row, configs[frame].columns - 1)
        offer[name] = offer[name].with_low(record.token_cycle + lead, record.token_cycle + lead + length)
    sim = case.complete(configs, fill, vec, offer, tail=True)
    assert min(sim.result.ready["vec"][600:1200]) == 0, "the room rule never held the vector stream"

    for k in range(1, len(configs)):
        case.config_writes_for(0, sim, k, configs[k])
    starts = sim.result.frame_starts
    case.settled_status(0, sim, starts[0] + 5000, count=4)
    case.settled_status(0, sim, starts[1] + 2000, count=4)
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


def build_back_pressure(case):
    """The output held off for longer than a block, so the queue fills and the credit rule holds
    the last row, fill streams with short gaps and held off across row and frame ends, and
    register copies seen in STATUS."""
    rng = case.rng
    configs = [Config(10, 4, 7, 700, 250, 40), Config(3, 12, 12, 500, 150, 90), Config(7, 3, 3, 900, 300, 20)]
    frames = []
    for config in configs:
        layers = random_scene(case, config.columns, config.rows)
        vectors = [[(int(rng.integers(-8, 9)) * 2, 0) for _ in range(config.columns)] for _ in range(config.rows)]
        frames.append(case.frame(config, layers, vectors))
    tail = case.tail_frame(Config(4, 2, 10, 600, 200, 64))
    configs.append(tail.config)
    fill, vec = case.program(frames, tail)
    case.start(configs[0])

    # Two fill streams offer two beats in four at opposite phases and the third every beat, with
    # the roles changing every 3000 cycles. The vectors are horizontal, so the three frames need the
    # same window rows, and the two slow windows fill side by side, slower than the blocks read
    # them, each in turn being the one that a row waits for.
    offer = {"prev": Pattern("periodic", 3000, masks=(0b1100, 0b0000, 0b0011)),
             "cur": Pattern("periodic", 3000, masks=(0b0011, 0b1100, 0b0000)),
             "next": Pattern("periodic", 3000, masks=(0b0000, 0b0011, 0b1100)),
             "vec": Pattern("bursty", 83, 0.8, 10)}
    rec_ready = Pattern("bursty", 87, 0.6, 3)

    # Fill streams held off within a frame and across the end of one, then the output held off from
    # shortly before the token of a block row's last block. Each hold is placed in the run with the
    # earlier ones.
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    _, record = sim.record_at(1, 5, 2)
    offer["prev"] = offer["prev"].with_low(record.token_cycle - 100, record.token_cycle + 2400)
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
    _, record = sim.record_at(1, 11, 2)
    offer["next"] = offer["next"].with_low(record.token_cycle - 700, record.token_cycle + 2300)
    # After each hold one record is taken, and the next take comes ten cycles later, at the edge
    # where the record of the token that the take released is written.
    lows = ((0, 1, 3, 500), (0, 2, 9, 1200), (1, 3, 1, 1300), (1, 8, 0, 900), (2, 1, 3, 600), (2, 2, 2, 500))
    for frame, row, column, length in lows:
        sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)
        _, record = sim.record_at(frame, row, column)
        start = record.token_cycle - 60
        stop = start + length
        rec_ready = rec_ready.with_low(start, stop).with_high(stop, stop + 1)
        rec_ready = rec_ready.with_low(stop + 1, stop + 11).with_high(stop + 11, stop + 12)
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)

    # every hold fills the queue and keeps a token back until the first take after it
    takes = {r.take_cycle for r in sim.result.records if r.take_cycle is not None}
    credit_held = [token for token in sim.result.tokens if token - 1 in takes and token - 2 not in takes]
    assert len(credit_held) >= len(lows), "the output holds left the queue short"
    assert sum(1 for token in credit_held if token + 10 in takes) >= len(lows), "no write with a take"

    # Each frame's values are written with the request held, and STATUS is read straight after
    # them, while the first copy is still in flight, and again once the copies are done.
    starts = sim.result.frame_starts
    for k in range(1, len(configs)):
        cycle = starts[k - 1] + 150
        finish = case.writes(0, cycle, config_writes(configs[k]), deadline=starts[k], held=True, chained=True)
        frames_done = sim.frames_done(cycle)
        case.read(0, cycle, STATUS, status_value(frames_done, True, True), 0xFF03)
        assert not any(cycle - STATUS_SETTLE <= end <= finish + STATUS_SETTLE for end in sim.frame_ends())
        case.settled_status(0, sim, finish + 150, count=2, move=False)
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)

    # enable cleared and set again for the stops just past a row's need
    stop = max(last_take(sim) + 30, check)
    case.event(0, stop, EV_WRITE, CONTROL, 0)
    cycles = stop + 100
    finish = case.writes(0, cycles + 40, config_writes(PAST_NEED_CONFIG) + [(CONTROL, 1)])
    case.event(0, cycles + 40, EV_ARM)
    case.add(sim, cycles, exact=stop, end=finish + 600, kind=2)
    stops_past_need(case)


# Frames of one vector each, so that every block tests one candidate and reads window rows y to y + 8
# of each frame, with the previous frame's last row on a window row whose count past it by 1 or 2
# has bit 1 set.
PAST_NEED_CONFIG = Config(3, 3, 8, 700, 250, 40)
PAST_NEED_VECTORS = [(0, 0), (8, 8), (16, -16), (0, -12), (24, 4), (-16, 20)]
PAST_NEED_PAUSE = 250
LIMIT_PAUSE = 40


def accept_cycle(sim, name, index):
    """Cycle in which a source's transfer of the given program index was taken. The lead transfer,
    which every stream drops in cycle 0, comes before index 0."""
    seen = -2
    for cycle, accepted in enumerate(sim.result.accept[name]):
        seen += accepted
        if accepted and seen == index:
            return cycle
    raise RuntimeError(f"transfer {index} of {name} is never taken")


def stops_past_need(case):
    """At the start of every block row, the previous frame's stream stops one or two beats past
    the need of the first block's last row while the current or the next frame's stream, or the
    output credit, holds that row. The hold ends long before the previous frame's stream goes on,
    so the row issues on a count that stands just past its need with no beat arriving."""
    config = PAST_NEED_CONFIG
    frames = []
    for vector in PAST_NEED_VECTORS:
        layers = [make_layer(case.rng, config.columns, config.rows, vector, "busy")]
        frames.append(case.frame(config, layers, [[vector] * config.columns for _ in range(config.rows)]))
    tail = case.tail_frame(Config(4, 2, 5, 600, 200, 64))
    fill, vec = case.program(frames, tail)
    configs = [config] * len(frames) + [tail.config]
    offer = {name: ALWAYS for name in ALL_STREAMS}
    rec_ready = ALWAYS
    roles = ("cur", "next", "credit")

    # each stop is placed in a run with the earlier ones, simulated a little beyond it
    horizon = 0
    stops = []
    for k, vector in enumerate(PAST_NEED_VECTORS):
        base = k * config.frame_beats
        positions = window_positions(vector, config.phase)
        needs = [48 * (((x // 4) + 2) // 2) + y + 8 for x, y in positions]
        past = next(d for d in (2, 1) if (needs[0] + d) % 48 & 2)
        for r in range(config.rows):
            row = r * config.row_beats
            sim = case.simulate(configs, fill, vec, offer, rec_ready, cycles=horizon + 3000)
            count = base + row + needs[0] + past
            stops.append((k, r, count))
            start = accept_cycle(sim, "prev", count - 1) + 1
            offer["prev"] = offer["prev"].with_low(start, start + PAST_NEED_PAUSE)
            horizon = start
            role = roles[(k + r) % 3] if r > 0 else roles[k % 2]
            sim = case.simulate(configs, fill, vec, offer, rec_ready, cycles=horizon + 3000)
            if role == "credit":
                # the queue holds the records of the row above's last two blocks
                _, record = sim.record_at(k, r - 1, config.columns - 2)
                passed = max(accept_cycle(sim, name, base + row + needs[f])
                             for f, name in enumerate(STREAMS))
                rec_ready = rec_ready.with_low(record.token_cycle, max(start, passed) + LIMIT_PAUSE)
            else:
                f = STREAMS.index(role)
                limit = accept_cycle(sim, role, base + row + needs[f] - 1) + 1
                offer[role] = offer[role].with_low(limit, max(limit, start) + LIMIT_PAUSE)
    sim = case.complete(configs, fill, vec, offer, rec_ready, tail=True)

    # The last row of each block row's first block issues after a hold, with the count of the
    # previous frame's stream standing just past its need and no beat of it in the pin register.
    for k, r, count in stops:
        _, record = sim.record_at(k, r, 0)
        token = record.token_cycle
        assert sim.result.rows_issued[token - 1] == 0, f"row {r} of frame {k} issues without a hold"
        assert sim.accepted("prev", token - 1) == count and sim.result.accept["prev"][token - 2] == 0, \
            f"the previous frame's stream moves at row {r} of frame {k}"

    segment = len(case.segments)
    case.config_writes_for(segment, sim, len(frames), tail.config)
    case.add(sim, last_take(sim) + 30)


def tie_frame(case, columns):
    """A frame of background ties. Five blocks of block row 1 have two slots of three strong records
    each with equal error sums, or a center slot one above, with the later slot opened at positions 5,
    6, 4, 0 and 2 of the neighborhood order, and two more have two slots of four. The search fills
    the other columns."""
    rng = case.rng
    config = Config(columns, 3, 6, 500, 200, 48)
    layers = random_scene(case, columns, 3, reach=16)
    alphabet = [(int(rng.integers(-24, 25)), int(rng.integers(-16, 17))) for _ in range(6)]
    center, other = (2, -3), (-5, 4)
    spare = [(7, 1), (-1, -6), (3, 8)]
    patterns = [((0, 1, 2), (5, 6, 7), (1015, 1016, 1015)), ((0, 1, 2), (6, 7, 8), (1015, 1016, 1015)),
                ((0, 1, 2), (4, 7, 8), (1015, 1016, 1015)), ((0, 1, 2), (5, 6, 7), (1016, 1016, 1015)),
                ((0, 1, 3), (2, 6, 8), (1015, 1016, 1015))]
    fixed = {}
    for block, (first, second, center_errors) in enumerate(patterns):
        column = 3 * block + 1
        other_errors = iter((1023, 1000, 1023))
        for position, (dr, dc) in enumerate(NEIGHBOR_ORDER):
            index = (1 + dr) * columns + column + dc
            if position in first:
                fixed[index] = (center, center_errors[first.index(position)], 0)
            elif position in second:
                fixed[index] = (other, next(other_errors), 0)
            else:
                fixed[index] = (spare[position % 3], 500, 1)
    # Two blocks with two slots of four strong records each, the center's with errors of 100. In the
    # first the center slot holds positions 0, 1, 5 and 8, and the other slot is opened by a weak
    # record at position 2 and holds 3, 4, 6 and 7 with errors of 200, which have bit 7 set. Its sum
    # of 800 then needs a carry out of bit 8 that two records of positions 3 to 5 and two of 6 to 8
    # give only together, and without it 288 would fall below 400. In the second the center slot
    # holds positions 0, 1, 2 and 5 and the other 3, 4, 6 and 7 with errors summing to 450, so a
    # carry out of bit 6 of position 5's error would lift 400 above it.
    blocks = (
        (16, {0: 100, 1: 100, 5: 100, 8: 100}, {3: 200, 4: 200, 6: 200, 7: 200}, 2),
        (19, {0: 100, 1: 100, 2: 100, 5: 100}, {3: 100, 4: 100, 6: 100, 7: 150}, None),
    )
    for column, center_slot, other_slot, opener in blocks:
        for position, (dr, dc) in enumerate(NEIGHBOR_ORDER):
            index = (1 + dr) * columns + column + dc
            if position in center_slot:
                fixed[index] = (center, center_slot[position], 0)
            elif position in other_slot:
                fixed[index] = (other, other_slot[position], 0)
            elif position == opener:
                fixed[index] = (other, 500, 1)
            else:
                fixed[index] = (spare[0], 500, 1)
    vectors, fields, covered = tie_fields(rng, columns, 3, alphabet, 5000, fixed)
    reachable = {(position, bit) for position in range(9) for bit in range(12)
                 if bit < 10 or (bit < 12 - int(position >= 7) - int(position == 8))}
    assert reachable <= covered, f"ties miss {sorted(reachable - covered)}"
    pairs = sum(1 for hit in covered if len(hit) == 3)
    assert pairs >= 30, f"only {pairs} pairs of tied records"
    return case.frame(config, layers, vectors, fields=fields)


# Uniform pans over film grain

# (picture, vector, phase) of each frame, and the grain's standard deviation in grey levels
GRAIN_PANS = [("smooth", (24, 0), 8), ("fine", (26, -6), 5)]
GRAIN_SIGMA = 8.0


def grain_pan_frames(case):
    """Frames in which every record holds the same vector, so each block tests that one candidate, and
    each picture carries grain of its own. The grain keeps most sub-block costs above MATCH_THRESHOLD,
    and with a small OCCLUSION_MARGIN the difference of the two errors then turns some sub-blocks
    covering or uncovering at random in the first revision. A generator of their own keeps the draws
    of the frames around them."""
    rng = np.random.default_rng(hash_seed("uniform_pan"))
    frames = []
    for style, vector, phase in GRAIN_PANS:
        config = Config(8, 3, phase, 300, 40, 32)
        layer = make_layer(rng, config.columns, config.rows, vector, style)
        images = []
        for tau in (-1, 0, 1):
            picture = render([layer], config.columns, config.rows, tau)
            grain = rng.normal(0.0, GRAIN_SIGMA, picture.shape)
            images.append(np.clip(np.rint(picture + grain), 0, 255).astype(np.uint8))
        vectors = [[vector] * config.columns for _ in range(config.rows)]
        fields = [(int(rng.integers(0, 1024)), 0) for _ in range(config.frame_records)]
        frames.append(case.frame(config, None, vectors, fields=fields, images=images))
    return frames


def check_grain_pans(case, sim, first):
    """Every block of the pans tests one candidate. The first and second revisions label some
    sub-blocks covering or uncovering, and the third labels every one normal with the pan's vector
    and a bidirectional fetch."""
    counts = [0, 0, 0]
    blocks = 0
    one_sided = 0
    for k, (_, vector, _) in enumerate(GRAIN_PANS):
        for record in sim.result.records:
            if record.frame != first + k:
                continue
            fields = unpack_record(record.data)
            assert fields["tested"] == 1, f"{case.name}: pan block ({record.row}, {record.column}) tests more"
            for label in fields["labels"]:
                counts[label] += 1
            blocks += 1
            one_sided += int(any(fields["labels"]))
            if case.revision == 3:
                assert fields["vectors"] == [vector] * 4 and fields["modes"] == [0] * 4
    total = sum(counts)
    expected = sum(sim.configs[first + k].frame_records for k in range(len(GRAIN_PANS)))
    assert blocks == expected, f"{case.name}: {blocks} grain pan records, {expected} expected"
    print(f"{case.name}, revision {case.revision}: the grain pans label {counts[1]} sub-blocks covering and "
          f"{counts[2]} uncovering, of {total}, in {one_sided} of {blocks} blocks")
    if case.revision == 3:
        assert counts[0] == total, f"{case.name}: one-sided labels on the grain pans in the third revision"
    else:
        assert counts[1] + counts[2] > 0, f"{case.name}: no one-sided label on the grain pans"


def build_neighbors(case):
    """Neighboring blocks with different background vectors, candidate sets and texture, then a frame
    of background ties, uniform pans over film grain and frames whose texture sits at a threshold
    step."""
    rng = case.rng
    configs = [Config(8, 3, 8, 400, 150, 120), Config(8, 3, 4, 250, 80, 60)]
    frames = []
    for config in configs:
        back = make_layer(rng, 8, 3, (0, 0), "busy")
        front = make_layer(rng, 8, 3, (-12, 0), "flat", stripes(16, 8))
        layers = [back, front]
        vectors = scene_vectors(layers, 8, 3)
        vectors[1][3] = (5, 7)
        vectors[1][4] = (-9, 2)
        vectors[0][6] = (20, -6)
        vectors[2][1] = (-3, 11)
        vectors[1][6] = (-12, 4)
        frames.append(case.frame(config, layers, vectors, weak=0.0, error=(0, 200)))
    frames.append(tie_frame(case, 38))
    pans = len(frames)
    frames.extend(grain_pan_frames(case))
    textures = len(frames)
    frames.extend(texture_frames(case))
    tail = case.tail_frame(Config(5, 2, 9, 600, 200, 30))
    configs = [frame.config for frame in frames + [tail]]
    fill, vec = case.program(frames, tail)
    case.start(configs[0])
    sim = case.complete(configs, fill, vec, tail=True)
    check_grain_pans(case, sim, pans)
    check_texture_steps(case, sim, textures)
    for k in range(1, len(configs)):
        case.config_writes_for(0, sim, k, configs[k])
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


# Texture at the occlusion margin

# The vector that opens a second slot next to (0, 0), on one weak block of each margin frame
MARGIN_SIDE_VECTOR = (0, 8)


def partial_product_carry(value, gain):
    """Carry word of value * gain when its eight partial products are reduced three at a time, the
    way a multiplier tree sums them, with the sum and carry words ending apart."""
    def reduce(a, b, c):
        return a ^ b ^ c, (((a & b) | (a & c) | (b & c)) & 0x1FFFF) << 1
    terms = [(value << i) if gain >> i & 1 else 0 for i in range(8)]
    first = reduce(*terms[0:3])
    second = reduce(*terms[3:6])
    third = reduce(first[0], first[1], second[0])
    fourth = reduce(second[1], terms[6], terms[7])
    fifth = reduce(third[0], third[1], fourth[0])
    total = reduce(fifth[0], fifth[1], fourth[1])
    assert total[0] + total[1] == value * gain
    return total[1]


def margin_frames(case):
    """Pairs of frames in which every block holds one ramp and the center vector (0, 0) costs 320 on
    one side and 0 on the other, with MATCH_THRESHOLD at 0. The margin with its texture term is
    exactly 320 in the first frame of a pair, so every label stays normal, and 319 in the second,
    so every label turns one-sided. Each gain makes T >> 5 times the gain carry into bit 8 of a
    partial-product tree, so a term of the margin that lost that carry would turn the first frame."""
    rng = case.rng
    frames = []
    for brighter in ("next", "prev"):
        while True:
            odd = bool(rng.integers(0, 2))
            block = ramp_block(rng, 2 * int(rng.integers(0, 16)), odd)
            value = block_texture(block) >> 5
            gains = [gain for gain in range(1, 256) if partial_product_carry(value, gain) >> 8 & 1]
            if gains:
                break
        gain = int(rng.choice(gains))
        phase = int(rng.integers(0, 16))
        current = np.tile(block, (2, 3)).astype(np.uint8)
        raised = (current + 20).astype(np.uint8)
        images = (raised, current, current) if brighter == "prev" else (current, current, raised)
        vectors = [[(0, 0)] * 3 for _ in range(2)]
        vectors[0][1] = MARGIN_SIDE_VECTOR
        fields = [(int(rng.integers(0, 1024)), int(index == 1)) for index in range(6)]
        for below in (0, 1):
            margin = 320 - ((value * gain) >> 7) - below
            frames.append(case.frame(Config(3, 2, phase, 0, margin, gain), None, vectors, images=images,
                                     fields=fields))
    return frames


def check_margins(case, sim, count):
    """Blocks centered on (0, 0) stay normal at the margin and turn one-sided one below it."""
    for record in sim.result.records:
        if record.frame >= count or (record.row, record.column) == (0, 1):
            continue
        fields = unpack_record(record.data)
        below = record.frame % 2
        side = 1 if record.frame < 2 else 2
        expected = [side] * 4 if below else [0] * 4
        assert fields["tested"] == 2, f"{case.name}: block ({record.row}, {record.column}) tests {fields['tested']}"
        assert fields["labels"] == expected, \
            f"{case.name}: frame {record.frame} block ({record.row}, {record.column}) labels {fields['labels']}"


def build_margins(case):
    """Frames whose one-sided errors sit exactly at the occlusion margin and one above it."""
    frames = margin_frames(case)
    tail = case.tail_frame(Config(4, 2, 7, 500, 200, 40))
    configs = [frame.config for frame in frames + [tail]]
    fill, vec = case.program(frames, tail)
    case.start(configs[0])
    sim = case.complete(configs, fill, vec, tail=True)
    check_margins(case, sim, len(frames))
    for k in range(1, len(configs)):
        case.config_writes_for(0, sim, k, configs[k])
    check = case.settled_status(0, sim, sim.frame_ends()[-1] + STATUS_SETTLE)
    case.add(sim, max(last_take(sim) + 30, check))


# Many frames in one run

# Frames of 2 x 2 blocks after the first, enough for the frame count to pass 64
SMALL_FRAMES = 68

# At phase 0 the last block's first candidate reads the newest strip of the next frame, so its token
# comes after the fill streams have the whole frame
SMALL_REACH = 88

# Block (0, 0) of the first frame has a vector of its own, and every other record the background's
RING_CORNER = (8, 4)
RING_BACKGROUND = (0, 0)


def with_junk(case, fill, vec, frames, tail):
    """A few transfers without first before the marker of every frame after the first, on every
    stream. They are offered once the frame before has been taken, so they wait through its last
    token."""
    counts = [frame.config.frame_records for frame in frames + [tail]]
    fill = {name: [chunks[0]] + [part for chunk in chunks[1:]
                                 for part in (case.junk(int(case.rng.integers(1, 4))), chunk)]
            for name, chunks in fill.items()}
    records = []
    start = 0
    for index, count in enumerate(counts):
        if index:
            records.extend(case.vector_junk(int(case.rng.integers(1, 4))))
        records.extend(vec[start:start + count])
        start += count
    return fill, records


def build_frame_count(case):
    """A frame that fills the vector ring in block row 0 with a record (0, 0) of its own, then many
    small frames with stray transfers before their markers, so that the frame count passes 64."""
    rng = case.rng
    ring = Config(104, 5, 8, 600, 250, 32)
    layers = [make_layer(rng, ring.columns, ring.rows, (0, 0), "busy")]
    vectors = [[RING_BACKGROUND] * ring.columns for _ in range(ring.rows)]
    vectors[0][0] = RING_CORNER
    frames = [case.frame(ring, layers, vectors, weak=0.0)]
    small = Config(2, 2, 0, 700, 200, 48)
    for _ in range(SMALL_FRAMES):
        layers = random_scene(case, small.columns, small.rows, reach=12)
        vectors = [[tuple(int(v) for v in rng.integers(-12, 13, 2)) for _ in range(2)] for _ in range(2)]
        vectors[1][1] = (SMALL_REACH, int(rng.integers(-8, 9)))
        frames.append(case.frame(small, layers, vectors))
    tail = case.tail_frame(Config(3, 2, 11, 500, 180, 40))
    configs = [frame.config for frame in frames + [tail]]
    fill, vec = case.program(frames, tail)
    fill, vec = with_junk(case, fill, vec, frames, tail)
    case.start(configs[0])
    sim = case.complete(configs, fill, vec, tail=True)

    # The ring holds 512 records while block row 0 is tested, and block (1, 0) still reads (0, 0)
    _, block = sim.record_at(0, 1, 0)
    assert unpack_record(block.data)["tested"] == 2
    vec_ready = sim.result.ready["vec"]
    assert min(vec_ready[600:block.token_cycle - 100]) == 0, f"{case.name}: the ring never filled"

    # Frames that start in the cycle after their last token, with the next frame's stream dropping a
    # stray transfer in that cycle
    ends = sim.frame_ends()
    starts = sim.result.frame_starts
    on_token = [start for start in starts[2:] if start - 1 in ends and sim.result.ready["next"][start]]
    assert len(on_token) >= SMALL_FRAMES - 2, f"{case.name}: {len(on_token)} frames start on their token"

    case.config_writes_for(0, sim, 1, small)
    case.config_writes_for(0, sim, len(configs) - 1, tail.config)
    for done in (63, 64, 65, 66):
        case.settled_status(0, sim, ends[done - 1] + 300)
    check = case.settled_status(0, sim, ends[-1] + STATUS_SETTLE)

    # The case files number a segment's frames modulo 64, which the bench only uses to group records
    # by register set
    for record in sim.result.records:
        record.frame %= 64
    case.add(sim, max(last_take(sim) + 30, check))


# A frame past the ring's first 8192 records

# Every candidate of this pan is outside the window at phase 8, so in the revision that skips them
# a block takes 9 cycles and waits for no fill beat
RING_PAN = (80, 0)
RING_LIMIT_CONFIG = Config(170, 50, 8, 600, 300, 32)


def build_ring_limit(case):
    """A frame of 170 x 50 blocks that puts every candidate outside the window. In the revision that
    skips them the sequencer passes its blocks without a read, so the fetch target passes block row
    46, where the room limit passes 8192, and the run ends early in block row 47. The fill streams
    send block row 0's first strip alone. In the other revisions every block waits for the fill, and
    the run is short."""
    config = RING_LIMIT_CONFIG
    assert not inside(RING_PAN, config.phase)
    vec = [vector_record(*RING_PAN, int(case.rng.integers(0, 1024)), int(index == 0), 0)
           for index in range(config.frame_records)]
    fill = {}
    for name in STREAMS:
        beats = case.junk(48)[1]
        fill[name] = [("raw", [(beats[0][0], 1)] + beats[1:])]
    case.start(config)
    if case.revision != 2:
        sim = case.simulate([config], fill, vec, cycles=3000)
        case.add(sim, sim.cycles)
        return
    sim = case.simulate([config], fill, vec, cycles=80000)
    _, record = sim.record_at(0, 47, 0)
    cycles = record.token_cycle + 200
    # The room rule paces the stream, so a count past 8192 has the room limit past it too
    accepted = sim.accepted("vec", cycles)
    assert 8192 + 100 < accepted < config.frame_records, f"{case.name}: {accepted} records by cycle {cycles}"
    sim = case.simulate([config], fill, vec, cycles=cycles)
    case.add(sim, cycles)


RUNS = {
    "workload": (build_workload, None),
    "stalls_seed1": (build_stalls, 1),
    "stalls_seed2": (build_stalls, 2),
    "stalls_seed3": (build_stalls, 3),
    "core_reset": (build_core_reset, None),
    "config_reset": (build_config_reset, None),
    "enable": (build_enable, None),
    "midframe_writes": (build_midframe_writes, None),
    "frame_edges": (build_frame_edges, None),
    "neighbors": (build_neighbors, None),
    "long_frames": (build_long_frames, None),
    "back_pressure": (build_back_pressure, None),
    "margins": (build_margins, None),
    "frame_count": (build_frame_count, None),
    "ring_limit": (build_ring_limit, None),
    "far_fields": (build_far_fields, None),
    "frame_saturated": (build_end_frame, "saturated"),
    "frame_alternating": (build_end_frame, "alternating"),
    "window_fields": (build_window_fields, None),
    "frame_window_a": (build_end_frame, "window_a"),
    "frame_window_b": (build_end_frame, "window_b"),
    "frame_window_b_top": (build_end_frame, "window_b_top"),
    "credit_wait": (build_credit_wait, None),
}


# Files

def hex_lines(values, digits):
    if not values:
        values = [0]
    return "".join(f"{value:0{digits}x}\n" for value in values)


def line_bytes(sim, start, stop):
    """Cycle lines of the model as the bench folds them into a digest, three bytes a cycle."""
    result = sim.result
    lines = np.zeros(stop - start, dtype=np.uint32)
    for bit, name in enumerate(ALL_STREAMS):
        lines |= np.array(sim.offer[name][start:stop], dtype=np.uint32) << bit
        lines |= np.array(result.ready[name][start:stop], dtype=np.uint32) << (8 + bit)
        lines |= np.array(result.valid[name][start:stop], dtype=np.uint32) << (12 + bit)
    lines |= np.array(sim.rec_ready[start:stop], dtype=np.uint32) << 4
    lines |= np.array(result.rec_valid[start:stop], dtype=np.uint32) << 16
    return lines.astype("<u4").view(np.uint8).reshape(-1, 4)[:, :3].tobytes()


def steady_lines(segment):
    """Steady records: take cycle, the digest of the cycle lines since the take before, and the
    record. Returns them and the digest of the lines after the last take."""
    lines = line_bytes(segment.sim, 0, segment.cycles)
    entries = []
    start = 0
    for record in segment.records:
        assert record.frame == 0 and record.take_cycle == record.offer_cycle == record.token_cycle + 11
        digest = zlib.crc32(lines[3 * start:3 * (record.take_cycle + 1)])
        entries.append((record.take_cycle << 160) | (digest << 128) | record.data)
        start = record.take_cycle + 1
    return entries, zlib.crc32(lines[3 * start:])


def render_case(case):
    files = {}
    pictures = []
    picture_base = []
    for image in case.pictures:
        picture_base.append(len(pictures))
        height, width = image.shape
        words = image.reshape(height, width // 8, 8).astype(np.uint64)
        packed = np.bitwise_or.reduce(words << (8 * np.arange(8)).astype(np.uint64), axis=2)
        pictures.extend(int(word) for word in packed.reshape(-1))

    raw = []
    chunks = []
    vectors = []
    cycles = []
    records = []
    steady = []
    alternates = []
    manifest_segments = []
    has_alternates = False
    for index, segment in enumerate(case.segments):
        sim = segment.sim
        chunk_words = []
        for name in STREAMS:
            base = len(chunks)
            for chunk in sim.fill[name]:
                if chunk[0] == "picture":
                    _, picture, columns, rows, start, count = chunk
                    if count == 0:
                        continue
                    kind = (case.tile_rows.get(picture, 0) << 16) | CHUNK_PICTURE
                    chunks.append((kind << 128) | (picture_base[picture] << 96) | (columns << 80)
                                  | (rows << 64) | (start << 32) | count)
                else:
                    if not chunk[1]:
                        continue
                    chunks.append((CHUNK_RAW << 128) | (len(raw) << 96) | len(chunk[1]))
                    raw.extend((first << 64) | data for data, first in chunk[1])
            chunk_words.append((base << 16) | (len(chunks) - base))

        vector_base = len(vectors)
        vectors.extend(sim.vec)

        cycle_base = len(cycles)
        if segment.steady:
            config = sim.configs[0]
            record_base = len(steady)
            entries, tail = steady_lines(segment)
            steady.extend(entries)
            spare = [STEADY | (config.columns << 8) | (config.rows << 16), tail]
        else:
            spare = [0, 0]
            lines = np.frombuffer(line_bytes(sim, 0, segment.cycles), dtype=np.uint8).reshape(-1, 3)
            cycles.extend(int(a) | (int(b) << 8) | (int(c) << 16) for a, b, c in lines)
            record_base = len(records)
        for record in ([] if segment.steady else segment.records):
            frame_id = 64 * index + record.frame
            assert record.frame < 64 and frame_id < FRAME_IDS
            take = record.take_cycle
            if take is None or take >= segment.cycles:
                take = NOT_TAKEN
            records.append((frame_id << 240) | (record.row << 232) | (record.column << 224)
                           | (record.token_cycle << 192) | (record.offer_cycle << 160)
                           | (take << 128) | record.data)
            alternate = segment.alternates.get((record.frame, record.row, record.column), record.data)
            has_alternates |= alternate != record.data
            alternates.append(alternate)

        words = [cycle_base, segment.cycles, segment.exact, segment.end, record_base, len(segment.records),
                 segment.minimum, vector_base, len(sim.vec)] + chunk_words + [segment.kind, segment.taken] + spare
        words += segment.handed
        assert len(words) == SEGMENT_WORDS
        manifest_segments.extend(words)

    events = []
    for segment, cycle, kind, a, b, c, d, e in case.events:
        words = (segment, cycle, kind, a, b, c, d, e)
        line = 0
        for word in words:
            line = (line << 32) | (word & 0xFFFFFFFF)
        events.append(line)

    total = sum(segment.end for segment in case.segments) + 2000 * len(case.segments)
    figures = case.figure or [(0, 0)]
    pans = [word for pair in figures[1:] for word in pair]
    pans += [0] * (2 * PAN_FIGURES - len(pans))
    flags = (int(has_alternates) | (int(case.figure is not None) << 1) | (int(case.test_mode) << 2)
             | (int(bool(steady)) << 3))
    header = [FORMAT_TAG, 0, CANDIDATES, case.revision, len(case.segments), len(events), len(records),
              len(cycles), flags, figures[0][0], figures[0][1], case.figure_rows, total, case.figure_frame_last,
              ROW_BUDGET, (len(figures) - 1) | (len(case.far_figures) << 8)] + pans + [FRAME_BUDGET]
    assert len(header) == MANIFEST_HEADER

    # Far-field figures follow the segments, so that the cases of the other runs keep their layout.
    far = [word for figure in case.far_figures for word in figure]
    manifest = header + manifest_segments + far

    sizes = {"pictures": len(pictures), "raw": len(raw), "chunks": len(chunks), "vectors": len(vectors),
             "cycles": len(cycles), "records": len(records), "steady": len(steady), "events": len(events),
             "manifest": len(manifest)}
    for key, size in sizes.items():
        assert size <= LIMITS[key], f"{case.name}: {size} {key} exceed the bench's {LIMITS[key]}"

    files["run.hex"] = hex_lines(manifest, 8)
    files["pictures.hex"] = hex_lines(pictures, 16)
    files["raw.hex"] = hex_lines(raw, 17)
    files["chunks.hex"] = hex_lines(chunks, 40)
    files["vectors.hex"] = hex_lines(vectors, 8)
    files["cycles.hex"] = hex_lines(cycles, 5)
    files["records.hex"] = hex_lines(records, 64)
    if steady:
        files["steady.hex"] = hex_lines(steady, 48)
    files["alternates.hex"] = hex_lines(alternates if has_alternates else [], 32)
    files["events.hex"] = hex_lines(events, 64)
    return files


def check_case(case):
    """Consistency of the model's traces with its records, before anything is written."""
    for segment in case.segments:
        result = segment.sim.result
        queue = [r for r in result.records if r.offer_cycle is not None]
        head = 0
        for t in range(segment.cycles):
            while head < len(queue) and queue[head].take_cycle is not None and queue[head].take_cycle < t:
                head += 1
            if result.rec_valid[t]:
                assert head < len(queue) and queue[head].offer_cycle <= t, f"{case.name}: record trace at {t}"
                assert queue[head].data == result.rec_data[t], f"{case.name}: record trace at {t}"
            else:
                assert result.rec_data[t] == 0
        for record in segment.records:
            assert record.take_cycle is None or record.offer_cycle <= record.take_cycle
        assert segment.exact <= segment.cycles <= segment.end


def build(name, revision):
    builder, argument = RUNS[name]
    case = Case(name, revision, hash_seed(name))
    if argument is None:
        builder(case)
    else:
        builder(case, argument)
    case.events.sort(key=lambda event: ((event[0] + 1) & 0xFFFFFFFF, event[1]))
    check_case(case)
    return case


def hash_seed(name):
    return sum((index + 1) * ord(char) for index, char in enumerate(name))


def write_run(name):
    """One folder for a case that is the same in every revision. Otherwise a folder for each revision
    whose files differ from those of every revision before it, and a list of the folder that each
    revision reads."""
    renders = {revision: render_case(build(name, revision)) for revision in REVISIONS}
    directory = os.path.join(CASES, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    same = {revision: dict(renders[revision], **{"run.hex": retag(renders[revision]["run.hex"], 0)})
            for revision in REVISIONS}
    if all(same[revision] == same[REVISIONS[0]] for revision in REVISIONS):
        places = {0: directory}
        texts = {0: same[REVISIONS[0]]}
        readers = {}
    else:
        places = {}
        texts = {}
        readers = {}
        for revision in REVISIONS:
            readers[revision] = next(other for other in REVISIONS if same[other] == same[revision])
            if readers[revision] == revision:
                places[revision] = os.path.join(directory, f"rev{revision}")
                os.makedirs(places[revision])
                texts[revision] = renders[revision]
        with open(os.path.join(directory, "run.hex"), "w") as handle:
            handle.write(hex_lines([FORMAT_TAG, 1, CANDIDATES, len(REVISIONS)] + [readers[r] for r in REVISIONS], 8))
    size = 0
    for key, place in places.items():
        for filename, text in texts[key].items():
            with open(os.path.join(place, filename), "w") as handle:
                handle.write(text)
            size += len(text)
    shared = ", ".join(f"revision {revision} reads rev{reader}" for revision, reader in readers.items()
                       if reader != revision)
    split = "same for every revision" if not readers else "split by revision" + (f" ({shared})" if shared else "")
    print(f"{name}: {size / 1024:.0f} KiB, {split}")


def retag(manifest, revision):
    lines = manifest.splitlines(keepends=True)
    lines[3] = f"{revision:08x}\n"
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to regenerate (default: all)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        if name not in RUNS:
            parser.error(f"unknown run {name}; runs are {', '.join(RUNS)}")
        write_run(name)


if __name__ == "__main__":
    main()
