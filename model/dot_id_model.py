from bisect import bisect_right
from collections import Counter, namedtuple

ROWS = 32
COLUMNS = 64
WINDOW_DOTS = 32
WINDOW_SLOTS = 16
TABLE_ENTRIES = 1024
SLOTS = 32

VERSION = 0x0D1D0100

# register map
ADDR_VERSION = 0x000
ADDR_CONTROL = 0x001
ADDR_STATUS = 0x002
ADDR_COEF_A = 0x004
ADDR_COEF_B = 0x005
ADDR_COEF_C = 0x006
ADDR_COEF_D = 0x007
ADDR_COEF_E = 0x008
ADDR_COEF_F = 0x009
ADDR_DISP_MIN = 0x00A
ADDR_DISP_MAX = 0x00B
ADDR_SUPPORT_TOL = 0x00C
ADDR_CONF_MIN = 0x00D
ADDR_COUNT_RANGE = 0x010
ADDR_COUNT_LATE = 0x011
ADDR_COUNT_FULL = 0x012
ADDR_COUNT_UNSCORED = 0x013
ADDR_COUNT_DOTS_OUT = 0x014
ADDR_COUNT_FRAMES = 0x015
ADDR_SCORE_LATENCY = 0x016
ADDR_PATTERN = 0x800

# shadow registers: width and reset value
SHADOWS = {
    ADDR_COEF_A: (18, 0x10000),
    ADDR_COEF_B: (18, 0),
    ADDR_COEF_C: (20, 0),
    ADDR_COEF_D: (18, 0),
    ADDR_COEF_E: (18, 0x10000),
    ADDR_COEF_F: (20, 0),
    ADDR_DISP_MIN: (16, 0),
    ADDR_DISP_MAX: (16, 0x7FFF),
    ADDR_SUPPORT_TOL: (16, 0x0040),
    ADDR_CONF_MIN: (4, 0),
}

COUNTERS = (
    ADDR_COUNT_RANGE,
    ADDR_COUNT_LATE,
    ADDR_COUNT_FULL,
    ADDR_COUNT_UNSCORED,
    ADDR_COUNT_DOTS_OUT,
    ADDR_COUNT_FRAMES,
)

CameraDot = namedtuple("CameraDot", "x y intensity last")
TableEntry = namedtuple("TableEntry", "xp id valid offsets")
Candidate = namedtuple("Candidate", "valid id score disparity slot")
Constellation = namedtuple(
    "Constellation", "row index column xs offsets previous_left previous_right"
)
Beat = namedtuple("Beat", "data last")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_camera_dot(x, y, intensity):
    return (intensity & 0xFF) << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


def pack_table_low(xp, projector_id, valid, spare=0):
    return (spare & 0x1F) << 27 | (valid & 1) << 26 | (projector_id & 0x3FF) << 16 | (xp & 0xFFFF)


def pack_table_high(offsets):
    return offsets[0] | offsets[1] << 8 | offsets[2] << 16 | offsets[3] << 24


def unpack_table_entry(low, high):
    offsets = tuple((high >> (8 * k)) & 0xFF for k in range(4))
    return TableEntry(low & 0xFFFF, (low >> 16) & 0x3FF, (low >> 26) & 1, offsets)


# register file

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = {address: reset for address, (width, reset) in SHADOWS.items()}
        self.active = dict(self.shadow)
        self.enable = 0
        self.commit_pending = False
        self.table_write_live = False
        self.counters = {address: 0 for address in COUNTERS}
        self.latency_cleared = True

    def write(self, address, data):
        if address == ADDR_CONTROL:
            self.enable = data & 1
            if data & 2:
                self.commit_pending = True
        elif address == ADDR_STATUS:
            if data & 1:
                self.table_write_live = False
        elif address in SHADOWS:
            width = SHADOWS[address][0]
            self.shadow[address] = data & ((1 << width) - 1)
            self.commit_pending = False
        elif address in COUNTERS:
            self.counters[address] = 0
        elif address == ADDR_SCORE_LATENCY:
            self.latency_cleared = True

    def read(self, address, idle):
        if address == ADDR_VERSION:
            return VERSION
        if address == ADDR_CONTROL:
            return self.enable | int(self.commit_pending) << 1
        if address == ADDR_STATUS:
            return int(self.table_write_live) | int(self.commit_pending) << 1 | int(idle) << 2
        if address in SHADOWS:
            return self.shadow[address]
        if address in COUNTERS:
            return self.counters[address]
        if address == ADDR_SCORE_LATENCY:
            # the latency itself is measured by the design, so only a cleared value is known
            if not self.latency_cleared:
                raise ValueError("SCORE_LATENCY holds a measured value")
            return 0
        return 0

    def commit(self):
        self.active = dict(self.shadow)
        self.commit_pending = False

    def count(self, address, amount):
        self.counters[address] = (self.counters[address] + amount) & 0xFFFF


class Settings:
    def __init__(self, active):
        self.a = signed(active[ADDR_COEF_A], 18)
        self.b = signed(active[ADDR_COEF_B], 18)
        self.c = signed(active[ADDR_COEF_C], 20)
        self.d = signed(active[ADDR_COEF_D], 18)
        self.e = signed(active[ADDR_COEF_E], 18)
        self.f = signed(active[ADDR_COEF_F], 20)
        self.disp_min = signed(active[ADDR_DISP_MIN], 16)
        self.disp_max = signed(active[ADDR_DISP_MAX], 16)
        self.support_tol = active[ADDR_SUPPORT_TOL]
        self.conf_min = active[ADDR_CONF_MIN]


# pattern table and window fences

class PatternTable:
    def __init__(self):
        self.low = [None] * TABLE_ENTRIES
        self.high = [None] * TABLE_ENTRIES
        self.fence_7 = [None] * ROWS
        self.fence_15 = [None] * ROWS

    def write(self, word, data):
        entry = word >> 1
        if word & 1:
            self.high[entry] = data
            return
        self.low[entry] = data
        row, slot = entry >> 5, entry & 31
        fence = data & 0xFFFF if (data >> 26) & 1 else 0xFFFF
        if slot == 7:
            self.fence_7[row] = fence
        elif slot == 15:
            self.fence_15[row] = fence

    def read(self, word):
        entry = word >> 1
        value = self.high[entry] if word & 1 else self.low[entry]
        if value is None:
            raise ValueError("pattern word 0x%03x was never written" % word)
        return value

    def entry(self, row, slot):
        index = row << 5 | slot
        if self.low[index] is None or self.high[index] is None:
            raise ValueError("pattern entry row %d slot %d was never written" % (row, slot))
        return unpack_table_entry(self.low[index], self.high[index])

    def fences(self, row):
        if self.fence_7[row] is None or self.fence_15[row] is None:
            raise ValueError("fences of row %d were never written" % row)
        return self.fence_7[row], self.fence_15[row]


# rectifier and binner

def rectifier(x, y, settings):
    xr = ((settings.a * x + settings.b * y) >> 16) + settings.c
    yr = ((settings.d * x + settings.e * y) >> 16) + settings.f
    return xr, yr


def row_binner(xr, yr):
    if not (0 <= xr <= 0xFFFF and 0 <= yr <= 0xFFFF):
        return None
    row = yr >> 11
    column = xr >> 10
    xs = xr >> 3
    return row, column, xs


# dot store

def placement_order(column, xs):
    if (xs >> 6) & 1:
        steps = (0, 1, 2, -1, -2)
    else:
        steps = (0, -1, -2, 1, 2)
    return [(column + step, step) for step in steps]


class DotStore:
    def __init__(self, events):
        self.cells = [dict() for _ in range(ROWS)]
        self.max_row = None
        self.events = events

    def take(self, row, column, xs):
        if self.max_row is not None and row + 3 <= self.max_row:
            self.events["late"] += 1
            return "late"
        if self.max_row is None or row > self.max_row:
            self.max_row = row
        half = (xs >> 6) & 1
        for cell, step in placement_order(column, xs):
            if not 0 <= cell < COLUMNS:
                self.events["place skip"] += 1
                continue
            if cell not in self.cells[row]:
                self.cells[row][cell] = xs
                self.events["place h%d %+d" % (half, step)] += 1
                return (row, cell)
        self.events["full"] += 1
        return "full"

    def row_cells(self, row):
        return sorted(self.cells[row].items())


# constellation builder

def neighbour_offsets(x, buffer):
    position = bisect_right(buffer, x)
    left = position - 1 if position > 0 else None
    right = position if position < len(buffer) else None
    left_offset = 255 if left is None else min(255, (x - buffer[left]) >> 1)
    right_offset = 255 if right is None else min(255, (buffer[right] - x) >> 1)
    return left, right, left_offset, right_offset


def sorted_buffer(window):
    # stable sort, so a dot with the x of an earlier one goes after it
    return sorted(window, key=lambda cell: cell[1])


def constellation_builder(store, events):
    windows = []
    unscored = 0
    for row in range(ROWS):
        cells = store.row_cells(row)
        if len(cells) > WINDOW_DOTS:
            events["row over 32"] += 1
        unscored += max(0, len(cells) - WINDOW_DOTS)
        windows.append(sorted_buffer(cells[:WINDOW_DOTS]))

    rows = []
    for row in range(ROWS):
        above = [xs for column, xs in windows[row - 1]] if row > 0 else []
        below = [xs for column, xs in windows[row + 1]] if row < ROWS - 1 else []
        constellations = []
        for index, (column, xs) in enumerate(windows[row]):
            previous_left, previous_right, offset_0, offset_1 = neighbour_offsets(xs, above)
            _, _, offset_2, offset_3 = neighbour_offsets(xs, below)
            offsets = (offset_0, offset_1, offset_2, offset_3)
            constellations.append(
                Constellation(row, index, column, xs, offsets, previous_left, previous_right)
            )
        rows.append(constellations)
    return rows, unscored


# scoring

def window_start(xs, fence_7, fence_15, disp_max):
    lower = (xs << 3) - disp_max
    if lower > fence_15:
        return 16
    if lower > fence_7:
        return 8
    return 0


def candidate_order(candidate):
    return (not candidate.valid, candidate.score, candidate.slot)


def score_lane(constellation, entry, slot, settings):
    score = sum(abs(o - p) for o, p in zip(constellation.offsets, entry.offsets))
    disparity = (constellation.xs << 3) - entry.xp
    valid = bool(entry.valid) and settings.disp_min <= disparity <= settings.disp_max
    return Candidate(valid, entry.id, score, disparity, slot)


def score_issue(constellation, table, settings, events):
    fence_7, fence_15 = table.fences(constellation.row)
    start = window_start(constellation.xs, fence_7, fence_15, settings.disp_max)
    events["window %d" % start] += 1
    if fence_7 == 0xFFFF:
        events["fence 7 invalid"] += 1
    if fence_15 == 0xFFFF:
        events["fence 15 invalid"] += 1
    candidates = [
        score_lane(constellation, table.entry(constellation.row, slot), slot, settings)
        for slot in range(start, start + WINDOW_SLOTS)
    ]
    best, second = candidate_merge(candidates)
    if best.valid and best.slot == start:
        events["best at window start"] += 1
    if best.valid and best.slot == start + WINDOW_SLOTS - 1:
        events["best at window end"] += 1
    if not best.valid:
        events["best invalid"] += 1
    elif not second.valid:
        events["second invalid"] += 1
    elif best.score == second.score:
        events["score tie"] += 1
    return best, second


def candidate_merge(candidates):
    ordered = sorted(candidates, key=candidate_order)
    return ordered[0], ordered[1]


# relaxation

def supporters(disparity, neighbours, tolerance):
    return sum(
        1 for neighbour in neighbours
        if neighbour.valid and abs(neighbour.disparity - disparity) <= tolerance
    )


def confidence_from_score(best):
    if not best.valid:
        return 0
    if best.score >= 224:
        return 1
    return 15 - (best.score >> 4)


def relaxed_confidence(conf0, s1):
    if conf0 == 0:
        return 0
    return min(15, max(1, conf0 + 2 * s1 - 3))


def relaxation_pass_one(row_scores, previous_scores, constellations, tolerance, events):
    results = []
    for index, (best, second) in enumerate(row_scores):
        constellation = constellations[index]
        neighbours = []
        for previous in (constellation.previous_left, constellation.previous_right):
            if previous is not None:
                neighbours.append(previous_scores[previous][0])
        previous_count = len(neighbours)
        for other in (index - 1, index + 1):
            if 0 <= other < len(row_scores):
                neighbours.append(row_scores[other][0])
        s1 = supporters(best.disparity, neighbours, tolerance) if best.valid else 0
        s2 = supporters(second.disparity, neighbours, tolerance) if second.valid else 0
        if best.valid and supporters(best.disparity, neighbours[:previous_count], tolerance):
            events["support from row above"] += 1
        conf0 = confidence_from_score(best)
        conf1 = relaxed_confidence(conf0, s1)
        if best.valid and best.score >= 224:
            events["score floor"] += 1
        if conf0 and conf0 + 2 * s1 - 3 < 1:
            events["confidence low clamp"] += 1
        if conf0 and conf0 + 2 * s1 - 3 > 15:
            events["confidence high clamp"] += 1
        results.append((s2, conf1))
    return results


def relaxation_pass_two(best, second, s2, conf1, owned, conf_min, events):
    if not best.valid:
        events["claim best invalid"] += 1
        return 0, 0
    if conf1 < conf_min:
        events["claim below confidence"] += 1
        return 0, 0
    if best.id not in owned:
        owned.add(best.id)
        events["claim best"] += 1
        return best.id, conf1
    if second.valid and s2 >= 1 and second.id not in owned:
        owned.add(second.id)
        events["claim second"] += 1
        if conf1 >> 1 == 0:
            events["claim second low clamp"] += 1
        return second.id, max(1, conf1 >> 1)
    if not second.valid:
        events["claim owned second invalid"] += 1
    elif s2 == 0:
        events["claim owned second unsupported"] += 1
    else:
        events["claim owned second owned"] += 1
    return 0, 0


# egress

def dot_egress(store, labels, frame_number):
    beats = []
    for row in range(ROWS):
        for rank, (column, xs) in enumerate(store.row_cells(row)):
            label, confidence = labels.get((row, column), (0, 0))
            data = (
                xs
                | row << 13
                | column << 18
                | label << 24
                | confidence << 34
                | min(rank, 31) << 38
                | (frame_number & 15) << 43
            )
            beats.append(data)
    if not beats:
        beats.append(1 << 47 | (frame_number & 15) << 43)
    return [Beat(data, index == len(beats) - 1) for index, data in enumerate(beats)]


# decoder

class FrameResult:
    def __init__(self, beats, outcomes, labels, events):
        self.beats = beats
        self.outcomes = outcomes
        self.labels = labels
        self.events = events


class Decoder:
    def __init__(self):
        self.registers = RegisterFile()
        self.table = PatternTable()
        self.frame_number = 0
        self.events = Counter()

    def core_reset(self):
        self.registers.reset()
        self.frame_number = 0

    def write(self, address, data, test_mode=False):
        if address >= ADDR_PATTERN:
            # test_mode holds the chip selects inactive, so the write is lost
            if not test_mode:
                self.table.write(address - ADDR_PATTERN, data)
                if self.registers.enable:
                    self.registers.table_write_live = True
            return
        self.registers.write(address, data)

    def read(self, address, idle=True):
        if address >= ADDR_PATTERN:
            return self.table.read(address - ADDR_PATTERN)
        return self.registers.read(address, idle)

    def process_frame(self, dots):
        if not dots or not dots[-1].last or any(dot.last for dot in dots[:-1]):
            raise ValueError("a frame ends with exactly one last dot")
        events = Counter()
        registers = self.registers
        if registers.commit_pending:
            registers.commit()
            events["commit applied"] += 1
        settings = Settings(registers.active)

        # front end and store
        store = DotStore(events)
        outcomes = []
        for dot in dots:
            xr, yr = rectifier(dot.x, dot.y, settings)
            binned = row_binner(xr, yr)
            if binned is None:
                events["range"] += 1
                registers.count(ADDR_COUNT_RANGE, 1)
                outcomes.append("range")
                continue
            outcome = store.take(*binned)
            if outcome == "late":
                registers.count(ADDR_COUNT_LATE, 1)
            elif outcome == "full":
                registers.count(ADDR_COUNT_FULL, 1)
            outcomes.append(outcome)
        if not isinstance(outcomes[-1], tuple):
            events["last dot dropped"] += 1

        # builder
        constellation_rows, unscored = constellation_builder(store, events)
        registers.count(ADDR_COUNT_UNSCORED, unscored)
        if unscored:
            events["unscored"] += unscored
        dotted = [row for row in range(ROWS) if constellation_rows[row]]
        if dotted:
            for row in range(dotted[0], dotted[-1]):
                if not constellation_rows[row]:
                    events["empty row"] += 1

        # scoring
        scores = []
        for constellations in constellation_rows:
            scores.append([
                score_issue(constellation, self.table, settings, events)
                for constellation in constellations
            ])
        if dotted:
            registers.latency_cleared = False

        # relaxation, in processing order
        owned = set()
        labels = {}
        for row in range(ROWS):
            previous_scores = scores[row - 1] if row > 0 else []
            support = relaxation_pass_one(
                scores[row], previous_scores, constellation_rows[row],
                settings.support_tol, events,
            )
            for index, (best, second) in enumerate(scores[row]):
                s2, conf1 = support[index]
                column = constellation_rows[row][index].column
                labels[(row, column)] = relaxation_pass_two(
                    best, second, s2, conf1, owned, settings.conf_min, events
                )

        # egress
        beats = dot_egress(store, labels, self.frame_number)
        if beats[0].data >> 47:
            events["marker"] += 1
        if any((beat.data >> 38) & 31 == 31 for beat in beats if not beat.data >> 47):
            events["rank 31"] += 1
        if self.frame_number == 15:
            events["frame number wrap"] += 1
        registers.count(ADDR_COUNT_DOTS_OUT, sum(1 for beat in beats if not beat.data >> 47))
        registers.count(ADDR_COUNT_FRAMES, 1)
        self.frame_number += 1
        self.events.update(events)
        return FrameResult(beats, outcomes, labels, events)
