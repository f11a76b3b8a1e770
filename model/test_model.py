import argparse
import random
import sys
import time
from fractions import Fraction
from functools import lru_cache

import ctc_model as model

NAN = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"

ONE = 0x3C00
FP16_MAX = 0x7BFF
FP16_MIN_SUBNORMAL = 0x0001
FP16_MAX_SUBNORMAL = 0x03FF
FP16_POS_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_NAN = 0x7E00
FP16_NEG_ZERO = 0x8000


# EXACT VALUES

def power_of_two(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def floor_log2(value):
    numerator = abs(value.numerator)
    denominator = value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if numerator << max(-exponent, 0) < denominator << max(exponent, 0):
        exponent -= 1
    return exponent


def round_nearest_even(value, bits):
    if value == 0:
        return Fraction(0)
    shift = bits - 1 - floor_log2(value)
    numerator = abs(value.numerator) << max(shift, 0)
    denominator = value.denominator << max(-shift, 0)
    whole, rest = divmod(numerator, denominator)
    if 2 * rest > denominator or (2 * rest == denominator and whole % 2):
        whole += 1
    rounded = whole * power_of_two(-shift)
    return rounded if value > 0 else -rounded


@lru_cache(maxsize=None)
def fp16_value(bits):
    sign = -1 if bits >> 15 else 1
    field = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if field == 31:
        if fraction:
            return NAN
        return NEG_INF if sign < 0 else POS_INF
    if field == 0:
        return sign * Fraction(fraction, 1 << 24)
    return sign * Fraction(1024 + fraction, 1 << 10) * power_of_two(field - 15)


def fp16_exponent(value):
    return max(floor_log2(value), -14)


def e6m11_value(bits):
    sign = -1 if bits >> 17 else 1
    field = (bits >> 11) & 0x3F
    fraction = bits & 0x7FF
    if field == 63:
        if fraction:
            return NAN
        return NEG_INF if sign < 0 else POS_INF
    if field == 0:
        return Fraction(0)
    return sign * Fraction(2048 + fraction, 1 << 11) * power_of_two(field - 31)


def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 255:
        if fraction:
            return NAN
        return NEG_INF if sign < 0 else POS_INF
    if field == 0:
        return sign * Fraction(fraction) * power_of_two(-149)
    return sign * Fraction((1 << 23) + fraction) * power_of_two(field - 150)


def special(value):
    return isinstance(value, str)


def negate(value):
    if value == NAN:
        return NAN
    if special(value):
        return NEG_INF if value == POS_INF else POS_INF
    return -value


def is_negative(value):
    return value == NEG_INF if special(value) else value < 0


@lru_cache(maxsize=None)
def reference_presum(x, y):
    if special(x) or special(y):
        if NAN in (x, y) or (special(x) and special(y) and x != y):
            return NAN
        return x if special(x) else y
    return round_nearest_even(x + y, 12)


@lru_cache(maxsize=None)
def reference_product(x, y):
    if special(x) or special(y):
        if NAN in (x, y) or (not special(x) and x == 0) or (not special(y) and y == 0):
            return NAN, None
        return (NEG_INF if is_negative(x) != is_negative(y) else POS_INF), None
    if x == 0 or y == 0:
        return Fraction(0), None
    return x * y, fp16_exponent(x) + floor_log2(y)


# REFERENCE REDUCTION

def unpack_elements(word):
    return [((word >> (32 * lane)) & 0xFFFF, (word >> (32 * lane + 16)) & 0xFFFF) for lane in range(4)]


class HalfReference:
    def __init__(self):
        self.exact = Fraction(0)
        self.loss_down = Fraction(0)
        self.loss_up = Fraction(0)
        self.flags = set()

    def add(self, value, unit):
        if special(value):
            self.flags.add(value)
            return
        if value == 0:
            return
        self.exact += value
        loss = 0 if (value / unit).denominator == 1 else unit
        if value > 0:
            self.loss_down += loss
        else:
            self.loss_up += loss

    def expected(self):
        """FP32 pattern of a special result, or the closed interval of a finite one."""
        if NAN in self.flags or (POS_INF in self.flags and NEG_INF in self.flags):
            return model.FP32_NAN, None
        if POS_INF in self.flags:
            return model.FP32_POS_INF, None
        if NEG_INF in self.flags:
            return model.FP32_NEG_INF, None
        low = round_nearest_even(self.exact - self.loss_down, 24)
        high = round_nearest_even(self.exact + self.loss_up, 24)
        return low, high


def reference_reduction(a_elements, b_elements):
    halves = (HalfReference(), HalfReference())
    maximum = None

    for cycle in range(0, len(a_elements), 4):
        lanes = []
        for (a_bits, b_bits), (c_bits, d_bits) in zip(a_elements[cycle:cycle + 4], b_elements[cycle:cycle + 4]):
            a, b = fp16_value(a_bits), fp16_value(b_bits)
            c, d = fp16_value(c_bits), fp16_value(d_bits)
            k1 = reference_product(c, reference_presum(a, b))
            k2 = reference_product(a, reference_presum(d, negate(c)))
            k3 = reference_product(b, reference_presum(c, d))
            lanes.append((k1, k2, k3))

        exponents = [exponent for lane in lanes for _, exponent in lane if exponent is not None]
        peak = max(exponents) if exponents else None
        previous = maximum
        if cycle == 0 or maximum is None:
            maximum = peak
        elif peak is not None:
            maximum = max(maximum, peak)
        unit = Fraction(0) if maximum is None else power_of_two(maximum - 28)

        for half in halves:
            if previous is not None and maximum > previous:
                half.loss_down += unit
        for (k1, _), (k2, _), (k3, _) in lanes:
            halves[0].add(k1, unit)
            halves[0].add(negate(k3), unit)
            halves[1].add(k1, unit)
            halves[1].add(k2, unit)
    return halves


# CHECKING

class Tally:
    def __init__(self, verbose_limit):
        self.passed = 0
        self.failed = 0
        self.verbose_limit = verbose_limit

    def check(self, condition, message):
        if condition:
            self.passed += 1
            return
        self.failed += 1
        if self.failed <= self.verbose_limit:
            print(f"FAIL {message}")


def check_presum(tally, rule, x_bits, y_bits):
    result = model._presum(x_bits, y_bits, rule)
    expected = reference_presum(fp16_value(x_bits), fp16_value(y_bits))
    label = f"presum {x_bits:04x} + {y_bits:04x} = {result:05x}"
    if expected == NAN:
        tally.check(result == model.E6M11_NAN, f"{label}, expected canonical NaN")
    elif special(expected):
        tally.check(e6m11_value(result) == expected and result & 0x7FF == 0, f"{label}, expected {expected}")
    elif expected == 0:
        tally.check(result == 0, f"{label}, expected +0")
    else:
        field = (result >> 11) & 0x3F
        tally.check(e6m11_value(result) == expected and 7 <= field <= 48, f"{label}, expected {expected}")


def check_feed(tally, rule, b_word):
    fed = model._feed(b_word, rule)
    for lane, (c_bits, d_bits) in enumerate(unpack_elements(b_word)):
        lane_bits = fed >> (52 * lane)
        c, d = fp16_value(c_bits), fp16_value(d_bits)
        expected = (reference_presum(d, negate(c)), reference_presum(c, d))
        got = (e6m11_value((lane_bits >> 16) & 0x3FFFF), e6m11_value((lane_bits >> 34) & 0x3FFFF))
        tally.check(lane_bits & 0xFFFF == c_bits and got == expected,
                    f"feed {b_word:032x} lane {lane}: {got}, expected c {c_bits:04x} and {expected}")


def check_result(tally, label, result, a_elements, b_elements):
    halves = reference_reduction(a_elements, b_elements)
    for index, (half, name) in enumerate(zip(halves, ("real", "imaginary"))):
        bits = (result >> (32 * index)) & 0xFFFFFFFF
        expected, high = half.expected()
        message = f"{label} {name} {bits:08x}"
        if high is None:
            tally.check(bits == expected, f"{message}, expected {expected:08x}")
            continue
        value = fp32_value(bits)
        inside = not special(value) and expected <= value <= high
        tally.check(inside and bits != 0x80000000,
                    f"{message}, expected within [{float(expected)!r}, {float(high)!r}], exact {float(half.exact)!r}")


def check_reduce(tally, rule, label, a_words, b_words):
    result = model._reduce(a_words, b_words, rule)
    a_elements = [element for word in a_words for element in unpack_elements(word)]
    b_elements = [element for word in b_words for element in unpack_elements(word)]
    check_result(tally, label, result, a_elements, b_elements)
    return result


# INPUT VALUES

def moderate_fp16(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(11, 19) << 10) | rng.getrandbits(10)


def wide_fp16(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(0, 30) << 10) | rng.getrandbits(10)


def tiny_fp16(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(1, 8) << 10) | rng.getrandbits(10)


def any_fp16(rng):
    draw = rng.random()
    if draw < 0.02:
        return rng.choice((FP16_POS_INF, FP16_NEG_INF, FP16_NAN, 0xFE01, 0x0000, FP16_NEG_ZERO))
    if draw < 0.1:
        return (rng.getrandbits(1) << 15) | rng.getrandbits(10)
    return wide_fp16(rng)


def random_word(rng, draw):
    return model.pack_word([(draw(rng), draw(rng)) for _ in range(4)])


def cancelling_words(rng, words):
    """A and B words whose lane pairs cancel except for a small remainder."""
    a_words = []
    b_words = []
    for _ in range(words):
        a_pair = (moderate_fp16(rng), moderate_fp16(rng))
        b_pair = (moderate_fp16(rng), moderate_fp16(rng))
        tiny = (tiny_fp16(rng), tiny_fp16(rng))
        a_words.append(model.pack_word([a_pair, a_pair, tiny, (moderate_fp16(rng), 0)]))
        b_words.append(model.pack_word([b_pair, (b_pair[0] ^ 0x8000, b_pair[1] ^ 0x8000),
                                        (moderate_fp16(rng), moderate_fp16(rng)), (0, 0)]))
    return a_words, b_words


# DIRECTED CASES

def word(*elements):
    return model.pack_word(list(elements) + [(0, 0)] * (4 - len(elements)))


def directed_reductions():
    half = 0x3800
    two_to_minus_12 = 0x0C00
    three_to_minus_12 = 0x1200
    two_to_minus_20 = 0x0010
    cases = {
        "one": ([word((ONE, 0))], [word((ONE, 0))], 0x00000000_3F800000),
        "tie_to_even_down": ([word((ONE, 0), (two_to_minus_12, 0))], [word((ONE, 0), (two_to_minus_12, 0))], 0x00000000_3F800000),
        "tie_to_even_up": ([word((ONE, 0), (two_to_minus_12, 0))], [word((ONE, 0), (three_to_minus_12, 0))], 0x00000000_3F800002),
        "cancel_with_negative_remainder": (
            [word((ONE, 0), (ONE, 0)), word((two_to_minus_20, 0))],
            [word((ONE, 0), (ONE | 0x8000, 0)), word((two_to_minus_12 | 0x8000, 0))],
            0x00000000_00000000),
        "exact_cancellation": ([word((ONE, half), (ONE, half))], [word((half, ONE), (half | 0x8000, ONE | 0x8000))], 0),
        "nan_operand": ([word((FP16_NAN, 0))], [word((ONE, ONE))], 0x7FC00000_7FC00000),
        "infinity_times_zero": ([word((FP16_POS_INF, 0))], [word((0, 0))], 0x7FC00000_7FC00000),
        "opposite_infinities_in_a_plus_b": ([word((FP16_POS_INF, FP16_NEG_INF))], [word((ONE, 0))], 0x7FC00000_7FC00000),
        "opposite_infinities_in_c_plus_d": ([word((0, ONE))], [word((FP16_POS_INF, FP16_NEG_INF))], 0x7FC00000_7FC00000),
        "positive_infinity": ([word((FP16_POS_INF, 0))], [word((ONE, 0))], 0x7FC00000_7F800000),
        "infinities_of_both_signs": ([word((FP16_POS_INF, 0), (FP16_NEG_INF, 0))], [word((ONE, ONE), (ONE, ONE))], 0x7FC00000_7FC00000),
        "negative_zero_rows": ([word((FP16_NEG_ZERO, FP16_NEG_ZERO))], [word((FP16_NEG_ZERO, FP16_NEG_ZERO))], 0),
        "largest_products": ([word((FP16_MAX, FP16_MAX))], [word((FP16_MAX, 0))], None),
        "smallest_products": ([word((FP16_MIN_SUBNORMAL, 0))], [word((FP16_MIN_SUBNORMAL, 0))], None),
        "subnormal_mix": ([word((FP16_MAX_SUBNORMAL, FP16_MIN_SUBNORMAL), (0x0155, 0x82AA))],
                          [word((0x0201, FP16_MAX_SUBNORMAL | 0x8000), (0x3555, 0x0003))], None),
    }
    return cases


# TEST RUN

def run(rule, seed, verbose_limit):
    rng = random.Random(seed)
    tally = Tally(verbose_limit)

    # pre-sums
    special_bits = [0x0000, FP16_NEG_ZERO, FP16_MIN_SUBNORMAL, FP16_MAX_SUBNORMAL, 0x0400, ONE, FP16_MAX,
                    FP16_POS_INF, FP16_NEG_INF, FP16_NAN, 0x7C01, 0xFFFF]
    special_bits += [bits ^ 0x8000 for bits in special_bits]
    for x in special_bits:
        for y in special_bits:
            check_presum(tally, rule, x, y)
    for _ in range(20000):
        check_presum(tally, rule, any_fp16(rng), any_fp16(rng))
    for _ in range(5000):
        x = moderate_fp16(rng)
        check_presum(tally, rule, x, (x ^ 0x8000) + rng.randint(-3, 3) & 0xFFFF)

    # feeder lanes
    for _ in range(500):
        check_feed(tally, rule, random_word(rng, any_fp16))

    # directed reductions
    for label, (a_words, b_words, known) in directed_reductions().items():
        result = check_reduce(tally, rule, label, a_words, b_words)
        if known is not None:
            tally.check(result == known, f"{label} gives {result:016x}, known answer {known:016x}")
    for exponent in range(1, 31):
        x = exponent << 10 | 0x155
        a_words = [word((x, x ^ 0x8000), (x, 0))]
        b_words = [word((x, FP16_MAX_SUBNORMAL), (FP16_MIN_SUBNORMAL, x))]
        check_reduce(tally, rule, f"exponent sweep {exponent}", a_words, b_words)

    # random reductions
    families = [("moderate", moderate_fp16), ("wide", wide_fp16), ("any", any_fp16)]
    for index in range(600):
        name, draw = families[index % 3]
        words = rng.choice((1, 1, 2, 3, 4, 8, 16, 25))
        a_words = [random_word(rng, draw) for _ in range(words)]
        b_words = [random_word(rng, draw) for _ in range(words)]
        check_reduce(tally, rule, f"random {name} {index}", a_words, b_words)
    for index in range(6):
        a_words = [random_word(rng, moderate_fp16) for _ in range(64)]
        b_words = [random_word(rng, moderate_fp16) for _ in range(64)]
        check_reduce(tally, rule, f"random K=256 {index}", a_words, b_words)
    for index in range(400):
        a_words, b_words = cancelling_words(rng, rng.choice((1, 2, 5)))
        check_reduce(tally, rule, f"cancelling {index}", a_words, b_words)

    # job layout against matrices
    K, R, C, N = 12, 2, 2, 5
    a_matrix = [[(moderate_fp16(rng), wide_fp16(rng)) for _ in range(K)] for _ in range(8 * R)]
    b_matrix = [[(moderate_fp16(rng), moderate_fp16(rng)) for _ in range(N)] for _ in range(K)]
    fills = model.build_fills(b_matrix, C)
    results = model._job(model.build_a_buffers(a_matrix, R), fills, K, R, C, N, rule)
    for fill, fill_words in enumerate(fills):
        beats = model.fill_beats(fill_words, pad_word=0x5A)
        halves = [half for beat in beats for half in (beat & ((1 << 128) - 1), beat >> 128)]
        expected = fill_words + [0x5A] * (len(fill_words) % 2)
        tally.check(halves == expected, f"beats of fill {fill} do not carry its words in order")
    tally.check(len(results) == 8 * R * N, f"job gives {len(results)} results")
    for index, result in enumerate(results):
        column, row = divmod(index, 8 * R)
        b_column = [b_matrix[k][column] for k in range(K)]
        check_result(tally, f"job column {column} row {row}", result, a_matrix[row], b_column)

    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=model.RULES, default=model.CONTRACT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=10, help="failures printed in full")
    arguments = parser.parse_args()

    start = time.monotonic()
    tally = run(arguments.rule, arguments.seed, arguments.show)
    elapsed = time.monotonic() - start
    print(f"rule {arguments.rule}, {elapsed:.1f} s")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
