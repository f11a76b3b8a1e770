import argparse
import random
import sys
from pathlib import Path

import ctc_model as model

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


# CASE LIST

CASES = [
    ("workload", 256, 4, 4, 12, lambda rng: moderate),
    ("specials", 16, 2, 3, 11, None),
    ("one_beat_banks", 4, 1, 1, 8, mixed_style),
    ("partial_bank", 64, 2, 3, 7, mixed_style),
    ("shape_k4", 4, 3, 2, 5, mixed_style),
    ("shape_k8", 8, 2, 1, 5, mixed_style),
    ("shape_k32", 32, 4, 8, 10, mixed_style),
    ("shape_wide", 48, 2, 4, 6, lambda rng: wide),
    ("shape_k12", 12, 85, 1, 2, mixed_style),
    ("shape_k12_c85", 12, 1, 85, 87, mixed_style),
    ("shape_k100", 100, 10, 10, 11, mixed_style),
    ("shape_k252", 252, 4, 4, 5, mixed_style),
    ("small", 16, 2, 2, 5, mixed_style),
    ("backpressure", 64, 2, 4, 28, mixed_style),
    ("bank_hold", 64, 4, 4, 12, mixed_style),
    ("reset_traffic", 32, 2, 2, 8, mixed_style),
]


# FILE CONTENTS

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(name, K, R, C, N, style):
    rng = random.Random(name)
    if style is None:
        a_rows, b_columns = special_matrices(rng, K, R, N)
    else:
        a_rows, b_columns = random_matrices(rng, K, R, N, style)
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
    for name, K, R, C, N, style in CASES:
        files, job = case_files(name, K, R, C, N, style)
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
