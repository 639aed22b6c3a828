#!/usr/bin/env python3
# Raker-ICE reference model

import argparse
import math
import random
import sys

BEATS = 2048
LANES = 8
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
        for lane in range(LANES):
            n = 0
            if flag:
                bit = 8 * (beat % 8) + lane
                n = neighbor_level(*((planes[page][word] >> bit) & 1 for page in range(3)))
            value |= cell_field(bins[beat][lane], n, params, shift) << (12 * lane)
        beats.append(value)
    return beats


def sense_word(bins):
    return sum(x << (6 * lane) for lane, x in enumerate(bins))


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
    bins = [[rng.randrange(64) for _ in range(LANES)] for _ in range(BEATS)]
    planes = [[rng.getrandbits(64) for _ in range(WORDS)] for _ in range(3)]
    beats = slice_llrs(bins, planes, True, params, 4)
    flat = slice_llrs(bins, planes, False, params, 4)
    cell = 64 * 37 + 21
    beat, lane = divmod(cell, LANES)
    n = neighbor_level(*((planes[p][37] >> 21) & 1 for p in range(3)))
    checker.check("slice beat holds its cells",
                  (beats[beat] >> (12 * lane)) & 0xFFF == cell_field(bins[beat][lane], n, params, 4))
    checker.check("flag clear uses the erased column",
                  (flat[beat] >> (12 * lane)) & 0xFFF == cell_field(bins[beat][lane], 0, params, 4))
    no_minus_eight = all(((b >> (4 * f)) & 0xF) != 8 for b in beats for f in range(24))
    checker.check("no LLR field is -8", no_minus_eight)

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
    args = parser.parse_args()
    if args.quantizer_table:
        print_quantizer_table()
        return 0
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
