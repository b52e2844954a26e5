"""Bit-exact reference model of the attention cluster and its load and result streams."""

import math
import struct
from dataclasses import dataclass
from fractions import Fraction

TILES = 8
HEAD_DIM = 64
BLOCK_KEYS = 32
MX_BLOCK = 32

E4M3_MAX = 0x7E
E4M3_UNIT_SHIFT = 9
E8M0_NAN = 0xFF
FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_ZERO = 0x80000000
FP32_ONE = 0x3F800000
BF16_NAN = 0x7FC0
BF16_ONE = 0x3F80

WINDOW_BITS = 42

EXP2_CLAMP = -131072

KIND_QUERY = 0
KIND_QUERY_SCALES = 1
KIND_KEY = 2
KIND_KEY_SCALES = 3
KIND_VALUE = 4
KIND_VALUE_SCALES = 5
TUSER_GROUP_START = 1 << 3
TUSER_GROUP_END = 1 << 4


# E4M3 and E8M0

def e4m3_is_nan(code):
    return code & 0x7F == 0x7F


def e4m3_units(code):
    """Signed value of an E4M3 code in units of 2^-9, or None for NaN."""
    if e4m3_is_nan(code):
        return None
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


E4M3_UNITS = [e4m3_units(code) for code in range(256)]


def e4m3_value(code):
    units = e4m3_units(code)
    return None if units is None else Fraction(units, 1 << E4M3_UNIT_SHIFT)


def e8m0_is_nan(code):
    return code == E8M0_NAN


def e8m0_value(code):
    return None if code == E8M0_NAN else Fraction(2) ** (code - 127)


def mx_scale_code(exponent):
    """OCP shared exponent for E4M3 elements: floor(log2(amax)) - 8, biased and clamped below."""
    return max(exponent - 8 + 127, 0)


# Rounding

def floor_log2(value):
    """floor(log2(value)) for a positive Fraction."""
    numerator, denominator = value.numerator, value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(-exponent, 0)) < (denominator << max(exponent, 0)):
        exponent -= 1
    return exponent


def _round_magnitude(value, mantissa_bits, min_exponent):
    """Round |value| to nearest even on a grid with mantissa_bits fraction bits.

    Returns (significand, exponent) with |value| ~ significand * 2^(exponent - mantissa_bits).
    The significand is below 2^mantissa_bits only for subnormals (exponent = min_exponent).
    """
    magnitude = abs(value)
    exponent = max(floor_log2(magnitude), min_exponent)
    shift = mantissa_bits - exponent
    numerator, denominator = magnitude.numerator, magnitude.denominator
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    significand, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and significand & 1):
        significand += 1
    if significand >> (mantissa_bits + 1):
        significand >>= 1
        exponent += 1
    return significand, exponent


def _encode_ieee(value, exponent_bits, mantissa_bits, negative_zero=False):
    total_bits = 1 + exponent_bits + mantissa_bits
    sign_bit = 1 << (total_bits - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if value == 0:
        return sign_bit if negative_zero else 0
    sign = sign_bit if value < 0 else 0
    significand, exponent = _round_magnitude(value, mantissa_bits, 1 - bias)
    if exponent > bias:
        return sign | (((1 << exponent_bits) - 1) << mantissa_bits)
    if significand < (1 << mantissa_bits):
        return sign | significand
    return sign | ((exponent + bias) << mantissa_bits) | (significand - (1 << mantissa_bits))


def fp32_round(value, negative_zero=False):
    """One RNE rounding of an exact value to FP32, subnormals kept, overflow to Inf."""
    return _encode_ieee(value, 8, 23, negative_zero)


def bf16_round(value, negative_zero=False):
    return _encode_ieee(value, 8, 7, negative_zero)


def e4m3_round_saturate(value):
    """RNE to the E4M3 grid, subnormals kept, magnitudes above 448 after rounding give 448."""
    if value == 0:
        return 0
    sign = 0x80 if value < 0 else 0
    significand, exponent = _round_magnitude(value, 3, -6)
    if exponent > 8 or (exponent == 8 and significand > 14):
        return sign | E4M3_MAX
    if significand < 8:
        return sign | significand
    return sign | ((exponent + 7) << 3) | (significand - 8)


# FP32 and BF16 values are held as bit patterns

def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fp32_is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x007FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == FP32_POS_INF


def fp32_fraction(bits):
    """Exact value of a finite FP32 pattern."""
    return Fraction(fp32_float(bits))


def bf16_to_fp32(bits):
    return bits << 16


def bf16_fraction(bits):
    return fp32_fraction(bf16_to_fp32(bits))


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    total = fp32_fraction(a) + fp32_fraction(b)
    return fp32_round(total, negative_zero=(a == FP32_NEG_ZERO and b == FP32_NEG_ZERO))


def fp32_sub(a, b):
    return fp32_add(a, b ^ 0x80000000)


def fp32_mul(a, b):
    sign = (a ^ b) & 0x80000000
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    a_zero = a & 0x7FFFFFFF == 0
    b_zero = b & 0x7FFFFFFF == 0
    if fp32_is_inf(a) or fp32_is_inf(b):
        return FP32_NAN if a_zero or b_zero else sign | FP32_POS_INF
    return fp32_round(fp32_fraction(a) * fp32_fraction(b), negative_zero=bool(sign))


def fp32_mul_bf16(a, b):
    return fp32_mul(a, bf16_to_fp32(b))


def fp32_greater(a, b):
    """Numeric a > b. NaN never compares greater or smaller, and +0 equals -0."""
    return fp32_float(a) > fp32_float(b)


def bf16_divide(numerator, denominator):
    """numerator / denominator (FP32 patterns), the exact quotient rounded once to BF16."""
    sign = (numerator ^ denominator) & 0x80000000
    sign16 = sign >> 16
    if fp32_is_nan(numerator) or fp32_is_nan(denominator):
        return BF16_NAN
    numerator_zero = numerator & 0x7FFFFFFF == 0
    denominator_zero = denominator & 0x7FFFFFFF == 0
    if fp32_is_inf(numerator):
        return BF16_NAN if fp32_is_inf(denominator) else sign16 | 0x7F80
    if fp32_is_inf(denominator):
        return sign16
    if denominator_zero:
        return BF16_NAN if numerator_zero else sign16 | 0x7F80
    quotient = fp32_fraction(numerator) / fp32_fraction(denominator)
    return bf16_round(quotient, negative_zero=bool(sign))


# Block dot product

@dataclass
class DotResult:
    window_sum: int
    result: int
    nan: bool
    overflow: bool


def block_dot(a_codes, b_codes, scale_a, scale_b):
    """Exact sum of 32 E4M3 products in the 42-bit window, scaled and rounded once to FP32.

    The window sum is in units of 2^-18. An exact zero gives +0, while a nonzero sum
    that underflows gives a zero of its own sign.
    """
    a_units = [E4M3_UNITS[code] for code in a_codes]
    b_units = [E4M3_UNITS[code] for code in b_codes]
    if len(a_units) != len(b_units):
        raise ValueError("operands of different length")
    nan = e8m0_is_nan(scale_a) or e8m0_is_nan(scale_b) or None in a_units or None in b_units
    window_sum = sum(x * y for x, y in zip(a_units, b_units) if x is not None and y is not None)
    if not -(1 << (WINDOW_BITS - 1)) <= window_sum < (1 << (WINDOW_BITS - 1)):
        raise AssertionError(f"block sum {window_sum} outside the {WINDOW_BITS}-bit window")

    if nan:
        return DotResult(window_sum, FP32_NAN, True, False)
    exponent = scale_a + scale_b - 254 - 2 * E4M3_UNIT_SHIFT
    result = fp32_round(Fraction(window_sum) * Fraction(2) ** exponent)
    return DotResult(window_sum, result, False, fp32_is_inf(result))


# exp2 to BF16

def _root_floor(value, degree):
    """floor(value ** (1 / degree)) for a non-negative integer."""
    if value < 2:
        return value
    root = 1 << -(-value.bit_length() // degree)
    while True:
        better = ((degree - 1) * root + value // root ** (degree - 1)) // degree
        if better >= root:
            break
        root = better
    while root ** degree > value:
        root -= 1
    while (root + 1) ** degree <= value:
        root += 1
    return root


def build_exp2_table(guard_bits=48):
    """T[k] = floor(2^(k/32) * 32768 + 0.5) for k = 0..32, from an exact integer root."""
    table = []
    for k in range(33):
        scaled = _root_floor(1 << (k + 32 * (15 + guard_bits)), 32)
        table.append((scaled + (1 << (guard_bits - 1))) >> guard_bits)
    return table


EXP2_TABLE = build_exp2_table()


@dataclass
class Exp2Steps:
    clamped: int
    exponent: int
    index: int
    fraction: int
    interpolated: int
    result: int


def exp2_steps(x_bits):
    """exp2 of an FP32 argument x <= 0, through the table and first-degree polynomial, to BF16.

    A NaN argument gives +0. A positive argument cannot occur, since m_new is at
    least every score and m_old, and the model clamps it to 0.
    """
    if fp32_is_nan(x_bits):
        return Exp2Steps(0, 0, 0, 0, 0, 0)
    x = fp32_float(x_bits)
    if x < -128:
        clamped = EXP2_CLAMP
    elif x > 0:
        clamped = 0
    else:
        clamped = math.floor(x * 1024)
    exponent = clamped >> 10
    index = (clamped & 1023) >> 5
    fraction = clamped & 31
    low = EXP2_TABLE[index]
    step = EXP2_TABLE[index + 1] - low
    interpolated = low + ((step * fraction + 16) >> 5)

    if exponent <= -127:
        return Exp2Steps(clamped, exponent, index, fraction, interpolated, 0)
    significand = interpolated >> 8
    rest = interpolated & 0xFF
    if rest > 0x80 or (rest == 0x80 and significand & 1):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1
    result = ((exponent + 127) << 7) | (significand - 128)
    return Exp2Steps(clamped, exponent, index, fraction, interpolated, result)


def exp2_bf16(x_bits):
    return exp2_steps(x_bits).result


# Requantization and block sum

def requantize(probabilities, pmax):
    """Scale code and E4M3 codes of one block of BF16 probabilities, by the OCP shared-exponent rule."""
    if pmax & 0x7FFF == 0:
        return 0, [0] * len(probabilities)
    code = mx_scale_code(((pmax >> 7) & 0xFF) - 127)
    factor = Fraction(2) ** (127 - code)
    return code, [e4m3_round_saturate(bf16_fraction(p) * factor) for p in probabilities]


def block_sum(codes, scale):
    total = sum(E4M3_UNITS[code] for code in codes)
    return fp32_round(Fraction(total, 1 << E4M3_UNIT_SHIFT) * Fraction(2) ** (scale - 127))


# Data of a query group

@dataclass
class Block:
    keys: list            # 32 keys x 64 E4M3 codes
    key_scales: list      # 32 keys x 2 E8M0 codes (dims 0..31, dims 32..63)
    values: list          # 64 rows of the transposed V x 32 keys
    value_scales: list    # 64 E8M0 codes, one per V row


@dataclass
class Group:
    queries: list         # 8 rows x 64 E4M3 codes
    query_scales: list    # 8 rows x 2 E8M0 codes
    blocks: list


@dataclass
class BlockTrace:
    first: bool
    score_parts: list     # 32 pairs of FP32 block results (dims 0..31, dims 32..63)
    scores: list
    m_old: int | None
    m_new: int
    block_max: int
    probabilities: list   # 32 BF16
    pmax: int
    scale: int            # E8M0 code of the requantized block
    quantized: list       # 32 E4M3
    block_sum: int
    rescale: int | None   # BF16, None for a first block
    outputs: list         # o_d, 64 FP32
    accumulator: list     # acc_d after the update, 64 FP32
    running_sum: int
    events: list


@dataclass
class RowTrace:
    blocks: list
    quotients: list       # 64 BF16 before the NaN override
    results: list         # 64 BF16 as drained
    nan: bool
    events: list
    accumulator: list
    running_sum: int


POWER_UP_WORD = 0xFFFFFFFF


def trace_row(query, query_scales, blocks, accumulator=None, running_sum=POWER_UP_WORD):
    """Compute one query row over one group and keep every intermediate value.

    accumulator and running_sum are whatever the previous group or power-up left
    behind (all ones by default). The first block selects over them, so they
    never reach a result.
    """
    accumulator = list(accumulator) if accumulator is not None else [POWER_UP_WORD] * HEAD_DIM
    events = []
    traces = []
    running_max = None

    for block_index, block in enumerate(blocks):
        first = block_index == 0
        block_events = []

        # scores
        score_parts = []
        scores = []
        for key_index in range(BLOCK_KEYS):
            parts = []
            for half in range(2):
                dims = slice(MX_BLOCK * half, MX_BLOCK * (half + 1))
                dot = block_dot(query[dims], block.keys[key_index][dims],
                                query_scales[half], block.key_scales[key_index][half])
                if dot.nan:
                    block_events.append(f"nan: key {key_index} dims block {half}")
                if dot.overflow:
                    block_events.append(f"overflow: key {key_index} dims block {half} result")
                parts.append(dot.result)
            score = fp32_add(parts[0], parts[1])
            if fp32_is_inf(score):
                block_events.append(f"overflow: score {key_index}")
            score_parts.append(tuple(parts))
            scores.append(score)

        # running max and block max
        m_old = None if first else running_max
        running_max = scores[0] if first else running_max
        for score in scores:
            if fp32_greater(score, running_max):
                running_max = score
        m_new = running_max
        block_max = scores[0]
        for score in scores[1:]:
            if fp32_greater(score, block_max):
                block_max = score

        # probabilities and requantization
        probabilities = [exp2_bf16(fp32_sub(score, m_new)) for score in scores]
        pmax = exp2_bf16(fp32_sub(block_max, m_new))
        scale, quantized = requantize(probabilities, pmax)
        probability_sum = block_sum(quantized, scale)

        # P times V
        outputs = []
        for dim in range(HEAD_DIM):
            dot = block_dot(quantized, block.values[dim], scale, block.value_scales[dim])
            if dot.nan:
                block_events.append(f"nan: value row {dim}")
            if dot.overflow:
                block_events.append(f"overflow: value row {dim} result")
            outputs.append(dot.result)

        # accumulate, first block by select
        if first:
            rescale = None
            accumulator = list(outputs)
            running_sum = probability_sum
        else:
            rescale = exp2_bf16(fp32_sub(m_old, m_new))
            accumulator = [fp32_add(fp32_mul_bf16(word, rescale), output)
                           for word, output in zip(accumulator, outputs)]
            running_sum = fp32_add(fp32_mul_bf16(running_sum, rescale), probability_sum)
        for dim, word in enumerate(accumulator):
            if fp32_is_inf(word):
                block_events.append(f"overflow: accumulator {dim}")
        if fp32_is_inf(running_sum):
            block_events.append("overflow: running sum")

        events.extend(f"block {block_index} {event}" for event in block_events)
        traces.append(BlockTrace(first, score_parts, scores, m_old, m_new, block_max,
                                 probabilities, pmax, scale, quantized, probability_sum,
                                 rescale, outputs, list(accumulator), running_sum, block_events))

    quotients = [bf16_divide(word, running_sum) for word in accumulator]
    nan = bool(events)
    results = [BF16_NAN] * HEAD_DIM if nan else list(quotients)
    return RowTrace(traces, quotients, results, nan, events, accumulator, running_sum)


def trace_group(group, state=None):
    """All eight rows of one group. state holds each row's accumulator and running sum and is updated."""
    if state is None:
        state = [([POWER_UP_WORD] * HEAD_DIM, POWER_UP_WORD) for _ in range(TILES)]
    rows = []
    for row in range(TILES):
        accumulator, running_sum = state[row]
        trace = trace_row(group.queries[row], group.query_scales[row], group.blocks,
                          accumulator, running_sum)
        state[row] = (trace.accumulator, trace.running_sum)
        rows.append(trace)
    return rows


def trace_cluster(groups):
    """Row traces of every group, with each row's accumulator carried from group to group."""
    state = [([POWER_UP_WORD] * HEAD_DIM, POWER_UP_WORD) for _ in range(TILES)]
    return [trace_group(group, state) for group in groups]


def run_cluster(groups):
    """8 x 64 BF16 results for every group."""
    return [[trace.results for trace in traces] for traces in trace_cluster(groups)]


# Load and result streams

@dataclass
class LoadBeat:
    tdata: int
    tuser: int
    tlast: int

    def word(self):
        return (self.tlast << 261) | (self.tuser << 256) | self.tdata


@dataclass
class ResultBeat:
    tdata: int
    tlast: int

    def word(self):
        return (self.tlast << 128) | self.tdata


def pack_bytes(values):
    return int.from_bytes(bytes(values), "little")


def unpack_bytes(word, count=32):
    return list(word.to_bytes(count, "little"))


def load_beats(groups):
    beats = []
    for group in groups:
        # query rows and scales
        for row in range(TILES):
            for half in range(2):
                elements = group.queries[row][MX_BLOCK * half:MX_BLOCK * (half + 1)]
                start = TUSER_GROUP_START if row == 0 and half == 0 else 0
                beats.append(LoadBeat(pack_bytes(elements), KIND_QUERY | start, 0))
        scale_bytes = [code for row in range(TILES) for code in group.query_scales[row]]
        beats.append(LoadBeat(pack_bytes(scale_bytes + [0] * 16), KIND_QUERY_SCALES, 0))

        # blocks
        for block_index, block in enumerate(group.blocks):
            for key in block.keys:
                for half in range(2):
                    beats.append(LoadBeat(pack_bytes(key[MX_BLOCK * half:MX_BLOCK * (half + 1)]),
                                          KIND_KEY, 0))
            key_scale_bytes = [code for scales in block.key_scales for code in scales]
            for half in range(2):
                beats.append(LoadBeat(pack_bytes(key_scale_bytes[32 * half:32 * (half + 1)]),
                                      KIND_KEY_SCALES, 0))
            for row in block.values:
                beats.append(LoadBeat(pack_bytes(row), KIND_VALUE, 0))
            beats.append(LoadBeat(pack_bytes(block.value_scales[:32]), KIND_VALUE_SCALES, 0))
            end = TUSER_GROUP_END if block_index == len(group.blocks) - 1 else 0
            beats.append(LoadBeat(pack_bytes(block.value_scales[32:]), KIND_VALUE_SCALES | end, 1))
    return beats


def parse_load_beats(beats):
    """Groups back from a load stream in the fixed order. Raises ValueError on a misplaced beat."""
    groups = []
    position = 0

    def take(kind, tuser_extra=0, tlast=0):
        nonlocal position
        if position >= len(beats):
            raise ValueError(f"stream ends at beat {position}, kind {kind} expected")
        beat = beats[position]
        if beat.tuser != kind | tuser_extra or beat.tlast != tlast:
            raise ValueError(f"beat {position}: tuser {beat.tuser:#x} tlast {beat.tlast}, "
                             f"expected tuser {kind | tuser_extra:#x} tlast {tlast}")
        position += 1
        return unpack_bytes(beat.tdata)

    while position < len(beats):
        queries = []
        for row in range(TILES):
            first = take(KIND_QUERY, TUSER_GROUP_START if row == 0 else 0)
            queries.append(first + take(KIND_QUERY))
        scale_bytes = take(KIND_QUERY_SCALES)
        query_scales = [scale_bytes[2 * row:2 * row + 2] for row in range(TILES)]
        blocks = []
        while True:
            keys = [take(KIND_KEY) + take(KIND_KEY) for _ in range(BLOCK_KEYS)]
            key_scale_bytes = take(KIND_KEY_SCALES) + take(KIND_KEY_SCALES)
            key_scales = [key_scale_bytes[2 * key:2 * key + 2] for key in range(BLOCK_KEYS)]
            values = [take(KIND_VALUE) for _ in range(HEAD_DIM)]
            value_scales = take(KIND_VALUE_SCALES)
            end = position < len(beats) and beats[position].tuser & TUSER_GROUP_END
            value_scales += take(KIND_VALUE_SCALES, TUSER_GROUP_END if end else 0, 1)
            blocks.append(Block(keys, key_scales, values, value_scales))
            if end:
                break
        groups.append(Group(queries, query_scales, blocks))
    return groups


def result_beats(results):
    """Row-major result beats: beat 8r + k holds row r dims 8k..8k+7, tlast on a group's last beat."""
    beats = []
    for group_results in results:
        for row in range(TILES):
            for chunk in range(HEAD_DIM // 8):
                words = group_results[row][8 * chunk:8 * chunk + 8]
                tdata = sum(word << (16 * lane) for lane, word in enumerate(words))
                last = int(row == TILES - 1 and chunk == HEAD_DIM // 8 - 1)
                beats.append(ResultBeat(tdata, last))
    return beats


def read_hex_words(path):
    """Words of a $readmemh file, skipping // comment lines."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def load_beat_from_word(word):
    return LoadBeat(word & ((1 << 256) - 1), (word >> 256) & 0x1F, (word >> 261) & 1)


# Comparison for checks and debugging

def word_mismatches(expected, actual):
    """List of (index, expected, actual) where two word lists differ, a length difference included."""
    mismatches = [(index, want, got) for index, (want, got) in enumerate(zip(expected, actual))
                  if want != got]
    for index in range(min(len(expected), len(actual)), max(len(expected), len(actual))):
        mismatches.append((index,
                           expected[index] if index < len(expected) else None,
                           actual[index] if index < len(actual) else None))
    return mismatches
