#!/usr/bin/env python3
# Raker-ICE reference model

import argparse
import math
import random
import sys

BEATS = 2048
CELLS_PER_BEAT = 8
SLICE_CELLS = BEATS * CELLS_PER_BEAT
LANES = 6
LANE_CYCLES = -(-SLICE_CELLS // LANES)
LATENCY = 8
STORE_PLACES = 9
LANE_STAGES = 6
WORDS = 256
SETS = 4
SHIFTS = 16
PARAM_WORDS = 13
MAX_BIN = 63
MAX_METRIC = 8 * MAX_BIN * MAX_BIN

# Gray code of each level as (lower, middle, upper)
GRAY = [
    (1, 1, 1), (1, 1, 0), (1, 0, 0), (0, 0, 0),
    (0, 1, 0), (0, 1, 1), (0, 0, 1), (1, 0, 1),
]
LEVEL_OF_CODE = {code: level for level, code in enumerate(GRAY)}
PAGE_NAMES = ["lower", "middle", "upper"]


def neighbor_level(lower, middle, upper):
    return LEVEL_OF_CODE[(lower, middle, upper)]


class ParamSet:
    def __init__(self, means=None, scales=None):
        self.means = means if means is not None else [[0] * 8 for _ in range(8)]
        self.scales = scales if scales is not None else [0] * 8

    @classmethod
    def random(cls, rng):
        means = [[rng.randrange(64) for _ in range(8)] for _ in range(8)]
        scales = [rng.randrange(8) for _ in range(8)]
        return cls(means, scales)

    def bits(self):
        value = 0
        for level in range(8):
            for column in range(8):
                value |= self.means[level][column] << (6 * (8 * level + column))
            value |= self.scales[level] << (384 + 3 * level)
        return value

    def words(self):
        value = self.bits()
        return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(PARAM_WORDS)]

    @classmethod
    def from_words(cls, words):
        value = 0
        for word, data in enumerate(words):
            value |= (data & 0xFFFFFFFF) << (32 * word)
        means = [[(value >> (6 * (8 * level + column))) & 63 for column in range(8)]
                 for level in range(8)]
        scales = [(value >> (384 + 3 * level)) & 7 for level in range(8)]
        return cls(means, scales)


def metrics(x, n, params):
    return [(params.scales[level] + 1) * (x - params.means[level][n]) ** 2
            for level in range(8)]


def raw_llr(metric, page):
    ones = min(m for level, m in enumerate(metric) if GRAY[level][page] == 1)
    zeros = min(m for level, m in enumerate(metric) if GRAY[level][page] == 0)
    return ones - zeros


def quantize(raw, shift):
    half = 1 << (shift - 1) if shift > 0 else 0
    magnitude = min(7, (abs(raw) + half) >> shift)
    return -magnitude if raw < 0 else magnitude


def cell_field(x, n, params, shift):
    metric = metrics(x, n, params)
    field = 0
    for page in range(3):
        field |= (quantize(raw_llr(metric, page), shift) & 0xF) << (4 * page)
    return field


def slice_llrs(bins, planes, flag, params, shift):
    """Return the 2048 LLR beats of one slice as 96-bit integers."""
    beats = []
    for beat in range(BEATS):
        word = beat // 8
        value = 0
        for position in range(CELLS_PER_BEAT):
            n = 0
            if flag:
                bit = CELLS_PER_BEAT * (beat % 8) + position
                n = neighbor_level(*((planes[page][word] >> bit) & 1 for page in range(3)))
            value |= cell_field(bins[beat][position], n, params, shift) << (12 * position)
        beats.append(value)
    return beats


def sense_word(bins):
    return sum(x << (6 * lane) for lane, x in enumerate(bins))


# Quantizer shift of each slice

def load_window(request, previous_start, start, locked=None):
    """Earliest and latest time at which a slice's shadow load starts.

    The load waits for the slice's request and for beat 0 of the slice before
    it, which frees the shadow copy, and starts before the slice's own beat 0.
    previous_start is None for the first slice after a reset. locked is the
    time from the acknowledge of the write that sets the set's LOCK bit to the
    request of the write that clears it, when the slice waits on it.
    """
    opens = request if previous_start is None else max(request, previous_start)
    if locked is not None and locked[0] <= opens < locked[1]:
        opens = locked[1]
    return opens, start


def slice_shifts(writes, window, initial=0):
    """Shifts that a slice may take from CONTROL.LLR_SHIFT.

    writes lists (request, acknowledge, value) of each CONTROL write in order.
    A write lands at some time from its request to its acknowledge, and the
    slice takes the value held when its load starts, somewhere in window.
    """
    opens, closes = window
    held = initial
    shifts = set()
    for request, acknowledge, value in writes:
        if acknowledge < opens:
            held = value
        elif request <= closes:
            shifts.add(value)
    return shifts | {held}


def one_shift(beat_shifts, allowed):
    """The shift of every beat of a slice, or None if the beats mix shifts or leave allowed."""
    used = set(beat_shifts)
    return used.pop() if len(used) == 1 and used <= allowed else None


# Quantizer edge cases

def raw_values():
    """Every raw LLR that two metrics can form."""
    squares = {scale * d * d for scale in range(1, 9) for d in range(MAX_BIN + 1)}
    return {high - low for high in squares for low in squares}


def quantizer_targets(shift, possible):
    """Required raw LLRs of one shift, then spare ones near its rounding edges.

    A required value that no two metrics can form (+-16,383) is replaced by the
    nearest smaller one that can, which lies on the same side of every edge.
    """
    half = 1 << (shift - 1) if shift > 0 else 0
    saturation = 7 * (1 << shift) - half
    required = []
    for value in (1, -1, (1 << shift) - 1, -((1 << shift) - 1), 1 << shift, -(1 << shift),
                  MAX_METRIC, -MAX_METRIC):
        if abs(value) > MAX_METRIC:
            continue
        while value not in possible:
            value -= 1 if value > 0 else -1
        if value not in required:
            required.append(value)
    spare = []
    for value in (half, -half, half - 1, -(half - 1), saturation, -saturation,
                  saturation - 1, -(saturation - 1), 0, 2, -2):
        if value in possible and abs(value) <= MAX_METRIC and value not in required + spare:
            spare.append(value)
    return required, spare


def realizations(target, scales, x):
    """Every way to make one column's raw LLR equal target at bin x."""
    reach = max(x, MAX_BIN - x)
    found = []
    for page in range(3):
        ones = [level for level in range(8) if GRAY[level][page] == 1]
        zeros = [level for level in range(8) if GRAY[level][page] == 0]
        for level_one in ones:
            for level_zero in zeros:
                scale_one = scales[level_one] + 1
                scale_zero = scales[level_zero] + 1
                for distance_zero in range(reach + 1):
                    low = scale_zero * distance_zero * distance_zero
                    high = low + target
                    if high < 0 or high % scale_one:
                        continue
                    distance_one = math.isqrt(high // scale_one)
                    if distance_one * distance_one * scale_one != high or distance_one > reach:
                        continue
                    others_one = all((scales[level] + 1) * reach * reach >= high
                                     for level in ones if level != level_one)
                    others_zero = all((scales[level] + 1) * reach * reach >= low
                                      for level in zeros if level != level_zero)
                    if others_one and others_zero:
                        found.append((page, level_one, distance_one, level_zero, distance_zero))
    return found


def scale_choices(full_scale, rng):
    # A raw LLR of +-31,752 needs scale 8 on every level of one page group.
    choices = []
    if full_scale:
        for page_one in range(3):
            for page_zero in range(3):
                forced = {level for level in range(8) if GRAY[level][page_one] == 1}
                forced |= {level for level in range(8) if GRAY[level][page_zero] == 0}
                free = [level for level in range(8) if level not in forced]
                if len(free) != 2:
                    continue
                for first in range(8):
                    for second in range(8):
                        scales = [7] * 8
                        scales[free[0]] = first
                        scales[free[1]] = second
                        choices.append(scales)
    else:
        choices = [[rng.randrange(8) for _ in range(8)] for _ in range(400)]
    rng.shuffle(choices)
    return choices


def reachable(target, scales):
    # Bin 0 reaches every distance and the largest far metric, so it decides.
    reach = MAX_BIN
    for page in range(3):
        ones = [level for level in range(8) if GRAY[level][page] == 1]
        zeros = [level for level in range(8) if GRAY[level][page] == 0]
        for level_one in ones:
            scale_one = scales[level_one] + 1
            far_one = min([(scales[level] + 1) * reach * reach for level in ones if level != level_one])
            for level_zero in zeros:
                scale_zero = scales[level_zero] + 1
                far_zero = min([(scales[level] + 1) * reach * reach for level in zeros if level != level_zero])
                for distance_zero in range(reach + 1):
                    low = scale_zero * distance_zero * distance_zero
                    high = low + target
                    if low > far_zero or high > far_one:
                        break
                    if high < 0 or high % scale_one:
                        continue
                    distance_one = math.isqrt(high // scale_one)
                    if distance_one <= reach and distance_one * distance_one * scale_one == high:
                        return True
    return False


def choose_scales(remaining, spare, rng):
    """Scales that reach the most remaining edges, then the most spare ones."""
    full_scale = any(abs(value) == MAX_METRIC for value in remaining)
    candidates = scale_choices(True, rng) if full_scale else []
    candidates += scale_choices(False, rng)
    best = None
    for scales in candidates:
        group = [value for value in remaining if reachable(value, scales)]
        if not group:
            continue
        extra = [value for value in spare if reachable(value, scales)]
        score = (len(group), len(extra))
        if best is None or score > best[0]:
            best = (score, scales, group, extra)
        if len(group) == len(remaining) and len(group) + len(extra) >= 8:
            break
    return best


def place(distance, x, rng):
    sides = [m for m in (x - distance, x + distance) if 0 <= m <= MAX_BIN]
    return rng.choice(sides)


def build_case(shift, targets, scales, rng):
    means = [[rng.randrange(64) for _ in range(8)] for _ in range(8)]
    bins, pages = [], []
    for column, target in enumerate(targets):
        xs = list(range(64))
        rng.shuffle(xs)
        for x in xs:
            options = realizations(target, scales, x)
            if options:
                break
        page, level_one, distance_one, level_zero, distance_zero = rng.choice(options)
        far = 0 if x >= 32 else MAX_BIN
        for level in range(8):
            means[level][column] = far
        means[level_one][column] = place(distance_one, x, rng)
        means[level_zero][column] = place(distance_zero, x, rng)
        bins.append(x)
        pages.append(page)
    params = ParamSet(means, scales)
    raws = list(targets)
    for column in range(len(targets), 8):
        bins.append(rng.randrange(64))
        pages.append(rng.randrange(3))
        raws.append(raw_llr(metrics(bins[column], column, params), pages[column]))
    fields = [cell_field(bins[n], n, params, shift) for n in range(8)]
    return shift, params, bins, pages, raws, fields


def quantizer_cases(shift, possible, rng):
    required, spare = quantizer_targets(shift, possible)
    remaining = list(required)
    cases = []
    while remaining:
        found = choose_scales(remaining, spare, rng)
        if found is None:
            raise RuntimeError(f"no parameter set reaches {remaining} at shift {shift}")
        _, scales, group, extra = found
        targets = (group + extra)[:8]
        rng.shuffle(targets)
        cases.append(build_case(shift, targets, scales, rng))
        remaining = [value for value in remaining if value not in group]
    return cases


def quantizer_table(seed=2026):
    rng = random.Random(seed)
    possible = raw_values()
    cases = []
    for shift in range(SHIFTS):
        cases.extend(quantizer_cases(shift, possible, rng))
    return cases


def print_quantizer_table():
    cases = quantizer_table()

    def rows(name, width, values):
        print(f"  localparam {width} {name} [{len(cases)}][{len(values[0])}] = '{{")
        for index, row in enumerate(values):
            end = "," if index < len(values) - 1 else ""
            print("    '{" + ", ".join(row) + "}" + end)
        print("  };")

    print(f"  localparam int QUANT_CASES = {len(cases)};")
    print("  localparam int QUANT_SHIFT [QUANT_CASES] = '{"
          + ", ".join(str(case[0]) for case in cases) + "};")
    rows("QUANT_WORDS", "bit [31:0]",
         [[f"32'h{w:08x}" for w in case[1].words()] for case in cases])
    rows("QUANT_BIN", "int", [[str(x) for x in case[2]] for case in cases])
    rows("QUANT_PAGE", "int", [[str(p) for p in case[3]] for case in cases])
    rows("QUANT_RAW", "int", [[str(t) for t in case[4]] for case in cases])
    rows("QUANT_FIELD", "bit [11:0]", [[f"12'h{f:03x}" for f in case[5]] for case in cases])


# Six-lane gearboxes

FAULTS = set()


def lane_cell(t, lane):
    """Cell of a lane in lane cycle t, or None where the lane is idle."""
    cell = LANES * t + lane
    return cell if cell < SLICE_CELLS else None


def lane_parts(t):
    """(old lanes, new lanes) of lane cycle t.

    The old part holds cells of a beat that an earlier lane cycle started, the
    new part cells of the beat that starts in this one.
    """
    old, new = [], []
    for lane in range(LANES):
        cell = lane_cell(t, lane)
        if cell is None:
            continue
        starts_here = CELLS_PER_BEAT * (cell // CELLS_PER_BEAT) >= LANES * t
        (new if starts_here else old).append(lane)
    return old, new


def phase_bins(phase):
    """Bin of each lane in a lane cycle of this phase."""
    return [(LANES * phase + lane) % CELLS_PER_BEAT for lane in range(LANES)]


def new_gear():
    """Ingress gearbox state out of reset: phase 0 and an empty port register."""
    return {"phase": 0, "last": False, "old": False, "held": None, "rest": None}


def step_gear(gear):
    """Issue what the gearbox can at one edge; return the parts issued.

    Each part is (kind, beat, bins), beat being (slice, beat number). held is
    the sense port register P: a fresh beat for the next new part, or the rest
    of a beat (bins 2 to 7) after phase 2. rest is the beat whose bins 4 to 7
    sit in the remainder register R.
    """
    issued = []
    phase, held, rest = gear["phase"], gear["held"], gear["rest"]
    if gear["last"]:
        issued.append(("old", rest, [4, 5, 6, 7]))
        gear.update(phase=0, last=False, old=False)
    elif phase == 3:
        issued.append(("old", held[1], [2, 3, 4, 5, 6, 7]))
        gear.update(phase=0, old=False, held=None)
    else:
        fresh = held is not None and held[0] == "fresh"
        if gear["old"] and (fresh or "old-waits" not in FAULTS):
            issued.append(("old", rest, [6, 7] if phase == 1 else [4, 5, 6, 7]))
            gear["old"] = False
        if fresh:
            beat = held[1]
            issued.append(("new", beat, [[0, 1, 2, 3, 4, 5], [0, 1, 2, 3], [0, 1]][phase]))
            if phase == 2:
                gear.update(held=("rest", beat), phase=3, old=True)
            else:
                gear.update(held=None, rest=beat, old=True)
                if phase == 1 and beat[1] == BEATS - 1:
                    gear.update(last=True, phase=2)
                else:
                    gear["phase"] = phase + 1
    return issued


def gear_ok(gear):
    """The lane cycle issued at the next edge frees P and the one after it has a new part."""
    after = dict(gear)
    step_gear(after)
    return after["held"] is None and not after["last"] and after["phase"] != 3


class Stream:
    """Cycle model of the sense port, ingress gearbox, lanes, egress store and credit.

    Edges are numbered from 1. The source keeps sense_valid high until its beat
    transfers, and after each beat named in pauses it holds sense_valid low for
    that many cycles. Every slice may stream as soon as its first beat is due.
    """

    def __init__(self, slices, pauses=None, llr_ready=None, places=None):
        self.slices = slices
        self.pauses = pauses or {}
        self.llr_ready = llr_ready or (lambda edge: True)
        self.places = places if places is not None else (8 if "store-8" in FAULTS else STORE_PLACES)
        self.accept = {}
        self.issue = {}
        self.driven = {}
        self.transfer = {}
        self.ready = []
        self.full = []
        self.most_stored = 0

    def run(self, limit=None):
        total = self.slices * BEATS
        limit = limit or 4 * total + 200
        gear = new_gear()
        store = []
        completing = {}
        credit = self.places
        ready = False
        valid = True
        source = (0, 0)
        pause = 0
        for edge in range(1, limit + 1):
            accepted = valid and ready and source[0] < self.slices
            moved = bool(store) and self.llr_ready(edge)

            # STATUS.STORE_FULL sets at every edge with no unclaimed place
            if credit == 0:
                self.full.append(edge)

            # Issue, then take the beat into P
            for kind, beat, bins in step_gear(gear):
                self.issue.setdefault(beat, []).append((edge, bins))
                if kind == "old":
                    completing.setdefault(edge + LANE_STAGES, []).append(beat)
            if accepted:
                if gear["held"] is not None:
                    raise AssertionError(f"beat {source} accepted at edge {edge} over an unused beat")
                gear["held"] = ("fresh", source)
                self.accept[source] = edge

            # Egress store, its head being the LLR port register
            if moved:
                self.transfer[store.pop(0)] = edge
            store.extend(completing.pop(edge, []))
            if store and store[0] not in self.driven:
                self.driven[store[0]] = edge
            self.most_stored = max(self.most_stored, len(store))
            if len(store) > self.places:
                raise AssertionError(f"store holds {len(store)} beats at edge {edge}")

            # Credit test leaves out a transfer at this edge
            credit_ok = credit - int(accepted) >= 1
            credit += int(moved) - int(accepted)
            ready = gear_ok(gear) and credit_ok
            self.ready.append(ready)

            # Source
            if accepted:
                pause = self.pauses.get(source, 0)
                source = (source[0], source[1] + 1) if source[1] + 1 < BEATS else (source[0] + 1, 0)
            valid = pause == 0
            pause = max(0, pause - 1)
            if len(self.transfer) == total:
                return self
        raise AssertionError(f"stream did not finish in {limit} edges")

    def latency(self, beat):
        return self.driven[beat] - self.accept[beat]

# Gearbox cases for the testbench

def gearbox_cases():
    """Pause cases as (pause beat, pause cycles, first beat of the window).

    Beats are numbered over two back-to-back slices (slice 0 from 0, slice 1
    from 2,048). A pause after beat 300 + j covers beat phase j, and the
    boundary cases pause after each of beats 2,044 to 2,047.
    """
    cases = [(-1, 0, BEATS - 8)]
    for phase in range(3):
        for cycles in (1, 2):
            cases.append((300 + phase, cycles, 296))
    for beat in range(BEATS - 4, BEATS):
        for cycles in (1, 2):
            cases.append((beat, cycles, BEATS - 8))
    return cases


GEARBOX_WINDOW = 16


def gearbox_case(pause_beat, cycles, first):
    pauses = {} if pause_beat < 0 else {divmod(pause_beat, BEATS): cycles}
    stream = Stream(2, pauses).run()
    beats = [divmod(first + index, BEATS) for index in range(GEARBOX_WINDOW)]
    origin = stream.accept[beats[0]]
    return ([stream.accept[beat] - origin for beat in beats],
            [stream.driven[beat] - origin for beat in beats])


def print_gearbox_table():
    cases = gearbox_cases()
    accepts, drivens = zip(*(gearbox_case(*case) for case in cases))

    def rows(name, values):
        print(f"  localparam int {name} [{len(cases)}][{GEARBOX_WINDOW}] = '{{")
        for index, row in enumerate(values):
            end = "," if index < len(values) - 1 else ""
            print("    '{" + ", ".join(str(value) for value in row) + "}" + end)
        print("  };")

    print(f"  localparam int GEAR_CASES = {len(cases)};")
    for column, name in enumerate(("GEAR_PAUSE_BEAT", "GEAR_PAUSE_CYCLES", "GEAR_FIRST")):
        print(f"  localparam int {name} [GEAR_CASES] = '{{"
              + ", ".join(str(case[column]) for case in cases) + "};")
    rows("GEAR_ACCEPT", accepts)
    rows("GEAR_DRIVEN", drivens)


# Self-test

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name} {detail}")


def self_test():
    rng = random.Random(7)
    checker = Checker()

    # Gray map
    checker.check("gray codes are distinct", len(set(GRAY)) == 8)
    checker.check("erased level reads 111", GRAY[0] == (1, 1, 1))
    adjacent = all(sum(a != b for a, b in zip(GRAY[level], GRAY[level + 1])) == 1
                   for level in range(7))
    checker.check("adjacent levels differ in one page", adjacent)
    checker.check("level decode inverts the map",
                  all(neighbor_level(*GRAY[level]) == level for level in range(8)))

    # Quantizer
    symmetric = all(quantize(-raw, shift) == -quantize(raw, shift)
                    for shift in range(SHIFTS) for raw in range(0, MAX_METRIC + 1, 7))
    checker.check("quantizer is symmetric about zero", symmetric)
    in_range = all(-7 <= quantize(raw, shift) <= 7
                   for shift in range(SHIFTS) for raw in (-MAX_METRIC, -1, 0, 1, MAX_METRIC))
    checker.check("quantizer stays within -7 to +7", in_range)
    checker.check("shift 6 rounds +-40 to +-1",
                  quantize(40, 6) == 1 and quantize(-40, 6) == -1)
    checker.check("halves round away from zero",
                  quantize(32, 6) == 1 and quantize(-32, 6) == -1 and quantize(31, 6) == 0)
    checker.check("shift 0 saturates at 7", quantize(8, 0) == 7 and quantize(-8, 0) == -7)
    checker.check("full scale saturates up to shift 12",
                  quantize(MAX_METRIC, 12) == 7 and quantize(MAX_METRIC, 13) == 4)

    # Metric and raw LLR range
    worst = 0
    for _ in range(200):
        params = ParamSet.random(rng)
        for x in (0, 17, 40, 63):
            for n in range(8):
                metric = metrics(x, n, params)
                worst = max(worst, max(metric))
                for page in range(3):
                    worst = max(worst, abs(raw_llr(metric, page)))
    checker.check("metrics and raw LLRs stay within 31,752", worst <= MAX_METRIC, str(worst))

    # Parameter words
    params = ParamSet.random(rng)
    words = params.words()
    again = ParamSet.from_words(words)
    checker.check("parameter words round-trip",
                  again.means == params.means and again.scales == params.scales)
    checker.check("word 12 bits 31:24 are zero", words[12] >> 24 == 0)

    # Known answer: means 8l in column 0, unit scales, bin 0, shift 5
    means = [[8 * level] + [0] * 7 for level in range(8)]
    known = ParamSet(means, [0] * 8)
    metric = metrics(0, 0, known)
    checker.check("known raw LLRs", [raw_llr(metric, p) for p in range(3)] == [-576, -256, -64])
    checker.check("known field", cell_field(0, 0, known, 5) == 0xE99, hex(cell_field(0, 0, known, 5)))

    # Slice model against the cell model
    params = ParamSet.random(rng)
    bins = [[rng.randrange(64) for _ in range(CELLS_PER_BEAT)] for _ in range(BEATS)]
    planes = [[rng.getrandbits(64) for _ in range(WORDS)] for _ in range(3)]
    beats = slice_llrs(bins, planes, True, params, 4)
    flat = slice_llrs(bins, planes, False, params, 4)
    cell = 64 * 37 + 21
    beat, position = divmod(cell, CELLS_PER_BEAT)
    n = neighbor_level(*((planes[p][37] >> 21) & 1 for p in range(3)))
    checker.check("slice beat holds its cells",
                  (beats[beat] >> (12 * position)) & 0xFFF == cell_field(bins[beat][position], n, params, 4))
    checker.check("flag clear uses the erased column",
                  (flat[beat] >> (12 * position)) & 0xFFF == cell_field(bins[beat][position], 0, params, 4))
    no_minus_eight = all(((b >> (4 * f)) & 0xF) != 8 for b in beats for f in range(24))
    checker.check("no LLR field is -8", no_minus_eight)

    # Shift of a slice
    window = load_window(100, 40, 300)
    checker.check("a load waits for its request and for beat 0 of the slice before",
                  window == (100, 300) and load_window(100, 250, 300) == (250, 300)
                  and load_window(100, None, 300) == (100, 300))
    checker.check("a locked set holds the window shut until the lock is cleared",
                  slice_shifts([(120, 160, 9)], load_window(100, 40, 300, (80, 200)), 5) == {9})
    checker.check("no write leaves the reset value", slice_shifts([], window) == {0})
    checker.check("a write acknowledged before the window gives the new value",
                  slice_shifts([(20, 60, 5), (70, 99, 9)], window) == {9})
    checker.check("a write requested after beat 0 does not reach the slice",
                  slice_shifts([(20, 60, 5), (301, 340, 9)], window) == {5})
    checker.check("a write in flight as the window opens gives either value",
                  slice_shifts([(20, 60, 5), (90, 130, 9)], window) == {5, 9})
    checker.check("each write inside the window adds its value",
                  slice_shifts([(120, 160, 9), (200, 240, 2)], window, 5) == {2, 5, 9})
    checker.check("a slice takes one allowed shift for every beat",
                  one_shift([9] * BEATS, {5, 9}) == 9 and one_shift([5] * BEATS, {9}) is None
                  and one_shift([5] * 2040 + [9] * 8, {5, 9}) is None)

    # Lane cycles
    checker.check("a slice takes 2,731 lane cycles", LANE_CYCLES == 2731, str(LANE_CYCLES))
    cells = [lane_cell(t, lane) for t in range(LANE_CYCLES) for lane in range(LANES)]
    checker.check("every cell enters one lane once, in order",
                  [c for c in cells if c is not None] == list(range(SLICE_CELLS)))
    checker.check("each lane keeps the parity of its number",
                  all(c % 2 == index % LANES % 2 for index, c in enumerate(cells) if c is not None))
    checker.check("lane i takes bins i, i+6, i+4, i+2 in phases 0 to 3",
                  all(phase_bins(p)[lane] == (lane + [0, 6, 4, 2][p]) % 8 for p in range(4) for lane in range(LANES)))
    table = {0: ([], [0, 1, 2, 3, 4, 5]), 1: ([0, 1], [2, 3, 4, 5]), 2: ([0, 1, 2, 3], [4, 5]),
             3: ([0, 1, 2, 3, 4, 5], [])}
    checker.check("old and new parts follow the phase table",
                  all(lane_parts(t) == table[t % 4] for t in range(LANE_CYCLES - 1)))
    last = LANE_CYCLES - 1
    checker.check("the last lane cycle is phase 2 with four cells of beat 2,047",
                  last % 4 == 2 and lane_parts(last) == ([0, 1, 2, 3], [])
                  and [lane_cell(last, lane) for lane in range(4)] == [16380, 16381, 16382, 16383])

    # Egress pack
    hold_ok, port_ok = True, True
    for p in range(4):
        old, new = lane_parts(p)
        for lane in new:
            position = phase_bins(p)[lane]
            hold_ok &= position == lane - 2 * p and lane in (position, position + 2, position + 4)
        for lane in old:
            position = phase_bins(p)[lane]
            port_ok &= position == 8 - 2 * p + lane and lane in (position - 2, position - 4, position - 6)
    checker.check("H position j takes lanes j, j+2 or j+4", hold_ok)
    checker.check("LLR position j takes H or lanes j-2, j-4, j-6", port_ok)

    # Plane window
    spans = all(len({c // 64 for c in (lane_cell(t, lane) for lane in range(LANES)) if c is not None}) <= 2
                for t in range(LANE_CYCLES))
    checker.check("a lane cycle spans at most two plane words", spans)
    crossings = {(64 * w - 1) % LANES for w in range(1, WORDS)}
    checker.check("word crossings fall after lanes 1, 3 and 5", crossings == {1, 3, 5}, str(crossings))

    # Unstalled streams
    stream = Stream(3).run()
    starts = [stream.accept[(s, 0)] for s in range(3)]
    checker.check("slices start 2,731 cycles apart", starts[1] - starts[0] == 2731 and starts[2] - starts[1] == 2731,
                  str(starts))
    pattern = all(stream.accept[(s, k)] - starts[s] == k + k // 3 for s in range(3) for k in range(BEATS))
    checker.check("beats arrive accept, accept, accept, idle", pattern)
    boundary = [stream.accept[(0, k)] - starts[0] for k in (2046, 2047)] + [starts[1] - starts[0]]
    checker.check("beats 2,046 and 2,047 are followed by an idle edge and beat 0", boundary == [2728, 2729, 2731],
                  str(boundary))
    window = stream.ready[starts[0] + 100:starts[0] + 2100]
    checker.check("sense_ready is high on three cycles in four", sum(window) * 4 == len(window) * 3,
                  f"{sum(window)} of {len(window)}")
    checker.check("latency is 8 edges unstalled", {stream.latency(b) for b in stream.accept} == {LATENCY})
    entry = all(min(e for e, _ in stream.issue[b]) - stream.accept[b] >= 1
                and max(e for e, _ in stream.issue[b]) - stream.accept[b] == 2 for b in stream.accept)
    checker.check("every bin enters the lanes one or two edges after its beat", entry)
    bins = all(sorted(x for _, part in stream.issue[b] for x in part) == list(range(8)) for b in stream.accept)
    checker.check("every bin of every beat issues once", bins)

    # Pauses in every beat phase
    for phase in range(3):
        for cycles in (1, 2):
            pauses = {(s, k): cycles for s in range(2) for k in range(phase, BEATS, 9)}
            stream = Stream(2, pauses).run()
            worst = max(stream.latency(b) for b in stream.accept)
            checker.check(f"pauses of {cycles} after beats of phase {phase} keep the latency at 8",
                          worst == LATENCY, f"worst {worst}")
    pauses = {(s, k): rng.choice([0, 0, 1, 2, 3, 5]) for s in range(2) for k in range(BEATS)}
    stream = Stream(2, pauses).run()
    checker.check("random pauses keep the latency at 8", {stream.latency(b) for b in stream.accept} == {LATENCY})

    # Credit and the store
    stalls = {edge for start in range(50, 12000, 397) for edge in range(start, start + rng.randrange(1, 40))}
    stream = Stream(2, pauses, lambda edge: edge not in stalls and rng.random() < 0.8).run()
    order = sorted(stream.transfer, key=stream.transfer.get)
    checker.check("every beat leaves once and in order under llr_ready stalls", order == sorted(stream.accept))
    checker.check("a long stall fills the store to 9 beats", stream.most_stored == STORE_PLACES,
                  str(stream.most_stored))

    # STORE_FULL against the beats claimed at the ports
    claims = 0
    claimed = set()
    accepts = sorted(stream.accept.values())
    transfers = sorted(stream.transfer.values())
    for edge in range(1, max(transfers) + 1):
        while accepts and accepts[0] < edge:
            claims += 1
            accepts.pop(0)
        while transfers and transfers[0] < edge:
            claims -= 1
            transfers.pop(0)
        if claims == STORE_PLACES:
            claimed.add(edge)
    checker.check("STORE_FULL sets exactly at the edges with nine beats accepted and not sent",
                  stream.full and set(stream.full) == claimed, f"{len(stream.full)} full edges, {len(claimed)} claimed")

    # STORE_FULL without a waiting sense beat
    stream = Stream(3).run()
    checker.check("STORE_FULL stays 0 on the sustained workload", not stream.full, str(stream.full[:4]))
    burst_end = (0, 300)
    free = Stream(1, {burst_end: 20}).run()
    last = free.accept[burst_end]
    stream = Stream(1, {burst_end: 20}, lambda edge: not last - 2 <= edge < last + 10).run()
    unmoved = all(stream.accept[b] == free.accept[b] for b in free.accept if b <= burst_end)
    checker.check("llr_ready low from two edges before a burst's last beat fills the store behind that beat",
                  unmoved and stream.full[:1] == [last + 1], f"full from {stream.full[:1]}, last beat at {last}")

    stream = Stream(2, places=STORE_PLACES - 1).run()
    span = stream.accept[(1, 0)] - stream.accept[(0, 0)]
    checker.check("a store of 8 places loses throughput", span > 2731, str(span))
    for case in gearbox_cases():
        accepts, drivens = gearbox_case(*case)
        if any(d - a != LATENCY for a, d in zip(accepts, drivens)):
            checker.check(f"gearbox case {case} keeps the latency at 8", False)
            break
    else:
        checker.check("every gearbox table case keeps the latency at 8", True)

    # Quantizer edge table
    possible = raw_values()
    checker.check("+-16,383 is no possible raw LLR", 16383 not in possible and -16383 not in possible)
    cases = quantizer_table()
    for shift in range(SHIFTS):
        required, _ = quantizer_targets(shift, possible)
        reached = set()
        for case_shift, params, bins, pages, raws, fields in cases:
            if case_shift != shift:
                continue
            for n in range(8):
                metric = metrics(bins[n], n, params)
                if raw_llr(metric, pages[n]) == raws[n] and cell_field(bins[n], n, params, shift) == fields[n]:
                    reached.add(raws[n])
        missing = [value for value in required if value not in reached]
        checker.check(f"shift {shift} reaches {required}", not missing, f"missing {missing}")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Raker-ICE reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit")
    parser.add_argument("--quantizer-table", action="store_true",
                        help="print the quantizer edge cases as SystemVerilog constants")
    parser.add_argument("--gearbox-table", action="store_true",
                        help="print the gearbox pause cases as SystemVerilog constants")
    parser.add_argument("--fault", choices=["old-waits", "store-8"], action="append", default=[],
                        help="run with a known gearbox fault, to see the self-test fail")
    args = parser.parse_args()
    FAULTS.update(args.fault)
    if args.quantizer_table:
        print_quantizer_table()
        return 0
    if args.gearbox_table:
        print_gearbox_table()
        return 0
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
