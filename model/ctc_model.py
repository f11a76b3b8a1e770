from functools import lru_cache

LANES = 4
TILES = 8
BUFFER_WORDS = 256

CONTRACT = "contract"
FLOOR_TERMS = "floor_terms"
TRUNCATE_PRESUM = "truncate_presum"
RULES = (CONTRACT, FLOOR_TERMS, TRUNCATE_PRESUM)

E6M11_NAN = (63 << 11) | 0x400
E6M11_INF = 63 << 11
FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000

ZERO = 0
FINITE = 1
INF = 2
NAN = 3

ACC_LIMIT = 1 << 40


# SHARED ROUNDING

def _round_significand(magnitude, bits, truncate=False):
    excess = magnitude.bit_length() - bits
    if excess <= 0:
        return magnitude << -excess, excess

    significand = magnitude >> excess
    remainder = magnitude & ((1 << excess) - 1)
    half = 1 << (excess - 1)
    if not truncate and (remainder > half or (remainder == half and significand & 1)):
        significand += 1
    if significand >> bits:
        significand >>= 1
        excess += 1
    return significand, excess


# FP16 AND E6M11 DECODE

def _fp16_class(x):
    field = (x >> 10) & 0x1F
    fraction = x & 0x3FF
    if field == 31:
        return NAN if fraction else INF
    if field == 0 and fraction == 0:
        return ZERO
    return FINITE


def _fp16_units(x):
    """Signed value of a finite FP16 pattern in units of 2^-24."""
    field = (x >> 10) & 0x1F
    fraction = x & 0x3FF
    magnitude = ((0x400 | fraction) << (field - 1)) if field else fraction
    return -magnitude if x >> 15 else magnitude


@lru_cache(maxsize=None)
def _fp16_factor(x):
    sign = x >> 15
    field = (x >> 10) & 0x1F
    fraction = x & 0x3FF
    kind = _fp16_class(x)
    if field:
        return kind, sign, 0x400 | fraction, field - 15
    return kind, sign, fraction, -14


@lru_cache(maxsize=None)
def _e6m11_factor(y):
    sign = y >> 17
    field = (y >> 11) & 0x3F
    fraction = y & 0x7FF
    if field == 63:
        return (NAN if fraction else INF), sign, 0, 0
    if field == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, 0x800 | fraction, field - 31


# PRE-SUM

@lru_cache(maxsize=None)
def _presum(x, y, rule=CONTRACT):
    x_class = _fp16_class(x)
    y_class = _fp16_class(y)
    if x_class == NAN or y_class == NAN:
        return E6M11_NAN

    if x_class == INF or y_class == INF:
        if x_class == INF and y_class == INF and (x ^ y) >> 15:
            return E6M11_NAN
        sign = (x if x_class == INF else y) >> 15
        return (sign << 17) | E6M11_INF

    total = _fp16_units(x) + _fp16_units(y)
    if total == 0:
        return 0

    significand, excess = _round_significand(abs(total), 12, rule == TRUNCATE_PRESUM)
    field = excess + 18
    assert 7 <= field <= 48, "pre-sum exponent out of range"
    return (int(total < 0) << 17) | (field << 11) | (significand & 0x7FF)


def presum(x, y):
    """E6M11 pre-sum of two FP16 patterns."""
    return _presum(x, y)


# FEEDER

def _feed(b_word, rule=CONTRACT):
    fed = 0
    for lane in range(LANES):
        element = (b_word >> (32 * lane)) & 0xFFFFFFFF
        c = element & 0xFFFF
        d = element >> 16
        d_minus_c = _presum(d, c ^ 0x8000, rule)
        c_plus_d = _presum(c, d, rule)
        fed |= (c | (d_minus_c << 16) | (c_plus_d << 34)) << (52 * lane)
    return fed


def feed(b_word):
    """Tile b_data (208 bits) for one 128-bit B word."""
    return _feed(b_word)


# PRODUCTS

@lru_cache(maxsize=None)
def _product(x, y):
    x_kind, x_sign, x_significand, x_exponent = _fp16_factor(x)
    y_kind, y_sign, y_significand, y_exponent = _e6m11_factor(y)
    sign = x_sign ^ y_sign
    if x_kind == NAN or y_kind == NAN:
        return NAN, 0, 0, 0
    if x_kind == INF or y_kind == INF:
        if x_kind == ZERO or y_kind == ZERO:
            return NAN, 0, 0, 0
        return INF, sign, 0, 0
    if x_kind == ZERO or y_kind == ZERO:
        return ZERO, 0, 0, 0
    return FINITE, sign, x_significand * y_significand, x_exponent + y_exponent


def _term(significand, negative, exponent, maximum, rule):
    shift = exponent - maximum + 7
    if rule == FLOOR_TERMS and negative:
        signed = -significand
        return signed << shift if shift >= 0 else signed >> -shift
    magnitude = significand << shift if shift >= 0 else significand >> -shift
    return -magnitude if negative else magnitude


# DRAIN

def _drain(acc, exponent, nan, pos_inf, neg_inf):
    if nan or (pos_inf and neg_inf):
        return FP32_NAN
    if pos_inf:
        return FP32_POS_INF
    if neg_inf:
        return FP32_NEG_INF
    if acc == 0:
        return 0

    significand, excess = _round_significand(abs(acc), 24)
    field = excess + exponent - 28 + 23 + 127
    assert 1 <= field <= 254, "FP32 result out of normal range"
    return (int(acc < 0) << 31) | (field << 23) | (significand & 0x7FFFFF)


# REDUCTION

def _reduce_fed(a_words, fed_words, rule=CONTRACT):
    maximum = None
    acc = [0, 0]
    nan = [False, False]
    pos_inf = [False, False]
    neg_inf = [False, False]

    for cycle, (a_word, fed) in enumerate(zip(a_words, fed_words, strict=True)):

        # products of four lanes
        halves = ([], [])
        peak = None
        for lane in range(LANES):
            element = (a_word >> (32 * lane)) & 0xFFFFFFFF
            a = element & 0xFFFF
            b = element >> 16
            lane_bits = fed >> (52 * lane)
            c = lane_bits & 0xFFFF
            d_minus_c = (lane_bits >> 16) & 0x3FFFF
            c_plus_d = (lane_bits >> 34) & 0x3FFFF

            k1 = _product(c, _presum(a, b, rule))
            k2 = _product(a, d_minus_c)
            k3 = _product(b, c_plus_d)
            for product in (k1, k2, k3):
                if product[0] == FINITE and (peak is None or product[3] > peak):
                    peak = product[3]
            halves[0].append((k1, 0))
            halves[0].append((k3, 1))
            halves[1].append((k1, 0))
            halves[1].append((k2, 0))

        # running maximum exponent
        previous = maximum
        if cycle == 0 or maximum is None:
            maximum = peak
        elif peak is not None and peak > maximum:
            maximum = peak

        # An accumulator with no exponent yet holds zero, so it needs no shift.
        shift = 0 if previous is None else maximum - previous

        # terms and accumulate
        for half in range(2):
            total = 0
            for (kind, sign, significand, exponent), flip in halves[half]:
                negative = sign ^ flip
                if kind == FINITE:
                    total += _term(significand, negative, exponent, maximum, rule)
                elif kind == NAN:
                    nan[half] = True
                elif kind == INF:
                    if negative:
                        neg_inf[half] = True
                    else:
                        pos_inf[half] = True

            if cycle == 0:
                acc[half] = total
            else:
                acc[half] = (acc[half] >> shift) + total
            assert -ACC_LIMIT <= acc[half] < ACC_LIMIT, "accumulator overflow"

    real = _drain(acc[0], maximum, nan[0], pos_inf[0], neg_inf[0])
    imaginary = _drain(acc[1], maximum, nan[1], pos_inf[1], neg_inf[1])
    return real | (imaginary << 32)


def _reduce(a_words, b_words, rule=CONTRACT):
    return _reduce_fed(a_words, [_feed(word, rule) for word in b_words], rule)


def reduce(a_words, b_words):
    """64-bit result of one reduction over 128-bit A and B words."""
    return _reduce(a_words, b_words)


# JOB

def fill_columns(fill, C, N):
    return min(C, N - fill * C)


def check_job(K, R, C, N):
    if K % 4 or not 4 <= K <= 256:
        raise ValueError(f"K = {K} is not a multiple of 4 in 4..256")
    words = K // 4
    if R < 1 or R * words > BUFFER_WORDS:
        raise ValueError(f"R = {R} does not fit an A buffer for K = {K}")
    if C < 1 or C * words > BUFFER_WORDS:
        raise ValueError(f"C = {C} does not fit a B bank for K = {K}")
    if N < 1:
        raise ValueError("N must be at least 1")


def _job(a_buffers, fills, K, R, C, N, rule=CONTRACT):
    check_job(K, R, C, N)
    words = K // 4
    fill_count = -(-N // C)
    if len(a_buffers) != TILES or any(len(buffer) != BUFFER_WORDS for buffer in a_buffers):
        raise ValueError("expected 8 A buffers of 256 words")
    if len(fills) != fill_count:
        raise ValueError(f"expected {fill_count} fills, got {len(fills)}")
    for fill, fill_words in enumerate(fills):
        if len(fill_words) != fill_columns(fill, C, N) * words:
            raise ValueError(f"fill {fill} has {len(fill_words)} words")

    fed_fills = [[_feed(word, rule) for word in fill_words] for fill_words in fills]
    results = []
    for column in range(N):
        local = column % C
        b_words = fed_fills[column // C][local * words:(local + 1) * words]
        for slot in range(R):
            for tile in range(TILES):
                a_words = a_buffers[tile][slot * words:(slot + 1) * words]
                results.append(_reduce_fed(a_words, b_words, rule))
    return results


def job(a_buffers, fills, K, R, C, N):
    """Results of a job in output order (column, row slot, tile)."""
    return _job(a_buffers, fills, K, R, C, N)


# LAYOUT HELPERS

def pack_element(real, imaginary):
    return (imaginary << 16) | real


def pack_word(elements):
    word = 0
    for lane, (real, imaginary) in enumerate(elements):
        word |= pack_element(real, imaginary) << (32 * lane)
    return word


def build_a_buffers(a_matrix, R):
    """A buffers of the eight tiles from an (8R x K) matrix of (real, imaginary) FP16 pairs."""
    if len(a_matrix) != TILES * R:
        raise ValueError(f"A has {len(a_matrix)} rows, expected {TILES * R}")
    K = len(a_matrix[0])
    words = K // 4
    check_job(K, R, 1, 1)
    buffers = [[0] * BUFFER_WORDS for _ in range(TILES)]
    for row, elements in enumerate(a_matrix):
        if len(elements) != K:
            raise ValueError(f"row {row} has {len(elements)} elements")
        tile = row % TILES
        slot = row // TILES
        for word in range(words):
            buffers[tile][slot * words + word] = pack_word(elements[4 * word:4 * word + 4])
    return buffers


def build_fills(b_matrix, C):
    """Bank words of every fill from a (K x N) matrix of (real, imaginary) FP16 pairs."""
    K = len(b_matrix)
    N = len(b_matrix[0])
    words = K // 4
    check_job(K, 1, C, N)
    fills = []
    for fill in range(-(-N // C)):
        fill_words = []
        for local in range(fill_columns(fill, C, N)):
            column = fill * C + local
            for word in range(words):
                fill_words.append(pack_word([b_matrix[k][column] for k in range(4 * word, 4 * word + 4)]))
        fills.append(fill_words)
    return fills


def fill_beats(fill_words, pad_word=0):
    """256-bit load beats of one fill; an odd word count puts pad_word in the last upper half."""
    beats = []
    for index in range(0, len(fill_words), 2):
        upper = fill_words[index + 1] if index + 1 < len(fill_words) else pad_word
        beats.append(fill_words[index] | (upper << 128))
    return beats

