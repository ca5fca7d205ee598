"""Cycle-level reference model of the occlusion classifier.

The model follows the interface and specification documents rule by rule:
it decides every cycle which transfers are accepted, which row or token the
sequencer issues, and which record leaves, and it computes each record from
the pixels and vectors that were accepted. The testbench compares the design
with it cycle for cycle.
"""

from dataclasses import dataclass, field

FRAMES = ("prev", "cur", "next")
STREAMS = FRAMES + ("vec",)

STRIP_BEATS = 48
STRIP_PIXELS = 8
PREFILL_STRIPS = 8
RING_ENTRIES = 512
SETUP_CYCLES = 8
ROWS_PER_CANDIDATE = 9
# groups of three window rows, and the classes of their places
GROUPS = 16
CLASSES = 2
RECORD_LATENCY = 11
QUEUE_ENTRIES = 2

WINDOW_X = 28
WINDOW_Y = 20
WINDOW_X_LAST = 55
WINDOW_Y_LAST = 39

SATURATED_SAD = 4095
INITIAL_COST = 8190

LABEL_NORMAL = 0
LABEL_COVERING = 1
LABEL_UNCOVERING = 2
FETCH_BIDIRECTIONAL = 0
FETCH_BACKWARD = 1
FETCH_FORWARD = 2

NEIGHBOR_ORDER = ((0, 0), (0, -1), (0, 1), (-1, 0), (1, 0),
                  (-1, -1), (-1, 1), (1, -1), (1, 1))


@dataclass
class Config:
    columns: int = 170
    rows: int = 96
    phase: int = 8
    match_threshold: int = 600
    occlusion_margin: int = 300
    texture_gain: int = 32

    @property
    def row_beats(self):
        return STRIP_BEATS * (self.columns + 7)

    @property
    def frame_beats(self):
        return self.rows * self.row_beats

    @property
    def frame_records(self):
        return self.rows * self.columns


# Field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def vector_record(vx, vy, error=0, first=0, weak=0):
    return ((vx & 0x3FF) | ((vy & 0x3FF) << 10) | ((error & 0x3FF) << 20)
            | ((first & 1) << 30) | ((weak & 1) << 31))


def record_vector(record):
    return signed(record, 10), signed(record >> 10, 10)


def record_error(record):
    return (record >> 20) & 0x3FF


def record_weak(record):
    return (record >> 31) & 1


def record_first(record):
    return (record >> 30) & 1


def pack_vector(vector):
    vx, vy = vector
    return (vx & 0x3FF) | ((vy & 0x3FF) << 10)


# Candidates

def build_candidates(neighborhood, limit):
    """neighborhood: the nine records in NEIGHBOR_ORDER. Returns the kept
    slot vectors and the background slot."""
    slots = []
    for record in neighborhood:
        vector = record_vector(record)
        if vector not in slots:
            slots.append(vector)
    slots = slots[:limit]

    counts = [0] * len(slots)
    error_sums = [0] * len(slots)
    for record in neighborhood:
        vector = record_vector(record)
        if vector in slots and not record_weak(record):
            index = slots.index(vector)
            counts[index] += 1
            error_sums[index] += record_error(record)

    background = 0
    for index in range(1, len(slots)):
        better_count = counts[index] > counts[background]
        same_count = counts[index] == counts[background]
        better_error = error_sums[index] < error_sums[background]
        if better_count or (same_count and better_error):
            background = index
    return slots, background


# Projection

def project(vector, phase):
    """Window position of one vector in the three frames: a list of
    (x, y, frac_x, frac_y, inside) before clamping."""
    vx, vy = vector
    px = (phase * vx + 8) >> 4
    py = (phase * vy + 8) >> 4
    offsets = ((-vx - px, -vy - py), (-px, -py), (vx - px, vy - py))
    positions = []
    for dx, dy in offsets:
        x = WINDOW_X + (dx >> 2)
        y = WINDOW_Y + (dy >> 2)
        inside = 0 <= x <= WINDOW_X_LAST and 0 <= y <= WINDOW_Y_LAST
        positions.append((x, y, dx & 3, dy & 3, inside))
    return positions


def clamp_position(position):
    x, y, frac_x, frac_y, inside = position
    x = min(max(x, 0), WINDOW_X_LAST)
    y = min(max(y, 0), WINDOW_Y_LAST)
    return x, y, frac_x, frac_y


# Interpolation, errors, texture

def interpolate(rows, frac_x, frac_y):
    """rows: nine rows of nine pixels. Returns eight rows of eight pixels."""
    horizontal = []
    for row in rows:
        horizontal.append([(row[j] * (4 - frac_x) + row[j + 1] * frac_x + 2) >> 2
                           for j in range(8)])
    block = []
    for i in range(1, 9):
        above = horizontal[i - 1]
        below = horizontal[i]
        block.append([(above[j] * (4 - frac_y) + below[j] * frac_y + 2) >> 2
                      for j in range(8)])
    return block


def sub_block_errors(first, second):
    sums = [0, 0, 0, 0]
    for m in range(8):
        for j in range(8):
            sums[2 * (m >> 2) + (j >> 2)] += abs(first[m][j] - second[m][j])
    return sums


def texture(current):
    total = 0
    for m in range(8):
        for j in range(7):
            total += abs(current[m][j + 1] - current[m][j])
    for m in range(1, 8):
        for j in range(8):
            total += abs(current[m][j] - current[m - 1][j])
    return total


def thresholds(texture_value, config):
    scaled = ((texture_value >> 5) * config.texture_gain) >> 6
    match = min(8191, config.match_threshold + scaled)
    margin = min(4095, config.occlusion_margin + (scaled >> 1))
    return match, margin


def decide(tested, background_errors, texture_value, config, slot0, background, one_sided=True):
    """tested: list of (vector, sad_pc[4], sad_cn[4]) in test order.
    Returns (vectors, labels, modes) for the four sub-blocks. Without
    one_sided every sub-block is normal."""
    match, margin = thresholds(texture_value, config)
    vectors = []
    labels = []
    modes = []
    for sub in range(4):
        best_vector = slot0
        best_cost = INITIAL_COST
        for vector, sad_pc, sad_cn in tested:
            cost = sad_pc[sub] + sad_cn[sub]
            if cost < best_cost:
                best_cost = cost
                best_vector = vector
        a = background_errors[0][sub]
        b = background_errors[1][sub]
        if best_cost <= match or not one_sided:
            choice = (best_vector, LABEL_NORMAL, FETCH_BIDIRECTIONAL)
        elif a + margin < b:
            choice = (background, LABEL_COVERING, FETCH_BACKWARD)
        elif b + margin < a:
            choice = (background, LABEL_UNCOVERING, FETCH_FORWARD)
        else:
            choice = (best_vector, LABEL_NORMAL, FETCH_BIDIRECTIONAL)
        vectors.append(choice[0])
        labels.append(choice[1])
        modes.append(choice[2])
    return vectors, labels, modes


def pack_record(vectors, labels, modes, background, frame_first, tested_count):
    data = 0
    for sub in range(4):
        data |= pack_vector(vectors[sub]) << (20 * sub)
        data |= labels[sub] << (80 + 2 * sub)
        data |= modes[sub] << (88 + 2 * sub)
    data |= pack_vector(background) << 96
    data |= (frame_first & 1) << 116
    data |= (tested_count & 0xF) << 117
    return data


def unpack_record(data):
    def vector(shift):
        return signed(data >> shift, 10), signed(data >> (shift + 10), 10)
    return {
        "vectors": [vector(20 * sub) for sub in range(4)],
        "labels": [(data >> (80 + 2 * sub)) & 3 for sub in range(4)],
        "modes": [(data >> (88 + 2 * sub)) & 3 for sub in range(4)],
        "background": vector(96),
        "first": (data >> 116) & 1,
        "tested": (data >> 117) & 0xF,
        "reserved": data >> 121,
    }


# Block work

@dataclass
class Candidate:
    vector: tuple
    positions: list   # (x, y, frac_x, frac_y) per frame, after clamping
    inside: bool


@dataclass
class Block:
    frame: int
    row: int
    column: int
    config: Config
    slots: list
    background: int
    candidates: list  # the tested candidates, in test order
    setup_cycle: int
    first_slot: int = 0  # slot of the first tested candidate
    row_plan: list = field(default_factory=list)  # (candidate index, row)


def block_neighborhood(records, config, row, column):
    last_row = config.rows - 1
    last_column = config.columns - 1
    neighborhood = []
    for delta_row, delta_column in NEIGHBOR_ORDER:
        r = min(max(row + delta_row, 0), last_row)
        c = min(max(column + delta_column, 0), last_column)
        neighborhood.append(records[r * config.columns + c])
    return neighborhood


def window_pixels(beats, config, row, column, x, y):
    """Nine rows of nine pixels from window position (x, y) of block
    (row, column), read from the frame's accepted beats."""
    rows = []
    for i in range(9):
        pixels = []
        for k in range(9):
            window_x = x + k
            beat = row * config.row_beats + STRIP_BEATS * (column + window_x // 8) + y + i
            pixels.append((beats[beat] >> (8 * (window_x % 8))) & 0xFF)
        rows.append(pixels)
    return rows


def block_record(block, beats, revision=1):
    tested = []
    background_errors = ([SATURATED_SAD] * 4, [SATURATED_SAD] * 4)
    texture_value = 0
    background_vector = block.slots[block.background]
    for order, candidate in enumerate(block.candidates):
        frames = []
        for f, name in enumerate(FRAMES):
            x, y, frac_x, frac_y = candidate.positions[f]
            rows = window_pixels(beats[name], block.config, block.row, block.column, x, y)
            frames.append(interpolate(rows, frac_x, frac_y))
        sad_pc = sub_block_errors(frames[0], frames[1])
        sad_cn = sub_block_errors(frames[1], frames[2])
        if order == 0:
            texture_value = texture(frames[1])
        if candidate.vector == background_vector:
            background_errors = (sad_pc, sad_cn)
        tested.append((candidate.vector, sad_pc, sad_cn))
    # The third revision labels a block of fewer than two tested candidates
    # normal, because its background vector is then its best one.
    one_sided = revision != 3 or len(tested) >= 2
    vectors, labels, modes = decide(tested, background_errors, texture_value,
                                    block.config, block.slots[0], background_vector, one_sided)
    frame_first = int(block.row == 0 and block.column == 0)
    return pack_record(vectors, labels, modes, background_vector, frame_first,
                       len(block.candidates))


def plan_block(frame, row, column, config, neighborhood, limit, revision, setup_cycle):
    slots, background = build_candidates(neighborhood, limit)
    candidates = []
    first_slot = None
    for slot, vector in enumerate(slots):
        positions = project(vector, config.phase)
        inside = all(position[4] for position in positions)
        candidate = Candidate(vector, [clamp_position(p) for p in positions], inside)
        if revision != 2 or inside:
            candidates.append(candidate)
            if first_slot is None:
                first_slot = slot
    block = Block(frame, row, column, config, slots, background, candidates, setup_cycle,
                  first_slot or 0)
    for index in range(len(candidates)):
        for i in range(ROWS_PER_CANDIDATE):
            block.row_plan.append((index, i))
    return block


def beats_needed(block, index, i):
    """Frame beat index that each frame's read of row i needs."""
    config = block.config
    needs = []
    for f in range(3):
        x, y, _, _ = block.candidates[index].positions[f]
        strip = block.column + ((x // 4) + 2) // 2
        needs.append(block.row * config.row_beats + STRIP_BEATS * strip + y + i)
    return needs


def fetch_reads(config, row, column):
    last_row = config.rows - 1
    last_column = config.columns - 1
    rows = [min(max(row + d, 0), last_row) for d in (-1, 0, 1)]
    if column == 0:
        columns = [0, min(1, last_column)]
    else:
        columns = [min(column + 1, last_column)]
    return [r * config.columns + c for c in columns for r in rows]


# Cycle simulation

@dataclass
class Record:
    data: int
    frame: int
    row: int
    column: int
    token_cycle: int
    offer_cycle: int = None
    take_cycle: int = None


@dataclass
class Result:
    ready: dict
    valid: dict
    accept: dict
    rec_valid: list
    rec_data: list
    records: list
    frame_starts: list
    tokens: list
    rows_issued: list


class Source:
    def __init__(self, transfers, offer, held=False):
        self.transfers = transfers
        self.offer = offer
        self.index = 0
        self.held = held and bool(transfers)

    def valid(self, cycle):
        if self.index >= len(self.transfers):
            return False
        offered = self.offer[cycle] if cycle < len(self.offer) else 1
        return self.held or bool(offered)

    def step(self, valid, accepted):
        if accepted:
            self.index += 1
        self.held = valid and not accepted

    def first(self, cycle, marker):
        """first bit of the transfer offered in this cycle"""
        if not self.valid(cycle):
            return False
        return bool(marker(self.transfers[self.index]))


class FillStream:
    def __init__(self):
        self.count = 0        # beats of the frame accepted before this cycle
        self.lagged = 0       # beats of the frame accepted two cycles back
        self.beats = []


class Occ:
    def __init__(self, candidates=8, revision=1):
        assert 6 <= candidates <= 8
        assert revision in (1, 2, 3)
        self.limit = candidates
        self.revision = revision

    def run(self, configs, fill, vec, offer=None, rec_ready=None, cycles=100000,
            disable_cycle=None, held=True):
        """held: every source has offered its first transfer since before cycle 0,
        with ready low."""
        offer = offer or {}
        rec_ready = rec_ready or []
        sources = {name: Source(fill[name], offer.get(name, []), held) for name in FRAMES}
        sources["vec"] = Source(vec, offer.get("vec", []), held)

        streams = {name: FillStream() for name in FRAMES}
        vec_records = []

        # marker wait: every stream waits from each frame start until the cycle
        # in which all four take their markers together
        waiting = {name: True for name in STREAMS}
        was_waiting = {name: False for name in STREAMS}
        markers = {name: (lambda item: item[1]) for name in FRAMES}
        markers["vec"] = record_first
        offered_plain = {}
        offered_marker = {}
        for name in STREAMS:
            first = bool(sources[name].held and markers[name](sources[name].transfers[0]))
            offered_plain[name] = sources[name].held and not first
            offered_marker[name] = first
        marker_before = dict(offered_marker)

        # oldest-strip release: the sequencer's state two cycles back
        sequencer_history = [None, None]

        frame = 0
        config = configs[0]
        frame_starts = [0]

        # sequencer: the first block without a token, and its progress
        position = (0, 0)
        state = "wait"
        block = None
        plan_index = 0
        rows_from = None
        tokens = []

        # fetch
        fetch_target = (0, 0)
        fetch_list = fetch_reads(config, 0, 0)
        fetch_next = 0
        fetch_from = 0
        fetch_complete = None
        fetch_done_for_frame = False

        tokens_issued = 0
        records_taken = 0
        in_flight = []
        queue = []
        records = []

        ready_trace = {name: [] for name in STREAMS}
        valid_trace = {name: [] for name in STREAMS}
        accept_trace = {name: [] for name in STREAMS}
        rec_valid_trace = []
        rec_data_trace = []
        rows_trace = []

        for t in range(cycles):
            active = disable_cycle is None or t < disable_cycle

            # frame start
            if active and state == "gap":
                if all(streams[name].lagged == config.frame_beats for name in FRAMES):
                    frame += 1
                    config = configs[min(frame, len(configs) - 1)]
                    frame_starts.append(t)
                    for name in FRAMES:
                        streams[name].count = 0
                        streams[name].lagged = 0
                        streams[name].beats = []
                    vec_records = []
                    for name in STREAMS:
                        waiting[name] = True
                    position = (0, 0)
                    state = "wait"
                    fetch_target = (0, 0)
                    fetch_list = fetch_reads(config, 0, 0)
                    fetch_next = 0
                    fetch_from = t
                    fetch_complete = None
                    fetch_done_for_frame = False

            # records reaching the queue
            while in_flight and in_flight[0].token_cycle + RECORD_LATENCY == t:
                queue.append(in_flight.pop(0))
            assert len(queue) <= QUEUE_ENTRIES

            # ready outputs
            if state == "gap":
                sequencer_row, done = config.rows, 0
            else:
                sequencer_row, done = position
            free_rows = self.oldest_rows_free(sequencer_history)
            release = all(was_waiting[name] and marker_before[name] for name in STREAMS)
            ready = {}
            for name in FRAMES:
                stream = streams[name]
                if not active:
                    ready[name] = 0
                elif waiting[name]:
                    ready[name] = int(offered_plain[name] or release)
                elif stream.count >= config.frame_beats:
                    ready[name] = 0
                else:
                    beat_row = stream.count // config.row_beats
                    strip = (stream.count % config.row_beats) // STRIP_BEATS
                    same_row = beat_row == sequencer_row
                    line = stream.count % STRIP_BEATS
                    limit = PREFILL_STRIPS + done
                    early = strip == limit and line < free_rows[FRAMES.index(name)]
                    ready[name] = int(beat_row < sequencer_row or (same_row and (strip < limit or early)))
            if not active:
                ready["vec"] = 0
            elif waiting["vec"]:
                ready["vec"] = int(offered_plain["vec"] or release)
            else:
                if fetch_target[0] == 0:
                    oldest = 0
                else:
                    oldest = (fetch_target[0] - 1) * config.columns + fetch_target[1]
                count = len(vec_records)
                ready["vec"] = int(count < config.frame_records and count - oldest < RING_ENTRIES)

            # transfers
            valid = {name: sources[name].valid(t) for name in STREAMS}
            first = {name: sources[name].first(t, markers[name]) for name in STREAMS}
            accept = {name: int(valid[name] and ready[name]) for name in STREAMS}
            for name in STREAMS:
                ready_trace[name].append(ready[name])
                valid_trace[name].append(int(valid[name]))
                accept_trace[name].append(accept[name])

            rec_valid = int(bool(queue))
            rec_valid_trace.append(rec_valid)
            rec_data_trace.append(queue[0].data if queue else 0)
            if queue and queue[0].offer_cycle is None:
                queue[0].offer_cycle = t
            taken = rec_valid and (rec_ready[t] if t < len(rec_ready) else 1)

            # neighborhood fetch
            vec_count = len(vec_records)
            if (active and not fetch_done_for_frame and fetch_next < len(fetch_list)
                    and t >= fetch_from and vec_count > fetch_list[fetch_next]):
                fetch_next += 1
                if fetch_next == len(fetch_list):
                    fetch_complete = t + 3

            # sequencer
            issued = 0
            credit = QUEUE_ENTRIES - tokens_issued + records_taken
            if active and state == "wait" and fetch_complete is not None and t >= fetch_complete:
                row, column = position
                neighborhood = block_neighborhood(vec_records, config, row, column)
                block = plan_block(frame, row, column, config, neighborhood,
                                   self.limit, self.revision, t)
                plan_index = 0
                rows_from = t + SETUP_CYCLES + self.late_start(block)
                state = "setup"
                last = (row == config.rows - 1 and column == config.columns - 1)
                if last:
                    fetch_done_for_frame = True
                else:
                    next_column = column + 1
                    next_row = row
                    if next_column == config.columns:
                        next_column = 0
                        next_row += 1
                    fetch_target = (next_row, next_column)
                    fetch_list = fetch_reads(config, next_row, next_column)
                    fetch_next = 0
                    fetch_from = t + 1
                    fetch_complete = None
            elif active and state == "setup" and t >= rows_from:
                state = "rows"

            in_rows = active and state == "rows"
            next_candidate = None
            next_row = 0
            token = False
            if in_rows and plan_index < len(block.row_plan):
                next_candidate, next_row = block.row_plan[plan_index]
            if in_rows:
                if not block.row_plan:
                    token = credit > 0
                else:
                    index, i = block.row_plan[plan_index]
                    is_last = plan_index == len(block.row_plan) - 1
                    needs = beats_needed(block, index, i)
                    step = all(needs[f] < streams[name].lagged for f, name in enumerate(FRAMES))
                    if is_last:
                        step = step and credit > 0
                    if step:
                        issued = 1
                        plan_index += 1
                        token = is_last
                if token:
                    tokens_issued += 1
                    tokens.append(t)
                    beats = {name: streams[name].beats for name in FRAMES}
                    record = Record(block_record(block, beats, self.revision), block.frame, block.row,
                                    block.column, t)
                    in_flight.append(record)
                    records.append(record)
                    row, column = position
                    column += 1
                    if column == config.columns:
                        column = 0
                        row += 1
                    if row == config.rows:
                        state = "gap"
                    else:
                        position = (row, column)
                        state = "wait"
            rows_trace.append(issued)
            sequencer_history = [sequencer_history[1],
                                 (in_rows, token, in_rows and block, next_candidate, next_row)]

            # state updates at the end of the cycle
            if taken:
                head = queue.pop(0)
                head.take_cycle = t
                records_taken += 1

            # a waiting stream drops what it takes until its marker
            for name in STREAMS:
                marker_before[name] = offered_marker[name]
                offered_marker[name] = valid[name] and not ready[name] and first[name]
                offered_plain[name] = valid[name] and not ready[name] and not first[name]
                was_waiting[name] = waiting[name]
            kept = {}
            for name in STREAMS:
                kept[name] = accept[name] and (not waiting[name] or first[name])
                if accept[name] and waiting[name] and first[name]:
                    waiting[name] = False

            for name in FRAMES:
                stream = streams[name]
                stream.lagged = stream.count
                if kept[name]:
                    data, _ = sources[name].transfers[sources[name].index]
                    stream.beats.append(data)
                    stream.count += 1
            if kept["vec"]:
                vec_records.append(sources["vec"].transfers[sources["vec"].index])
            for name in STREAMS:
                sources[name].step(valid[name], accept[name])

            if not active:
                block = None
                if state in ("wait", "setup", "rows"):
                    state = "stopped"

        return Result(ready_trace, valid_trace, accept_trace, rec_valid_trace,
                      rec_data_trace, records, frame_starts, tokens, rows_trace)

    def late_start(self, block):
        """Cycles by which a block's first row follows setup cycle 7. In the
        second revision the first slot inside takes both prepare stages after
        its pair is placed, slots 2k and 2k + 1 in setup cycle 4 + k, so its
        first row can go out k cycles late. A block with no slot inside sends
        its token from the cycle after setup cycle 7."""
        if self.revision != 2 or not block.candidates:
            return 0
        return block.first_slot // 2

    @staticmethod
    def oldest_rows_free(history):
        """Per frame, how many window rows of the strip of block c + 8 may enter: none
        unless two cycles back the block was in its row cycles and no token has gone out
        since, and all 48 when no read from the row then next on still needs window columns
        0 to 7. Otherwise a group of three rows of the new strip takes the place of a group
        of block c's oldest strip that no such read needs, of its own class (even or odd
        group number), in any order, so the new strip may enter up to its first group whose class
        has no such group left."""
        before, last = history
        if before is None or last is None:
            return [0, 0, 0]
        in_rows, token, block, next_candidate, next_row = before
        if not in_rows or token or last[1]:
            return [0, 0, 0]
        if next_candidate is None:
            return [STRIP_BEATS] * 3
        rows = []
        for f in range(3):
            needed = set()
            for index in range(next_candidate, len(block.candidates)):
                x, y, _, _ = block.candidates[index].positions[f]
                if x < STRIP_PIXELS:
                    first = y + (next_row if index == next_candidate else 0)
                    needed.update(row // 3 for row in range(first, y + ROWS_PER_CANDIDATE))
            free = [0] * CLASSES
            for group in range(GROUPS):
                if group not in needed:
                    free[group % CLASSES] += 1
            groups = min([GROUPS] + [CLASSES * count + kind for kind, count in enumerate(free)])
            rows.append(3 * groups)
        return rows


def run(candidates=8, revision=1, configs=None, fill=None, vec=None, offer=None,
        rec_ready=None, cycles=100000, disable_cycle=None, held=True):
    configs = configs or [Config()]
    return Occ(candidates, revision).run(configs, fill, vec, offer, rec_ready, cycles,
                                         disable_cycle, held)
