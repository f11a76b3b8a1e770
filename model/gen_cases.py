import argparse
import random
import sys
from functools import partial
from pathlib import Path

import ctc_model as model

LANES = model.LANES

ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
ONE = 0x3C00
TWO_TO_MINUS_12 = 0x0C00
THREE_TO_MINUS_12 = 0x1200
TWO_TO_MINUS_20 = 0x0010
LARGEST = 0x7BFF
SMALLEST = 0x0001
POSITIVE_INFINITY = 0x7C00
NEGATIVE_INFINITY = 0xFC00
QUIET_NAN = 0x7E00
SIGNALLING_NAN = 0x7C01

# Odd fills put this NaN word in the unread upper half of their last beat, so a read past the fill shows in the results.
PAD_WORD = 0x7E017E01_7E017E01_7E017E01_7E017E01


# VALUE DISTRIBUTIONS

def moderate(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(11, 19) << 10) | rng.getrandbits(10)


def wide(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(0, 30) << 10) | rng.getrandbits(10)


def sparse(rng):
    if rng.random() < 0.3:
        return rng.choice((ZERO, NEGATIVE_ZERO))
    return moderate(rng)


def subnormal(rng):
    return (rng.getrandbits(1) << 15) | rng.randint(1, 0x3FF)


def mixed_style(rng):
    return rng.choices((moderate, wide, sparse), weights=(70, 15, 15))[0]


def random_vector(rng, length, draw):
    return [(draw(rng), draw(rng)) for _ in range(length)]


def random_matrices(rng, K, R, N, style):
    a_rows = [random_vector(rng, K, style(rng)) for _ in range(8 * R)]
    b_columns = [random_vector(rng, K, style(rng)) for _ in range(N)]
    return a_rows, b_columns


# SPECIAL VALUES

def negated(pair):
    return pair[0] ^ 0x8000, pair[1] ^ 0x8000


def with_elements(vector, changes):
    vector = list(vector)
    for index, pair in changes.items():
        vector[index] = pair
    return vector


def special_matrices(rng, K, R, N):
    zeros = [(ZERO, ZERO)] * K
    signed_zeros = [(rng.choice((ZERO, NEGATIVE_ZERO)), rng.choice((ZERO, NEGATIVE_ZERO))) for _ in range(K)]
    tie = with_elements(zeros, {0: (ONE, ZERO), 1: (TWO_TO_MINUS_12, ZERO)})
    repeated = random_vector(rng, K // 2, moderate)
    weights = random_vector(rng, K // 2, moderate)

    def with_moderate(changes):
        return with_elements(random_vector(rng, K, moderate), changes)

    # rows
    largest_row = []
    for _ in range(K):
        sign = rng.getrandbits(1) << 15
        largest_row.append((LARGEST | sign, (LARGEST - rng.getrandbits(4)) | sign))
    a_rows = [
        signed_zeros,  # zero row
        tie,  # ties with columns 1 and 2
        with_moderate({5: (QUIET_NAN, moderate(rng))}),
        with_moderate({2: (POSITIVE_INFINITY, moderate(rng))}),
        with_moderate({9: (moderate(rng), NEGATIVE_INFINITY)}),
        with_moderate({0: (POSITIVE_INFINITY, NEGATIVE_INFINITY)}),  # a+b of opposite infinities
        with_elements(zeros, {3: (POSITIVE_INFINITY, ZERO)}),  # Inf x 0 against zero columns
        random_vector(rng, K, subnormal),
        largest_row,
        [(rng.choice((SMALLEST, SMALLEST | 0x8000, 0x0002, 0x8003)), ZERO) for _ in range(K)],
        [repeated[k // 2] for k in range(K)],  # cancels exactly with column 5
        with_elements(zeros, {0: (ONE, ZERO), 1: (ONE, ZERO), 4: (TWO_TO_MINUS_20, ZERO)}),  # remainder below one unit with column 6
        random_vector(rng, K, wide),
        random_vector(rng, K, sparse),
        random_vector(rng, K, moderate),
        with_elements(random_vector(rng, K, subnormal), {7: (LARGEST, LARGEST | 0x8000)}),
    ]
    assert len(a_rows) == 8 * R

    # columns
    b_columns = [
        signed_zeros[::-1],  # zero column
        tie,
        with_elements(zeros, {0: (ONE, ZERO), 1: (THREE_TO_MINUS_12, ZERO)}),
        with_moderate({6: (POSITIVE_INFINITY, NEGATIVE_INFINITY)}),  # c+d of opposite infinities
        with_moderate({10: (moderate(rng), SIGNALLING_NAN)}),
        [weights[k // 2] if k % 2 == 0 else negated(weights[k // 2]) for k in range(K)],
        with_elements(zeros, {0: (ONE, ZERO), 1: (ONE | 0x8000, ZERO), 4: (TWO_TO_MINUS_12 | 0x8000, ZERO)}),
        with_moderate({14: (NEGATIVE_INFINITY, moderate(rng))}),
        [(rng.choice((SMALLEST, SMALLEST | 0x8000, subnormal(rng))), rng.choice((ZERO, SMALLEST))) for _ in range(K)],
        [(rng.choice((LARGEST, LARGEST | 0x8000, wide(rng))), rng.choice((LARGEST, LARGEST | 0x8000, wide(rng)))) for _ in range(K)],
        with_moderate({12: (POSITIVE_INFINITY, POSITIVE_INFINITY)}),  # d-c of opposite infinities
    ]
    assert len(b_columns) == N
    return a_rows, b_columns


# SPECIALS IN EVERY LANE
# One special operand pair sits in one lane, the other lanes are zero, and it meets finite pairs of every sign
# relation in all lanes, so that each special product alone decides a half in some result. Every pair goes to
# every lane, and every tile gets all four lanes.

def positive(rng, exponent):
    return ((exponent + 15) << 10) | rng.getrandbits(10)


def special_pairs(rng):
    return [
        (POSITIVE_INFINITY, moderate(rng)),
        (NEGATIVE_INFINITY, moderate(rng)),
        (moderate(rng), POSITIVE_INFINITY),
        (moderate(rng), NEGATIVE_INFINITY),
        (QUIET_NAN, moderate(rng)),
        (moderate(rng), SIGNALLING_NAN),
        (POSITIVE_INFINITY, NEGATIVE_INFINITY),
        (NEGATIVE_INFINITY, NEGATIVE_INFINITY),
        (POSITIVE_INFINITY, ZERO),
        (NEGATIVE_ZERO, NEGATIVE_INFINITY),
    ]


# Finite pairs for every sign of c, d - c and c + d, and with c, d - c or c + d zero
def finite_columns(rng):
    exponent = rng.randint(-3, 3)
    equal = moderate(rng)
    return [
        (positive(rng, exponent), positive(rng, exponent - 1)),
        (positive(rng, exponent), positive(rng, exponent + 1)),
        (positive(rng, exponent) | 0x8000, positive(rng, exponent - 1)),
        (positive(rng, exponent), positive(rng, exponent + 1) | 0x8000),
        (positive(rng, exponent) | 0x8000, positive(rng, exponent + 1) | 0x8000),
        (ZERO, moderate(rng)),
        (equal, equal),
        (equal, equal ^ 0x8000),
    ]


# Finite pairs for every sign of a, b and a + b, and with a, b or a + b zero
def finite_rows(rng):
    exponent = rng.randint(-3, 3)
    equal = moderate(rng)
    return [
        (positive(rng, exponent), positive(rng, exponent - 1)),
        (positive(rng, exponent) | 0x8000, positive(rng, exponent - 1)),
        (positive(rng, exponent), positive(rng, exponent - 1) | 0x8000),
        (positive(rng, exponent - 1), positive(rng, exponent) | 0x8000),
        (positive(rng, exponent) | 0x8000, positive(rng, exponent + 1) | 0x8000),
        (ZERO, moderate(rng)),
        (moderate(rng), ZERO),
        (equal, equal ^ 0x8000),
    ]


def in_lane(lane, pair):
    return [pair if position == lane else (ZERO, ZERO) for position in range(LANES)]


def in_every_lane(rng, pairs, index):
    return [pairs(rng)[index] for _ in range(LANES)]


def special_row_matrices(rng, K, R, N):
    specials = special_pairs(rng)
    a_rows = [in_lane((row + row // 8) % LANES, specials[row // LANES]) for row in range(8 * R)]
    b_columns = [in_every_lane(rng, finite_columns, index) for index in range(N)]
    assert K == LANES and len(a_rows) == 8 * R
    return a_rows, b_columns


def special_column_matrices(rng, K, R, N):
    specials = special_pairs(rng)[:N // LANES]
    a_rows = [in_every_lane(rng, finite_rows, index) for index in range(8 * R)]
    b_columns = [in_lane(lane, pair) for pair in specials for lane in range(LANES)]
    assert K == LANES and len(b_columns) == N
    return a_rows, b_columns


# PRE-SUM ROUNDING
# The partner of every pre-sum is 1, with c = 1 and d = 0 for a + b, and with a = 1 and b = 0 or a = 0 and b = 1 for
# d - c and c + d, so a result adds the four lanes' pre-sums. The pairs of one word share the larger exponent, so a
# pre-sum rounded the wrong way shows in the result.

def power_of_two(exponent, negative):
    pattern = (exponent + 15) << 10 if exponent >= -14 else 1 << (exponent + 24)
    return pattern | (negative << 15)


# Signed value of a finite FP16 pattern in units of 2^-24
def units(x):
    field = (x >> 10) & 0x1F
    magnitude = ((0x400 | (x & 0x3FF)) << (field - 1)) if field else x & 0x3FF
    return -magnitude if x >> 15 else magnitude


def ordered(smaller, larger, smaller_first):
    return (smaller, larger) if smaller_first else (larger, smaller)


def pair_of_powers(rng, larger_exponent, distance, smaller_first, opposite):
    sign = rng.getrandbits(1)
    smaller = power_of_two(larger_exponent - distance, sign)
    larger = power_of_two(larger_exponent, sign ^ opposite)
    return ordered(smaller, larger, smaller_first)


# A pair whose exact sum lies at a rounding tie (offset 0), or 2^trailing units of the smaller operand's last place
# above or below one (offset 1 or -1). The smaller significand's lowest one is at bit trailing, and the sum cut to
# twelve bits ends in an odd or even bit as asked. Returns None when no such pair turns up.
def pair_near_tie(rng, larger_exponent, distance, trailing, opposite, offset, odd, smaller_first):
    smaller_exponent = larger_exponent - distance
    unit = 1 << (smaller_exponent + 14 + trailing)
    for _ in range(4000):
        larger_fraction = rng.choice((rng.getrandbits(2), rng.getrandbits(10), 0x3FF ^ rng.getrandbits(2)))
        larger = ((larger_exponent + 15) << 10) | larger_fraction | (rng.getrandbits(1) << 15)
        fraction = (rng.getrandbits(10) | (1 << trailing)) & ~((1 << trailing) - 1) & 0x3FF
        smaller = ((smaller_exponent + 15) << 10) | fraction | ((larger >> 15 ^ opposite) << 15)
        total = abs(units(larger) + units(smaller))
        excess = total.bit_length() - 12
        if excess <= 0:
            continue
        target = (1 << (excess - 1)) + offset * unit
        remainder = total & ((1 << excess) - 1)
        if not 0 <= target < 1 << excess or (target - remainder) % unit:
            continue
        change = (target - remainder) // unit
        growing = (units(larger) + units(smaller) < 0) == bool(smaller >> 15)
        fraction += (change if growing else -change) << trailing
        significand = 0x400 | fraction
        if not 0 <= fraction <= 0x3FF or significand & -significand != 1 << trailing:
            continue
        smaller = (smaller & ~0x3FF) | fraction
        total = abs(units(larger) + units(smaller))
        if total.bit_length() - 12 != excess or total & ((1 << excess) - 1) != target:
            continue
        if (total >> excess) & 1 != odd:
            continue
        return ordered(smaller, larger, smaller_first)
    return None


# Groups of four pair makers, each group with the lowest larger exponent that keeps its smaller operands normal.
# Powers of two at every distance, then for every position of the smaller operand's lowest one, sums just beside a
# tie with that bit five binades below the larger operand's last place, and exact ties with it one or three binades
# below. Each form is (distance beyond the position, opposite signs, offset, odd).
TIE_FORMS = [(5, 0, 1, 0), (5, 1, -1, 1), (3, 1, 0, 1), (1, 0, 0, 0)]


def presum_groups():
    groups = []

    # powers of two
    for distance in range(26):
        groups.append((distance - 14, [partial(pair_of_powers, distance=distance, smaller_first=smaller_first,
                                               opposite=opposite)
                                       for smaller_first in (True, False) for opposite in (0, 1)]))

    # near ties
    for trailing in range(11):
        for smaller_first in (True, False):
            groups.append((trailing - 9, [partial(near_tie_or_powers, distance=trailing + distance, trailing=trailing,
                                                  opposite=opposite, offset=offset, odd=odd,
                                                  smaller_first=smaller_first)
                                          for distance, opposite, offset, odd in TIE_FORMS]))
    return groups


# Some forms cannot exist when the lowest one sits high in the significand, and a pair of powers takes their place.
def near_tie_or_powers(rng, larger_exponent, distance, trailing, opposite, offset, odd, smaller_first):
    pair = pair_near_tie(rng, larger_exponent, distance, trailing, opposite, offset, odd, smaller_first)
    if pair is None:
        pair = pair_of_powers(rng, larger_exponent, distance, smaller_first, opposite)
    return pair


def subnormal_word(rng, row):
    if row % 2:
        return [(subnormal(rng), subnormal(rng)) for _ in range(LANES)]
    return [ordered(subnormal(rng), power_of_two(-14, rng.getrandbits(1)) | rng.getrandbits(10), rng.getrandbits(1))
            for _ in range(LANES)]


# Every row turns a group through the lanes, so each pair maker meets each lane.
def presum_row_matrices(rng, K, R, N):
    a_rows = []
    for lowest, makers in presum_groups():
        for turn in range(LANES):
            exponent = rng.randint(max(lowest, -14), 15)
            a_rows.append([makers[(lane + turn) % LANES](rng, exponent) for lane in range(LANES)])
    while len(a_rows) < 8 * R:
        a_rows.append(subnormal_word(rng, len(a_rows)))
    b_columns = [[(ONE, ZERO)] * LANES]
    assert K == LANES and len(a_rows) == 8 * R and N == 1
    return a_rows, b_columns


def presum_column_matrices(rng, K, R, N):
    a_rows = [[(ONE, ZERO) if tile < LANES else (ZERO, ONE)] * LANES for tile in range(8)]
    b_columns = []
    for turn, (lowest, makers) in enumerate(presum_groups()):
        exponent = rng.randint(max(lowest, -14), 15)
        b_columns.append([makers[(lane + turn) % LANES](rng, exponent) for lane in range(LANES)])
    while len(b_columns) < N:
        b_columns.append(subnormal_word(rng, len(b_columns)))
    assert K == LANES and R == 1 and len(b_columns) == N
    return a_rows, b_columns


# ACCUMULATOR RANGE
# The pre-sums of a row and of a column stay in one binade each, so every cycle has the same product exponents,
# and the products add with one sign in each half. The accumulators reach 2^36 to 2^39 units, and the sparser rows
# give the smaller sums.
def large_sum_matrices(rng, K, R, N):
    def high(low):
        return rng.randint(low, 0x3FF)

    a_rows = []
    for row in range(8 * R):
        flip = row & 1
        a_exponent, b_exponent = (5, 7) if row & 2 else (7, 5)
        spacing = (1, 1, 1, 1, 2, 2, 3, 4)[row % 8]
        a_rows.append([(((flip ^ 1) << 15) | ((a_exponent + 15) << 10) | high(0x300),
                        (flip << 15) | ((b_exponent + 15) << 10) | high(0x3F8)) if k % spacing == 0 else (ZERO, ZERO)
                       for k in range(K)])
    b_columns = []
    for column in range(N):
        c_sign = (0, 1, 1, 0)[column % 4]
        d_sign = (1, 0, 1, 0)[column % 4]
        b_columns.append([((c_sign << 15) | (21 << 10) | high(0x3FC),
                           (d_sign << 15) | (22 << 10) | rng.randint(0x3F8, 0x3FB)) for _ in range(K)])
    return a_rows, b_columns


# Lanes 0 and 1 cancel exactly and set the exponent. Lane 2 adds one product to the imaginary half and lane 3 one
# to the real half, 2j and 2j + 1 binades below it in column j, so the accumulators' leading ones fall on the bits
# from 29 down.
def remainder_matrices(rng, K, R, N):
    a_rows = []
    for _ in range(8 * R):
        value = positive(rng, 0)
        a_rows.append([(value, ZERO), (value | 0x8000, ZERO),
                       (positive(rng, 0) | (rng.getrandbits(1) << 15), ZERO),
                       (ZERO, positive(rng, 0) | (rng.getrandbits(1) << 15))])
    b_columns = []
    for column in range(N):
        largest = positive(rng, 15)
        b_columns.append([(largest, largest), (largest, largest),
                          (ZERO, power_of_two(15 - 2 * column, rng.getrandbits(1)) | rng.getrandbits(8)),
                          (ZERO, power_of_two(14 - 2 * column, rng.getrandbits(1)) | rng.getrandbits(8))])
    assert K == LANES
    return a_rows, b_columns


# CASE LIST

def random_data(style):
    return partial(random_matrices, style=style)


CASES = [
    ("workload", 256, 4, 4, 12, random_data(lambda rng: moderate)),
    ("specials", 16, 2, 3, 11, special_matrices),
    ("special_rows", 4, 5, 4, 8, special_row_matrices),
    ("special_columns", 4, 1, 12, 36, special_column_matrices),
    ("presum_rows", 4, 25, 1, 1, presum_row_matrices),
    ("presum_columns", 4, 1, 25, 50, presum_column_matrices),
    ("large_sums", 256, 1, 2, 4, large_sum_matrices),
    ("remainders", 4, 1, 8, 16, remainder_matrices),
    ("one_beat_banks", 4, 1, 1, 8, random_data(mixed_style)),
    ("partial_bank", 64, 2, 3, 7, random_data(mixed_style)),
    ("shape_k4", 4, 3, 2, 5, random_data(mixed_style)),
    ("many_groups", 4, 8, 10, 24, random_data(mixed_style)),
    ("shape_k8", 8, 2, 1, 5, random_data(mixed_style)),
    ("single_fill", 8, 2, 50, 9, random_data(mixed_style)),
    ("shape_k32", 32, 4, 8, 10, random_data(mixed_style)),
    ("shape_wide", 48, 2, 4, 6, random_data(lambda rng: wide)),
    ("shape_k12", 12, 85, 1, 2, random_data(mixed_style)),
    ("shape_k12_c85", 12, 1, 85, 87, random_data(mixed_style)),
    ("shape_k100", 100, 10, 10, 11, random_data(mixed_style)),
    ("shape_k252", 252, 4, 4, 5, random_data(mixed_style)),
    ("small", 16, 2, 2, 5, random_data(mixed_style)),
    ("backpressure", 64, 2, 4, 28, random_data(mixed_style)),
    ("bank_hold", 64, 4, 4, 12, random_data(mixed_style)),
    ("reset_traffic", 32, 2, 2, 8, random_data(mixed_style)),
]


# FILE CONTENTS

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(name, K, R, C, N, matrices):
    rng = random.Random(name)
    a_rows, b_columns = matrices(rng, K, R, N)
    b_matrix = [[b_columns[column][k] for column in range(N)] for k in range(K)]

    a_buffers = model.build_a_buffers(a_rows, R)
    fills = model.build_fills(b_matrix, C)
    results = model.job(a_buffers, fills, K, R, C, N)
    beats = [beat for fill_words in fills for beat in model.fill_beats(fill_words, PAD_WORD)]

    job = [K, R, C, N, len(fills), len(beats), len(results)] + [0] * 9
    files = {
        f"{name}.job.hex": hex_lines(job, 8),
        f"{name}.a.hex": hex_lines([word for buffer in a_buffers for word in buffer], 32),
        f"{name}.b.hex": hex_lines(beats, 64),
        f"{name}.res.hex": hex_lines(results, 16),
    }
    return files, job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()
    directory = arguments.directory
    directory.mkdir(parents=True, exist_ok=True)

    written = set()
    for name, K, R, C, N, matrices in CASES:
        files, job = case_files(name, K, R, C, N, matrices)
        changed = 0
        for file_name, text in files.items():
            path = directory / file_name
            if not path.exists() or path.read_text() != text:
                path.write_text(text)
                changed += 1
            written.add(file_name)
        state = f"{changed} files rewritten" if changed else "unchanged"
        print(f"{name}: K {K}, R {R}, C {C}, N {N}, {job[4]} fills, {job[5]} beats, {job[6]} results, {state}")

    for path in sorted(directory.glob("*.hex")):
        if path.name not in written:
            path.unlink()
            print(f"removed {path.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
