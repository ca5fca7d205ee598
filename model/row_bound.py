#!/usr/bin/env python3
"""Worst-case cycles of a block row and of a frame in each revision, derived from the
sequencer, fill, fetch and output rules, and checked against the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from model.occ_model import (NEIGHBOR_ORDER, PREFILL_STRIPS, QUEUE_ENTRIES, RECORD_LATENCY,  # noqa: E402
                             RING_ENTRIES, ROWS_PER_CANDIDATE, SETUP_CYCLES, STRIP_BEATS, STRIP_PIXELS,
                             WINDOW_X_LAST, WINDOW_Y_LAST, Block, Candidate, Config, Occ,
                             clamp_position, fetch_reads, project, vector_record)
from model.row_cycles import (FRAME_LIMIT, ROW_LIMIT, WINDOW_FIELDS, alternating_field,  # noqa: E402
                              interior_rows, saturated_field, takes, window_field)

CANDIDATES = 8
GROUP_ROWS = 3
WINDOW_BEATS = PREFILL_STRIPS * STRIP_BEATS

# Every source holds one stale transfer before cycle 0, as in the workload run, so the four
# markers are taken in cycle 3. Markers held from before cycle 0 are taken in cycle 1.
MARKER_CYCLE = 3

# table size in beats of lag, enough for a row start and what the row before left. Beyond it a
# value is extended with a slope of one cycle a beat (Worst.extend).
LAG_LIMIT = 2 * WINDOW_BEATS

# A block of the second revision that tests no candidate sends its token in cycle 9 and waits
# for no beat.
LONE_TOKEN = SETUP_CYCLES + 1

NONE = -(1 << 40)


# Window geometry

def strip_reach():
    """Lowest and highest strip of the block's window that the last beat of a row read lies in."""
    strips = [((x // 4) + 2) // 2 for x in range(WINDOW_X_LAST + 1)]
    return min(strips), max(strips)


def component_positions(phase):
    """Clamped window x (or y) in the three frames for every 10-bit component value."""
    table = {}
    for value in range(-512, 512):
        positions = [clamp_position(position) for position in project((value, value), phase)]
        table[value] = [position[0] for position in positions], [position[1] for position in positions]
    return table


def reach_need():
    """Least window beat that row 0 of a candidate needs in the frame where it reaches furthest,
    over every vector and phase."""
    least = None
    for phase in range(16):
        table = component_positions(phase)
        strips = np.array([[((x // 4) + 2) // 2 for x in table[value][0]] for value in table])
        rows = np.array([table[value][1] for value in table])
        needs = STRIP_BEATS * strips[:, None, :] + rows[None, :, :]
        reach = int(needs.max(axis=2).min())
        least = reach if least is None else min(least, reach)
    return least


LOWEST_STRIP, HIGHEST_STRIP = strip_reach()
LATEST_NEED = STRIP_BEATS * HIGHEST_STRIP + WINDOW_Y_LAST

# The three fill streams never drift more than one strip apart, because they share the limit
# of 8 + done(t) strips and differ only by the early release. A row that waits on the stream
# that lags most is therefore never sooner than one that needs REACH_NEED - 48 of it.
REACH_NEED = reach_need()
EARLIEST_NEED = max(STRIP_BEATS * LOWEST_STRIP, REACH_NEED - STRIP_BEATS)


def read_groups(y, row=0):
    """Groups of three window rows that rows row to 8 of a read at window row y touch, as a mask."""
    mask = 0
    for line in range(y + row, y + ROWS_PER_CANDIDATE):
        mask |= 1 << (line // GROUP_ROWS)
    return mask


def covers(mask, other):
    return mask | other == mask


class Release:
    """Fewest rows of the next strip that the release rule of the reference model lets in, for
    each number of candidates still to test and row of the first of them.

    The rule is asked, on made-up blocks, about every way that the remaining candidates can read
    the oldest strip of one frame (window columns 0 to 7, rows y to y + 8) or not read it. We
    assume that what it lets in depends only on the groups still read and never grows when more
    groups are still read, so a choice whose groups another choice covers is left out.
    """

    def __init__(self, config):
        self.config = config
        self.choices = [None] + list(range(WINDOW_Y_LAST + 1))
        self.least = {}
        self.pattern = {}
        suffixes = {0: ()}
        for left in range(1, CANDIDATES + 1):
            for row in range(ROWS_PER_CANDIDATE):
                self.least[left, row], self.pattern[left, row] = self.search(suffixes, row)
            suffixes = self.extend(suffixes)

    def extend(self, suffixes, row=0):
        grown = {}
        for mask, reads in suffixes.items():
            for y in self.choices:
                key = mask | (read_groups(y, row) if y is not None else 0)
                if key not in grown:
                    grown[key] = (y,) + reads
        return self.widest(grown)

    @staticmethod
    def widest(states):
        kept = {}
        for mask in sorted(states, key=lambda mask: -bin(mask).count("1")):
            if not any(covers(other, mask) for other in kept):
                kept[mask] = states[mask]
        return kept

    def search(self, suffixes, row):
        best = None
        for reads in self.extend(suffixes, row).values():
            free = self.ask(reads, row)
            if best is None or free < best[0]:
                best = (free, reads)
        return best

    def ask(self, reads, row):
        candidates = []
        for index, y in enumerate(reads):
            position = (0, y, 0, 0) if y is not None else (STRIP_PIXELS, 0, 0, 0)
            candidates.append(Candidate((index, 0), [position] * 3, True))
        block = Block(0, 1, 1, self.config, [], 0, candidates, 0)
        history = [(True, False, block, 0, row), (True, False, block, 0, row)]
        return Occ.oldest_rows_free(history)[0]

    def free(self, candidates, plan_index):
        candidate, row = divmod(plan_index, ROWS_PER_CANDIDATE)
        return self.least[candidates - candidate, row]


# One block
#
# Cycles count from the previous block's token T. The block's setup takes cycles 1 to 8, and
# its rows can go from cycle 9 on. The lag is the number of beats of strips up to the block's
# newest one that a stream has not taken by cycle T + 1. From T + 1 the stream may take them
# all, one a cycle, so the last arrives in cycle lag and every row can go from lag + 2 on.

def block_kinds(revision):
    """Candidates and late start of every block that a revision can run. In the second revision
    any slot can be outside the window, and a block whose first slot inside is in pair k issues
    its first row k cycles late and tests at most 8 - 2k candidates."""
    if revision == 2:
        return [(0, 0)] + [(candidates, late) for late in range(4)
                           for candidates in range(1, CANDIDATES - 2 * late + 1)]
    return [(candidates, 0) for candidates in range(1, CANDIDATES + 1)]


def issue_cycles(lag, candidates, need, late=0):
    """Issue cycle of each row when row i of every candidate needs window beat need + i."""
    first_missing = WINDOW_BEATS - lag
    cycles = []
    for index in range(ROWS_PER_CANDIDATE * candidates):
        cycle = SETUP_CYCLES + 1 + late + index
        beat = need + index % ROWS_PER_CANDIDATE
        if beat >= first_missing:
            cycle = max(cycle, beat - first_missing + 3)
        if cycles:
            cycle = max(cycle, cycles[-1] + 1)
        cycles.append(cycle)
    return cycles


class Tables:
    """Block outcomes for every lag and kind of block (candidates, late start)."""

    def __init__(self, release, revision=1):
        self.release = release
        self.revision = revision
        self.kinds = block_kinds(revision)
        self.entered_cache = {}
        self.paced = {}
        self.early = {}
        for lag in range(LAG_LIMIT + 1):
            for kind in self.kinds:
                paced, early = self.block_outcomes(lag, *kind)
                self.paced[lag, kind] = paced
                self.early[lag, kind] = early
        self.longest = {}
        self.early_low = {}
        self.early_high = {}
        for limit in range(1, CANDIDATES + 1):
            longest = np.full((LAG_LIMIT + 1, STRIP_BEATS + 1), NONE, dtype=np.int64)
            for lag in range(LAG_LIMIT + 1):
                for kind in self.kinds_within(limit):
                    for _, token, next_lag in self.paced[lag, kind]:
                        longest[lag, next_lag] = max(longest[lag, next_lag], token)
            self.longest[limit] = longest
        for kind in self.kinds:
            low = np.full(LAG_LIMIT + 1, -1, dtype=np.int64)
            high = np.full(LAG_LIMIT + 1, -2, dtype=np.int64)
            for lag in range(LAG_LIMIT + 1):
                early = self.early[lag, kind]
                if early and early[0] <= early[1]:
                    low[lag], high[lag] = early
            self.early_low[kind] = low
            self.early_high[kind] = high
        self.repeat_lag = self.repeats()

    def repeats(self):
        """Least lag from which every block that tests a candidate, given one beat more, has the
        same outcomes one cycle later up to the end of the table. Its value then grows by exactly
        one cycle a beat, which is what Worst.extend takes beyond the table."""
        for lag in range(LAG_LIMIT - 1, -1, -1):
            for kind in self.kinds_within(CANDIDATES, testing=True):
                if not self.shifted(lag, kind):
                    return lag + 1
        return 0

    def shifted(self, lag, kind):
        later = [(before, token + 1, next_lag) for before, token, next_lag in self.paced[lag, kind]]
        low, high = self.early_low[kind], self.early_high[kind]
        if low[lag] > high[lag] or low[lag + 1] > high[lag + 1]:
            same_early = low[lag] > high[lag] and low[lag + 1] > high[lag + 1]
        else:
            same_early = low[lag + 1] == low[lag] + 1 and high[lag + 1] == high[lag] + 1
        return later == self.paced[lag + 1, kind] and same_early

    def kinds_within(self, limit, testing=False):
        """Kinds of a block whose neighborhood holds at most limit distinct records; with testing,
        only those that test a candidate."""
        return [kind for kind in self.kinds if kind[0] <= limit and (kind[0] > 0 or not testing)]

    def entered(self, lag, candidates, before, start, token, late=0):
        """Beats of the next strip that the stream takes up to the token, at the least release.
        before rows went out ahead of cycle start, and the rest go out one a cycle from start. The
        release needs the block in its row cycles two cycles back, so not before its first row."""
        key = (candidates, late, before) if lag > SETUP_CYCLES + 1 + late else None
        if key in self.entered_cache:
            return self.entered_cache[key]
        beats = 0
        for cycle in range(lag + 1, token + 1):
            seen = cycle - 2
            if seen <= SETUP_CYCLES + late:
                free = 0
            elif seen < start:
                free = self.release.free(candidates, max(0, before - (start - seen)))
            else:
                free = self.release.free(candidates, before + seen - start)
            if beats < free:
                beats += 1
        if key is not None:
            self.entered_cache[key] = beats
        return beats

    def block_outcomes(self, lag, candidates, late=0):
        """What a block can cost: the rows still to go when the stream has caught up, with the
        block's cycles and the next lag, and the range of cycles of a block that ends while the
        stream still takes beats of its own window, which leaves lag - cycles + 48."""
        if candidates == 0:
            # no row, so no beat of the next strip enters before the token
            if lag >= LONE_TOKEN:
                return [], (LONE_TOKEN, LONE_TOKEN)
            return [(0, LONE_TOKEN, STRIP_BEATS)], None
        rows = ROWS_PER_CANDIDATE * candidates
        caught_up = lag + 2
        slowest = issue_cycles(lag, candidates, LATEST_NEED, late)
        fastest = issue_cycles(lag, candidates, EARLIEST_NEED, late)
        fewest = sum(cycle < caught_up for cycle in slowest)
        most = sum(cycle < caught_up for cycle in fastest)
        assert fewest < rows
        start = max(SETUP_CYCLES + 1 + late, caught_up)
        paced = []
        for before in range(fewest, min(most, rows - 1) + 1):
            token = start + rows - 1 - before
            next_lag = STRIP_BEATS - self.entered(lag, candidates, before, start, token, late)
            paced.append((before, token, next_lag))
        early = None
        if most == rows:
            low = max(SETUP_CYCLES + late + rows, fastest[-1])
            high = min(lag + 1, slowest[-1])
            if low <= high == lag + 1:
                # A token in the cycle after the last beat still lets in what the release of two
                # cycles back allows in that cycle. Counting no beat here would be too pessimistic and
                # make the value grow by two cycles a beat, which Worst.extend cannot follow.
                paced.append((rows, high, STRIP_BEATS - self.entered(lag, candidates, rows, start, high, late)))
                high = lag
            early = (low, high)
        return paced, early

    def inner_lag(self):
        """Largest lag that any block that tests a candidate leaves behind. Blocks that test none
        wait for no beat, so a run of them leaves any lag."""
        largest = 0
        for (lag, kind), paced in self.paced.items():
            if kind[0] == 0:
                continue
            for _, _, next_lag in paced:
                largest = max(largest, next_lag)
            early = self.early[lag, kind]
            if early and early[0] <= early[1]:
                largest = max(largest, lag - early[0] + STRIP_BEATS)
        return largest

    def carry(self, inner, limit):
        """Most beats of a row that its last block can leave behind, where every block of the row
        tests a candidate."""
        largest = 0
        for lag in range(inner + 1):
            for kind in self.kinds_within(limit, testing=True):
                early = self.early[lag, kind]
                if early and early[0] <= early[1]:
                    largest = max(largest, lag - early[0])
        return largest


def range_max(values, low, high):
    """Largest of values[low..high] for each pair of bounds, NONE where low > high."""
    size = len(values)
    levels = [values]
    width = 1
    while 2 * width <= size:
        last = levels[-1]
        levels.append(np.maximum(last[:-width], last[width:]))
        width *= 2
    valid = low <= high
    low_safe = np.where(valid, low, 0)
    high_safe = np.where(valid, high, 0)
    length = high_safe - low_safe + 1
    level = np.floor(np.log2(np.maximum(length, 1))).astype(np.int64)
    result = np.full(len(low), NONE, dtype=np.int64)
    for k in np.unique(level[valid]):
        chosen = valid & (level == k)
        table = levels[k]
        result[chosen] = np.maximum(table[low_safe[chosen]], table[high_safe[chosen] - (1 << k) + 1])
    return result


# Worst case over a frame

def candidate_limit(config, row, column):
    """Distinct records in the clamped neighborhood, at most the candidate limit."""
    cells = set()
    for delta_row, delta_column in NEIGHBOR_ORDER:
        cells.add((min(max(row + delta_row, 0), config.rows - 1),
                   min(max(column + delta_column, 0), config.columns - 1)))
    return min(CANDIDATES, len(cells))


class Worst:
    """Longest cycles from each block's predecessor token to the end, by lag. The tables stop
    at LAG_LIMIT beats. A lag beyond it is taken to cost one cycle a beat more than the limit,
    because one more beat to come delays each later beat, and so each later row, by at most one
    cycle. Every value that is computed is checked to grow by at most one cycle a beat
    (steepest)."""

    def __init__(self, tables, config):
        self.tables = tables
        self.config = config
        self.lags = np.arange(LAG_LIMIT + 1)
        self.steepest = 0

    @staticmethod
    def extend(values, lag):
        if lag <= LAG_LIMIT:
            return int(values[lag])
        return int(values[LAG_LIMIT]) + lag - LAG_LIMIT

    def checked(self, values):
        valid = (values[:-1] > NONE) & (values[1:] > NONE)
        if np.any(valid):
            self.steepest = max(self.steepest, int(np.max((values[1:] - values[:-1])[valid])))
        return values

    def within_row(self, following, limit):
        longest = self.tables.longest[limit]
        value = (longest + following[None, :STRIP_BEATS + 1]).max(axis=1)
        gain = following - self.lags
        for kind in self.tables.kinds_within(limit):
            low = self.tables.early_low[kind]
            high = self.tables.early_high[kind]
            base = self.lags + STRIP_BEATS
            best = range_max(gain, np.minimum(base - high, LAG_LIMIT), np.minimum(base - low, LAG_LIMIT))
            value = np.maximum(value, np.where(best > NONE, base + best, NONE))
        return self.checked(value)

    def row_end(self, following, limit):
        """Last block of a row, followed by the first block of the next row."""
        longest = self.tables.longest[limit].max(axis=1)
        value = np.where(longest > NONE, longest + following[WINDOW_BEATS], NONE)
        carries = np.arange(LAG_LIMIT + 1 - WINDOW_BEATS)
        gain = following[WINDOW_BEATS:] - carries
        for kind in self.tables.kinds_within(limit):
            low = self.tables.early_low[kind]
            high = self.tables.early_high[kind]
            best = range_max(gain, np.minimum(np.maximum(self.lags - high, 0), carries[-1]),
                             np.minimum(self.lags - low, carries[-1]))
            value = np.maximum(value, np.where(best > NONE, self.lags + best, NONE))
        return self.checked(value)

    def last(self, tail, limit):
        """Last block before a fixed tail of cycles."""
        value = self.tables.longest[limit].max(axis=1)
        for kind in self.tables.kinds_within(limit):
            value = np.maximum(value, np.where(self.tables.early_high[kind] >= self.tables.early_low[kind],
                                               self.tables.early_high[kind], NONE))
        return self.checked(np.where(value > NONE, value + tail, NONE))

    def row(self, row, following=None, tail=0):
        """Values at every block of one row; following is the value at the next row's start."""
        columns = self.config.columns
        values = [None] * columns
        limit = candidate_limit(self.config, row, columns - 1)
        if following is None:
            values[columns - 1] = self.last(tail, limit)
        else:
            values[columns - 1] = self.row_end(following, limit)
        for column in range(columns - 2, -1, -1):
            values[column] = self.within_row(values[column + 1], candidate_limit(self.config, row, column))
        return values

    def frame(self):
        """Values at the start of every row."""
        starts = [None] * self.config.rows
        following = None
        for row in range(self.config.rows - 1, -1, -1):
            values = self.row(row, following, tail=RECORD_LATENCY + 1)
            starts[row] = values[0]
            following = values[0]
        return starts

    def choose(self, row, column, lag, following, at_row_end, tail):
        """The outcome that reaches the value, for the trace."""
        limit = candidate_limit(self.config, row, column)
        best = None
        table_lag = min(lag, LAG_LIMIT)
        for kind in self.tables.kinds_within(limit):
            options = [(before, token, next_lag) for before, token, next_lag
                       in self.tables.paced[table_lag, kind]]
            early = self.tables.early[table_lag, kind]
            if early and early[0] <= early[1]:
                for token in range(early[0], early[1] + 1):
                    options.append((None, token, lag - token + STRIP_BEATS))
            for before, token, next_lag in options:
                if following is None:
                    value, state = token + tail, None
                elif at_row_end:
                    carry = 0 if before is not None else lag - token
                    value, state = token + self.extend(following, WINDOW_BEATS + carry), WINDOW_BEATS + carry
                else:
                    value, state = token + self.extend(following, next_lag), next_lag
                if best is None or value > best[0]:
                    best = (value, kind, before, token, state)
        return best


def trace_row(worst, row, lag, following, tail):
    """Blocks of one row along a worst path: (kind, rows before catching up, cycles, lag)."""
    values = worst.row(row, following, tail)
    blocks = []
    columns = worst.config.columns
    for column in range(columns):
        at_end = column == columns - 1
        after = following if at_end else values[column + 1]
        value, kind, before, token, state = worst.choose(row, column, lag, after, at_end, tail)
        assert lag > LAG_LIMIT or value == values[column][lag]
        blocks.append((kind, before, token, lag))
        if state is None:
            break
        lag = state
    return blocks, lag


# Cycle 0 to the first block

def frame_start(config):
    """Setup cycle 0 of block (0, 0) and the fill lag then. Records and beats arrive one a cycle
    from the marker cycle, and the fetch reads a record from the cycle after it arrives."""
    cycle = MARKER_CYCLE
    for record in fetch_reads(config, 0, 0):
        cycle = max(cycle + 1, MARKER_CYCLE + record + 1)
    setup = cycle + 3
    taken = setup - MARKER_CYCLE
    return setup, WINDOW_BEATS - taken


def fetch_margin(config):
    """Records between the last one that a fetch needs and the ring's room, at the tightest."""
    return RING_ENTRIES - 1 - (2 * config.columns + 1)


def fetch_cycles(config):
    """Cycles from a block's setup cycle 0 until the next block's neighborhood is complete, with
    every record in the ring: one read a cycle from the next cycle on, complete three after."""
    return max(len(fetch_reads(config, 1, column)) for column in (0, 1)) + 3


def shortest_block():
    return SETUP_CYCLES + ROWS_PER_CANDIDATE


# Derivation

class Bound:
    def __init__(self, config, tables):
        self.config = config
        self.tables = tables
        self.worst = Worst(self.tables, config)
        self.setup, self.start_lag = frame_start(config)

        # A block's neighborhood and the output credit are both back before the next token
        assert fetch_margin(config) >= 0
        assert shortest_block() > max(fetch_cycles(config), RECORD_LATENCY)
        if tables.revision == 2:
            assert LONE_TOKEN >= fetch_cycles(config)
            assert QUEUE_ENTRIES * LONE_TOKEN > RECORD_LATENCY

        self.inner = self.tables.inner_lag()
        self.carry = self.tables.carry(self.inner, candidate_limit(config, 1, config.columns - 1))
        assert WINDOW_BEATS + self.carry <= LAG_LIMIT

        # interior row, from the latest start of its prefill
        values = self.worst.row(1, None, 0)
        first = values[0][WINDOW_BEATS:WINDOW_BEATS + self.carry + 1]
        self.row_carry = int(np.argmax(first))
        self.row = int(first[self.row_carry])
        self.row_clean = int(values[0][WINDOW_BEATS])
        self.row_blocks, _ = trace_row(self.worst, 1, WINDOW_BEATS + self.row_carry, None, 0)

        # frame
        self.starts = self.worst.frame()
        self.frame = self.setup - 1 + int(self.starts[0][self.start_lag])

    def frame_rows(self):
        """Cycles and blocks of every row along a worst path of the frame."""
        rows = []
        lag = self.start_lag
        for row in range(self.config.rows):
            following = self.starts[row + 1] if row + 1 < self.config.rows else None
            blocks, lag = trace_row(self.worst, row, lag, following, RECORD_LATENCY + 1)
            rows.append(blocks)
        return rows


def shortest(kind):
    candidates, late = kind
    return SETUP_CYCLES + late + ROWS_PER_CANDIDATE * candidates if candidates else LONE_TOKEN


def describe_row(blocks):
    setup = sum(shortest((0, 0)) if kind[0] == 0 else SETUP_CYCLES for kind, _, _, _ in blocks)
    reads = sum(ROWS_PER_CANDIDATE * kind[0] for kind, _, _, _ in blocks)
    late = sum(kind[1] for kind, _, _, _ in blocks)
    first_wait = blocks[0][2] - shortest(blocks[0][0])
    waits = [token - shortest(kind) for kind, _, token, _ in blocks[1:]]
    return setup, reads, late, first_wait, waits


def describe_release(release, candidates):
    """First plan row of a block whose least release lets a row in, and the reads behind it."""
    rows = ROWS_PER_CANDIDATE * candidates
    first = next(index for index in range(rows) if release.free(candidates, index) > 0)
    candidate, row = divmod(first, ROWS_PER_CANDIDATE)
    reads = [y for y in release.pattern[candidates - candidate, row] if y is not None]
    return first, release.free(candidates, rows - 1), reads


REVISION_TITLES = {1: "base revision (revision 3 has the same timing)",
                   2: "second revision, which tests only candidates inside the window"}


def report_bound(bound, release):
    config = bound.config
    revision = bound.tables.revision
    print(f"Upper bound, {config.columns} x {config.rows} blocks, phase 0 to 15, {REVISION_TITLES[revision]}")
    print()

    setup, reads, late, first_wait, waits = describe_row(bound.row_blocks)
    counts = {}
    for kind, _, _, _ in bound.row_blocks:
        counts[kind[0]] = counts.get(kind[0], 0) + 1
    steady = [lag for _, _, _, lag in bound.row_blocks[1:]]
    first_row, last_free, holding = describe_release(release, CANDIDATES)
    newest = f"rows {WINDOW_Y_LAST} to {WINDOW_Y_LAST + ROWS_PER_CANDIDATE - 1} of strip {HIGHEST_STRIP}"
    print("Sources of waiting, worst pattern on an interior row")
    print(f"  setup          {SETUP_CYCLES} cycles a block, never stalls: {setup} cycles")
    print(f"  row reads      {ROWS_PER_CANDIDATE} a candidate, blocks of "
          + ", ".join(f"{counts[n]} x {n}" for n in sorted(counts)) + f" candidates: {reads} cycles")
    if revision == 2:
        print(f"  late start     {late} cycles: the first slot inside the window in pair k starts k cycles"
              f" late, and a block with no slot inside sends its token in cycle {LONE_TOKEN}")
    print(f"  row start      block 0 ({bound.row_blocks[0][0][0]} candidates) waits {first_wait} cycles:"
          f" {WINDOW_BEATS} beats of prefill and {bound.row_carry} left from the row before,"
          f" candidate 0 reads window {newest}")
    print(f"  strip fill     blocks 1 to {config.columns - 1} wait {sum(waits)} cycles, at most"
          f" {max(waits)} a block, {min(steady)} to {max(steady)} beats behind at their start:"
          f" candidate 0 reads window {newest}, and the block before lets no row of it in before"
          f" plan row {first_row} and {last_free} rows by its last, its last reads of the oldest"
          f" strip starting at window rows " + ", ".join(str(y) for y in holding))
    print(f"  fetch          waits only at the frame start: block (0, 0) takes its neighborhood in"
          f" cycle {bound.setup}, and later the ring holds {fetch_margin(config)} records more than a"
          f" fetch needs")
    if revision == 2:
        print(f"  output credit  never waits: tokens are at least {LONE_TOKEN} cycles apart, the queue"
              f" holds {QUEUE_ENTRIES} records, and a record is taken {RECORD_LATENCY} cycles after its token")
    else:
        print(f"  output credit  never waits: tokens are at least {shortest_block()} cycles apart and a"
              f" record is taken {RECORD_LATENCY} cycles after its token")
    print()

    rows = bound.frame_rows()
    totals = [sum(token for _, _, token, _ in blocks) for blocks in rows]
    inner = totals[1:-1]
    after = "a row" if revision != 2 else "a row whose blocks all test a candidate"
    print(f"Interior row, previous row's last token to its own: {bound.row} cycles after {after}"
          f" ({bound.row_clean} after a row that leaves no beat behind), limit {ROW_LIMIT}")
    if revision == 2:
        print(f"  a row that starts c beats of the row before behind takes at most {bound.row_clean} + c"
              f" cycles; after rows whose blocks test nothing, c is up to the beats of those rows")
    print(f"Frame, cycle 0 to the take of its last record: {bound.frame} cycles, limit {FRAME_LIMIT}")
    print(f"  block (0, 0) takes its neighborhood in cycle {bound.setup} with {bound.start_lag} beats"
          f" of prefill to come, and along the worst path rows 1 to {config.rows - 2} take"
          f" {min(inner)} to {max(inner)} cycles, row 0 {totals[0]} and row {config.rows - 1} {totals[-1]}")
    print(f"Values grow by at most {bound.worst.steepest} cycle(s) a beat of lag (the extension beyond"
          f" {LAG_LIMIT} beats takes one, as every block that tests a candidate does from"
          f" {bound.tables.repeat_lag} beats on)")
    return [("row", bound.row, ROW_LIMIT), ("frame", bound.frame, FRAME_LIMIT)]


# Fields

def pick(table, axis, test, count):
    values = [value for value in sorted(table, key=abs) if test(table[value][axis])]
    assert len(values) >= count
    return values[:count]


def field_records(config, vector):
    return [vector_record(*vector(index // config.columns, index % config.columns), 0, int(index == 0))
            for index in range(config.rows * config.columns)]


def late_field(config, flip=False):
    """One kind of block row reads window x 55 and y 39 in the next frame and x 1, y 1 in the
    current one, and the other kind the reverse, so that in both every block's candidate 0 reads
    rows 39 to 47 of the newest strip of a frame, and its reads of that frame's oldest strip start
    at window row 1 and need four groups each. flip swaps the kinds of the even and odd rows."""
    table = component_positions(config.phase)
    right = pick(table, 0, lambda xs: xs[2] == WINDOW_X_LAST and xs[1] < STRIP_PIXELS, 6)
    left = pick(table, 0, lambda xs: xs[1] == WINDOW_X_LAST and xs[2] < STRIP_PIXELS, 6)
    down = pick(table, 1, lambda ys: ys[2] == WINDOW_Y_LAST and ys[1] == 1, 1)[0]
    up = pick(table, 1, lambda ys: ys[1] == WINDOW_Y_LAST and ys[2] == 1, 1)[0]

    def vector(row, column):
        variant = column % 3 + 3 * ((row // 2) % 2)
        if (row + flip) % 2 == 0:
            return right[variant], down
        return left[variant], up

    return field_records(config, vector)


# window rows that cover groups 0 to 3, 4 to 7, 8 to 11 and 12 to 15
SPREAD_ROWS = (1, 13, 25, 37)
ABOVE_SPREAD = (0, 1, 1, 0)
BELOW_SPREAD = (2, 3)


def spread_field(config):
    """Even rows read window x 55 and y 39 in the next frame. Odd rows read its oldest strip from
    one of four window rows, so that in rows 2 mod 4 every block's candidates 4 to 7 (down,
    up-left, up-right, down-left) read all 16 groups of it, the worst for a release that counts
    the groups no longer read."""
    table = component_positions(config.phase)
    right = pick(table, 0, lambda xs: xs[2] == WINDOW_X_LAST and xs[0] == 0, 3)
    down = pick(table, 1, lambda ys: ys[2] == WINDOW_Y_LAST, 2)
    left = pick(table, 0, lambda xs: xs[2] < STRIP_PIXELS and xs[0] == WINDOW_X_LAST, 3)
    spread = {}
    for y in SPREAD_ROWS:
        # prefer a value that also reads the last window rows of the previous frame
        both = pick(table, 1, lambda ys, y=y: ys[2] == y and ys[0] == WINDOW_Y_LAST, 0)
        spread[y] = (both or pick(table, 1, lambda ys, y=y: ys[2] == y, 1))[0]

    def vector(row, column):
        if row % 2 == 0:
            return right[column % 3], down[(row // 2) % 2]
        if row % 4 == 1:
            y = SPREAD_ROWS[ABOVE_SPREAD[column % len(ABOVE_SPREAD)]]
        else:
            y = SPREAD_ROWS[BELOW_SPREAD[column % len(BELOW_SPREAD)]]
        return left[column % 3], spread[y]

    return field_records(config, vector)


def still_tail(records, config, columns=12):
    """The same field with its last columns at rest, so that every row ends with blocks of one
    candidate that outrun the fill and the next row starts behind."""
    records = list(records)
    for index in range(len(records)):
        if index % config.columns >= config.columns - columns:
            records[index] = vector_record(0, 0)
    return records


def skipped_rows(config):
    """Block rows 0 to 2 at the ends of the range and small vectors below, so that in the second
    revision rows 0 and 1 test no candidate and run ahead of the fill, and row 2 waits while the
    streams catch up."""
    def vector(row, column):
        if row <= 2:
            return (511 - column % 8, -512 + column % 8) if (row + column) % 2 else (-512 + column % 8, 511)
        return (column % 5 - 2, row % 3 - 1)

    return field_records(config, vector)


def fields(seeds):
    """Name, revision, builder, phase and whether each interior row is held to the row bound, of
    every field that is run through the model."""
    listed = [
        ("late", 1, late_field, 8, True),
        ("late, rows swapped", 1, lambda config: late_field(config, flip=True), 8, True),
        ("late, revision 3", 3, late_field, 8, True),
        ("late, still tail", 1, lambda config: still_tail(late_field(config), config), 8, True),
        ("spread", 1, spread_field, 8, True),
        ("spread, still tail", 1, lambda config: still_tail(spread_field(config), config), 8, True),
    ]
    for name, phase in WINDOW_FIELDS.items():
        for revision in (1, 2, 3):
            listed.append((f"{name}, revision {revision}", revision,
                           lambda config, name=name: window_field(config, name, 1), phase, True))
    listed += [
        ("late, revision 2", 2, late_field, 8, True),
        ("spread, revision 2", 2, spread_field, 8, True),
        ("skipped rows, revision 2", 2, skipped_rows, 8, False),
    ]
    for seed in seeds:
        listed += [
            (f"alternating, seed {seed}", 1, lambda config, seed=seed: alternating_field(config, seed), 8, True),
            (f"alternating 152, seed {seed}", 1,
             lambda config, seed=seed: alternating_field(config, seed, 152), 8, True),
            (f"saturated, seed {seed}", 1, lambda config, seed=seed: saturated_field(config, seed), 8, True),
        ]
    return listed


# Checks

def release_samples(release, config, count, seed=1):
    """Random blocks whose release falls below the least that the search found; must be none."""
    rng = np.random.default_rng(seed)
    misses = 0
    for _ in range(count):
        left = int(rng.integers(1, CANDIDATES + 1))
        row = int(rng.integers(0, ROWS_PER_CANDIDATE))
        reads = tuple(None if rng.random() < 0.3 else int(rng.integers(0, WINDOW_Y_LAST + 1))
                      for _ in range(left))
        if release.ask(reads, row) < release.least[left, row]:
            misses += 1
    return misses


def model_rows(config, records, revision=1):
    found = takes(config, records, revision)
    frame_cycles = found[(config.rows - 1, config.columns - 1)] + 1
    return interior_rows(config, found), frame_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2], help="seeds of the saturated and alternating fields")
    parser.add_argument("--revisions", type=int, nargs="+", choices=(1, 2), default=[1, 2],
                        help="revisions to derive; the third has the timing of the first")
    parser.add_argument("--frame-fields", nargs="*",
                        help="fields also run as a whole 96-row frame (slow); by default the one"
                             " with the longest row in the 4-row frames of each revision")
    parser.add_argument("--samples", type=int, default=20000, help="random blocks that check the release search")
    args = parser.parse_args()
    over = []
    checks = []

    config = Config(columns=170, rows=96, phase=8)
    short = Config(columns=170, rows=4, phase=8)
    bounds = {}
    release = Release(config)
    misses = release_samples(release, config, args.samples)
    if misses:
        over.append(f"release: {misses} of {args.samples} random blocks let in less than the search found")
    for revision in args.revisions:
        tables = Tables(release, revision)
        if tables.repeat_lag > LAG_LIMIT - STRIP_BEATS:
            over.append(f"revision {revision}: block outcomes still change {LAG_LIMIT - tables.repeat_lag}"
                        f" beats before the end of the table")
        bound = Bound(config, tables)
        if revision != args.revisions[0]:
            print()
        checks += [(f"{name}, revision {revision}", value, limit) for name, value, limit in report_bound(bound, release)]
        short_bound = Bound(short, tables)
        for each in (bound, short_bound):
            if each.worst.steepest > 1:
                over.append(f"revision {revision}: a value grows by {each.worst.steepest} cycles a beat of lag")
        bounds[revision] = (bound, short_bound)
    bounds.setdefault(3, bounds.get(1))

    # model, 4-row frames
    print()
    print(f"Reference model, {short.columns} x {short.rows} frames; bounds of an interior row and a frame: "
          + ", ".join(f"revision {revision} {pair[1].row} and {pair[1].frame}"
                      for revision, pair in sorted(bounds.items()) if pair))
    print(f"{'field':26s}  {'row 1':>6s}  {'row 2':>6s}  {'frame':>7s}")
    longest = {}
    for name, revision, build, phase, rows_held in fields(args.seeds):
        if bounds.get(revision) is None:
            continue
        _, short_bound = bounds[revision]
        field_config = Config(columns=short.columns, rows=short.rows, phase=phase)
        rows, frame_cycles = model_rows(field_config, build(field_config), revision)
        note = "" if rows_held else "  (rows after rows that test nothing: frame only)"
        print(f"{name:26s}  {rows[0]:6d}  {rows[1]:6d}  {frame_cycles:7d}{note}")
        if rows_held and max(rows) > short_bound.row:
            over.append(f"{name}: row of {max(rows)} cycles, bound {short_bound.row}")
        if frame_cycles > short_bound.frame:
            over.append(f"{name}: 4-row frame of {frame_cycles} cycles, bound {short_bound.frame}")
        kept = longest.get(revision)
        if rows_held and (kept is None or max(rows) > kept[1]):
            longest[revision] = (name, max(rows))

    # model, whole frames
    chosen = args.frame_fields if args.frame_fields is not None else [name for name, _ in longest.values()]
    for name, revision, build, phase, rows_held in fields(args.seeds):
        if name not in chosen or bounds.get(revision) is None:
            continue
        bound, _ = bounds[revision]
        field_config = Config(columns=config.columns, rows=config.rows, phase=phase)
        rows, frame_cycles = model_rows(field_config, build(field_config), revision)
        print(f"{name}, {config.columns} x {config.rows} frame: {frame_cycles} cycles, interior rows"
              f" {min(rows)} to {max(rows)}, bound {bound.frame} and {bound.row}")
        if rows_held and max(rows) > bound.row:
            over.append(f"{name}: row of {max(rows)} cycles, bound {bound.row}")
        if frame_cycles > bound.frame:
            over.append(f"{name}: frame of {frame_cycles} cycles, bound {bound.frame}")

    print()
    for line in over:
        print(f"MODEL ABOVE BOUND {line}")
    failed = bool(over)
    for name, value, limit in checks:
        verdict = "PASS" if value <= limit else "FAIL"
        failed = failed or value > limit
        print(f"{verdict} {name}: bound {value} cycles, limit {limit}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
