#!/usr/bin/env python3
"""Write the cluster bench vectors in tests/cases/ from the reference model."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.attn_model import (  # noqa: E402
    BLOCK_KEYS, E4M3_MAX, E4M3_UNITS, E8M0_NAN, HEAD_DIM, MX_BLOCK, TILES, Block, Group,
    bf16_divide, bf16_fraction, bf16_round, block_dot, e4m3_round_saturate, e4m3_value, exp2_bf16,
    fp32_float, fp32_fraction, fp32_greater, fp32_round, fp32_sub, load_beats, mx_scale_code,
    result_beats, trace_cluster, trace_group, floor_log2)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"

E4M3_NAN = 0x7F
E4M3_NEG_NAN = 0xFF
E4M3_ONE = 0x38
E4M3_SMALLEST = 0x01
E4M3_NEG_MAX = 0xFE
E8M0_ONE = 127


# Float data to MXFP8

def quantize_block(values):
    """One MX block by the OCP rule: shared exponent floor(log2(amax)) - 8, elements RNE saturating."""
    largest = max(abs(value) for value in values)
    if largest == 0:
        return E8M0_ONE, [0] * len(values)
    code = min(mx_scale_code(floor_log2(Fraction(largest))), 254)
    factor = Fraction(2) ** (127 - code)
    return code, [e4m3_round_saturate(Fraction(value) * factor) for value in values]


def quantize_row(values):
    scales = []
    codes = []
    for start in range(0, len(values), MX_BLOCK):
        scale, elements = quantize_block(values[start:start + MX_BLOCK])
        scales.append(scale)
        codes.extend(elements)
    return codes, scales


def hadamard(size):
    matrix = [[1]]
    while len(matrix) < size:
        matrix = [row + row for row in matrix] + [row + [-x for x in row] for row in matrix]
    return matrix


HADAMARD = hadamard(HEAD_DIM)


def rotate(vector):
    return [sum(h * x for h, x in zip(row, vector)) / 8.0 for row in HADAMARD]


# Random groups

def normal(rng):
    """Roughly standard normal from twelve uniforms, because it needs no library function that could round differently elsewhere."""
    return sum(rng.random() for _ in range(12)) - 6.0


def random_group(rng, key_gains, score_gain=0.5, value_spread=2):
    """A query group of len(key_gains) blocks with rotated, quantized Q and K.

    Raw Q and K carry a few large channels, as real activations do, and the
    rotation spreads them before quantization. A larger key gain raises the
    scores of that block, which moves the running max.
    """
    outlier_channels = rng.sample(range(HEAD_DIM), 2)

    queries = []
    query_scales = []
    for _ in range(TILES):
        raw = [normal(rng) for _ in range(HEAD_DIM)]
        raw[rng.randrange(HEAD_DIM)] *= 4.0
        codes, scales = quantize_row([score_gain * x for x in rotate(raw)])
        queries.append(codes)
        query_scales.append(scales)

    blocks = []
    for gain in key_gains:
        keys = []
        key_scales = []
        for _ in range(BLOCK_KEYS):
            raw = [normal(rng) for _ in range(HEAD_DIM)]
            for channel in outlier_channels:
                raw[channel] *= 3.0
            codes, scales = quantize_row([gain * x for x in rotate(raw)])
            keys.append(codes)
            key_scales.append(scales)
        values = []
        value_scales = []
        for _ in range(HEAD_DIM):
            magnitude = 2.0 ** rng.randint(-value_spread, value_spread) * rng.uniform(1.0, 2.0)
            codes, scales = quantize_row([magnitude * normal(rng) for _ in range(BLOCK_KEYS)])
            values.append(codes)
            value_scales.append(scales[0])
        blocks.append(Block(keys, key_scales, values, value_scales))
    return Group(queries, query_scales, blocks)


def score_statistics(group):
    """Score range, and the rows whose max rose or stayed above a block's own max, per block."""
    traces = trace_group(group)
    scores = [fp32_float(score) for trace in traces for block in trace.blocks for score in block.scores]
    rises = [0] * len(group.blocks)
    stays = [0] * len(group.blocks)
    for trace in traces:
        for index, block in enumerate(trace.blocks[1:], start=1):
            if fp32_float(block.m_new) > fp32_float(block.m_old):
                rises[index] += 1
            if fp32_float(block.block_max) < fp32_float(block.m_old):
                stays[index] += 1
    return min(scores), max(scores), rises, stays, traces


# Cases

def case_minimal(seed):
    rng = random.Random(seed)
    return [random_group(rng, [1.0])], [{}]


def case_workload(seed):
    """Four groups of three blocks. The middle block raises the max and the last one stays below it."""
    rng = random.Random(seed)
    gain_sets = [[0.8, 1.3, 0.6], [0.9, 1.25, 0.7], [0.7, 1.2, 0.9], [1.0, 1.3, 0.5]]
    groups = []
    for gains in gain_sets:
        group = random_group(rng, gains)
        low, high, rises, stays, _ = score_statistics(group)
        if not (-25 < low < -12 and 12 < high < 25 and rises[1] >= 4 and stays[2] >= 2):
            raise RuntimeError(f"workload group {len(groups)} off target: scores {low:.1f}..{high:.1f}, "
                               f"max rose in {rises[1]} rows, stayed above in {stays[2]} rows")
        groups.append(group)
    return groups, [{} for _ in groups]


def case_short(seed):
    rng = random.Random(seed)
    groups = [random_group(rng, [1.0] * count) for count in (1, 2, 1, 2, 1)]
    return groups, [{} for _ in groups]


def _window_group(rng):
    """Dims 0..31 of rows 0..4 and keys 0..5 hold the dot-unit corner cases, dims 32..63 random.

    Scales are chosen so that each row's own corner case lands near its other
    scores (row 0 key 0 adds exactly 1.0 through full cancellation), and the
    cross terms between the patterns stay small.
    """
    group = random_group(rng, [1.0], score_gain=0.3)
    block = group.blocks[0]
    zeros = [0] * MX_BLOCK
    for row in range(TILES):
        group.queries[row][:MX_BLOCK] = zeros
        group.query_scales[row][0] = E8M0_ONE
    for key in range(BLOCK_KEYS):
        block.keys[key][:MX_BLOCK] = zeros
        block.key_scales[key][0] = E8M0_ONE

    # full cancellation: 448*448 - 448*448 + 2^-18
    group.queries[0][:3] = [E4M3_MAX, E4M3_MAX, E4M3_SMALLEST]
    block.keys[0][:4] = [E4M3_MAX, E4M3_NEG_MAX, E4M3_SMALLEST, 0x80 | E4M3_SMALLEST]
    block.key_scales[0][0] = 127 + 18

    # smallest subnormal products summing to one unit
    group.queries[1][4:31] = [E4M3_SMALLEST] * 27
    group.query_scales[1][0] = 127 + 17
    block.keys[1][4:31] = [E4M3_SMALLEST] * 14 + [0x80 | E4M3_SMALLEST] * 13
    block.key_scales[1][0] = 127 + 1

    # 32 products of 448*448, both signs
    group.queries[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    group.queries[3][:MX_BLOCK] = [E4M3_NEG_MAX] * MX_BLOCK
    block.keys[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    block.key_scales[2][0] = 127 - 20

    # 32 smallest subnormal products
    group.queries[4][:MX_BLOCK] = [E4M3_SMALLEST] * MX_BLOCK
    group.query_scales[4][0] = 127 + 17
    block.keys[3][:MX_BLOCK] = [E4M3_SMALLEST] * MX_BLOCK
    block.key_scales[3][0] = 127 - 3

    # scores that are FP32 subnormals
    block.keys[4][4] = E4M3_SMALLEST
    block.key_scales[4][0] = 0
    block.keys[4][MX_BLOCK:] = zeros

    # row 6 scores spread past the exp2 clamp, row 7 scores nearly equal
    group.query_scales[6][1] += 5
    group.query_scales[7][1] -= 6
    return group


def case_specials(seed):
    rng = random.Random(seed)
    groups = []
    expected = []

    def add(group, reasons):
        groups.append(group)
        expected.append(reasons)

    def every_row(reason):
        return {row: reason for row in range(TILES)}

    # NaN element, NaN scale and a score overflow in single rows of Q
    group = random_group(rng, [1.0])
    group.queries[1][10] = E4M3_NAN
    group.query_scales[4][1] = E8M0_NAN
    group.queries[6][63] = E4M3_NEG_NAN
    group.queries[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    group.query_scales[2][0] = 0xFE
    add(group, {1: "nan: key", 2: "overflow: score", 4: "nan: key", 6: "nan: key"})

    add(random_group(rng, [1.0, 1.0]), {})

    # NaN in the first key beat after a clean group
    group = random_group(rng, [1.0, 1.0])
    group.blocks[0].keys[0][0] = E4M3_NAN
    add(group, every_row("block 0 nan: key 0 dims block 0"))

    # key scale NaN in a later block
    group = random_group(rng, [1.0, 1.0])
    group.blocks[1].key_scales[20][1] = E8M0_NAN
    add(group, every_row("block 1 nan: key 20 dims block 1"))

    # NaN in the last value beat, then a clean group
    group = random_group(rng, [1.0, 1.0])
    group.blocks[1].values[HEAD_DIM - 1][BLOCK_KEYS - 1] = E4M3_NEG_NAN
    add(group, every_row("block 1 nan: value row 63"))
    add(random_group(rng, [1.0]), {})

    # value scale NaN
    group = random_group(rng, [1.0])
    group.blocks[0].value_scales[17] = E8M0_NAN
    add(group, every_row("block 0 nan: value row 17"))

    # o_5 overflows in every row (p = 1 on the max key), then a clean group
    group = random_group(rng, [1.0])
    group.blocks[0].values[5] = [E4M3_MAX] * BLOCK_KEYS
    group.blocks[0].value_scales[5] = 0xFE
    add(group, every_row("block 0 overflow: value row 5 result"))
    add(random_group(rng, [1.0, 1.0]), {})

    # accumulator overflow from two finite block results: rows 0..3 score every key 0,
    # so each block's o_9 is exactly 2^127 and the sum rounds to Inf
    group = random_group(rng, [1.0, 1.0])
    for row in range(4):
        group.queries[row] = [0] * HEAD_DIM
    for block in group.blocks:
        block.values[9] = [E4M3_ONE] * BLOCK_KEYS
        block.value_scales[9] = 249
    add(group, {row: "block 1 overflow: accumulator 9" for row in range(4)})

    add(_window_group(rng), {})
    return groups, expected


# Directed corners
#
# Every row of a corner group holds the same query: 256 in dims 0 to 3 and 1.0 in dims 4 to 7
# of each half, 0 elsewhere, with scales of 1. Eight key elements then give a block result of
# any FP32 value with up to 24 significant bits, and all eight tiles compute the same row.

SELECT_HALF = [0x78] * 4 + [E4M3_ONE] * 4 + [0] * (MX_BLOCK - 8)
E4M3_BY_UNITS = {E4M3_UNITS[code]: code for code in range(E4M3_MAX + 1)}
E4M3_MAGNITUDES = sorted(E4M3_BY_UNITS)


def e4m3_terms(units, count):
    """count E4M3 codes that add up to exactly units * 2^-9, the largest first, zeros after."""
    sign = 0x80 if units < 0 else 0
    rest = abs(units)
    codes = []
    while rest:
        width = rest.bit_length()
        term = rest if width <= 4 else rest >> (width - 4) << (width - 4)
        term = min(term, E4M3_UNITS[E4M3_MAX])
        codes.append(sign | E4M3_BY_UNITS[term])
        rest -= term
    if len(codes) > count:
        raise ValueError(f"{units} units need {len(codes)} E4M3 elements, {count} are free")
    return codes + [0] * (count - len(codes))


def set_score(block, key, low, high=0):
    """Key elements whose block results against the selector query are exactly low and high."""
    for half, value in enumerate((Fraction(low), Fraction(high))):
        elements = [0] * MX_BLOCK
        scale = E8M0_ONE
        if value:
            scale = max(136 + floor_log2(abs(value)) - 23, 0)
            units = value * Fraction(2) ** (136 - scale)
            if units.denominator != 1 or scale > 254 or abs(units) >= 1 << 24:
                raise ValueError(f"{value} is not a block result of the selector query")
            high_units, low_units = divmod(abs(int(units)), 256)
            sign = -1 if value < 0 else 1
            elements = (e4m3_terms(sign * high_units, 4) + e4m3_terms(sign * low_units, 4)
                        + [0] * (MX_BLOCK - 8))
        if block_dot(SELECT_HALF, elements, E8M0_ONE, scale).result != fp32_round(value):
            raise AssertionError(f"key {key} dims block {half} does not give {value}")
        block.keys[key][MX_BLOCK * half:MX_BLOCK * (half + 1)] = elements
        block.key_scales[key][half] = scale


def selector_group(rng, block_count):
    group = random_group(rng, [1.0] * block_count)
    group.queries = [SELECT_HALF * 2 for _ in range(TILES)]
    group.query_scales = [[E8M0_ONE, E8M0_ONE] for _ in range(TILES)]
    return group


def fp32_value(value):
    return fp32_fraction(fp32_round(value))


def lower_score(rng, running_max):
    return fp32_value(running_max - Fraction(rng.randrange(2048, 24576), 4096))


def block_max_group(rng):
    """Four blocks, the first two scoring below zero and the last two above it.

    In each pair the first block sets the running max and the second block's max
    lies exactly 2^-9 below it. exp2(-2^-9) still rounds to 1.0, while any score
    below it falls into the next binade, which halves the scale of the
    requantized block and saturates its largest element. That block max is a
    score add whose exact sum is a tie, its parts 24 binades apart, and key 20
    scores a few units in the last place below it.
    """
    group = selector_group(rng, 4)
    pairs = [(-1 - Fraction(6, 1 << 23), -1 - Fraction(8, 1 << 23)),
             (1 + Fraction(1, 1 << 20), 1 + Fraction(7, 1 << 23))]
    for pair, (block_max, later) in enumerate(pairs):
        first, second = group.blocks[2 * pair:2 * pair + 2]
        running_max = block_max + Fraction(1, 512)
        for block in (first, second):
            for key in range(BLOCK_KEYS):
                set_score(block, key, lower_score(rng, running_max))
        set_score(first, 7, running_max)
        set_score(second, 5, block_max, Fraction(-1, 1 << 24))
        set_score(second, 20, later)

        # ties and near ties of parts 24 to 27 binades apart, below the max
        for key, sixty_fourths in zip(range(24, 30), (32, 31, 33, 16, 8, 4)):
            score = lower_score(rng, running_max)
            unit = Fraction(2) ** (floor_log2(abs(score)) - 23)
            set_score(second, key, score, rng.choice((-1, 1)) * unit * Fraction(sixty_fourths, 64))

    set_score(group.blocks[2], 30, Fraction(2) ** -110, 5 * Fraction(2) ** -136)
    return group


def weighted_values(target, exponents=range(18)):
    """E4M3 values v_j with the sum of v_j * 2^-exponents[j] exactly equal to target."""
    codes = []
    rest = Fraction(target)
    for exponent in exponents:
        wanted = abs(rest) * 2 ** exponent
        units = max((units for units in E4M3_MAGNITUDES if Fraction(units, 512) <= wanted), default=0)
        code = E4M3_BY_UNITS[units] | (0x80 if units and rest < 0 else 0)
        codes.append(code)
        rest -= e4m3_value(code) / 2 ** exponent
    if rest:
        raise ValueError(f"{target} is not a weighted sum of {len(codes)} E4M3 values")
    return codes


def halving_group(rng, targets):
    """One block with probabilities 2^-j on keys j = 0 to 17 and 2^-17 again on key 18.

    The running sum is then exactly 2, so every result is its accumulator word
    halved and rounded to BF16. targets gives the V scale and the exact o_d of
    the first dims, and the others keep random values.
    """
    group = selector_group(rng, 1)
    block = group.blocks[0]
    for key in range(BLOCK_KEYS):
        set_score(block, key, -min(key, 17) if key <= 18 else -20)
    for dim, (scale, value) in enumerate(targets):
        block.values[dim][:19] = weighted_values(value) + [0]
        block.value_scales[dim] = scale
    return group


def low_bit_targets(rotation):
    """Every word one low bit above a BF16 tie, bit (dim + rotation) % 15 of the word."""
    targets = []
    for dim in range(HEAD_DIM):
        step = dim + rotation
        sign = -1 if step % 2 else 1
        targets.append((E8M0_ONE + step % 5 - 2,
                        sign * (1 + Fraction(1, 256) + Fraction(2) ** (step % 15 - 23))))
    return targets


def tie_targets():
    """Exact BF16 ties of both parities in dims 0 to 47, BF16 subnormal results in dims 48 to 56."""
    targets = []
    for dim in range(48):
        sign = -1 if dim // 2 % 2 else 1
        targets.append((E8M0_ONE + dim % 5 - 2,
                        sign * (1 + Fraction(dim * 37 % 128, 128) + Fraction(1, 256))))

    # multiples of 2^-133, the smallest BF16 subnormal, from a V scale of 2^-127
    for multiple in (Fraction(5, 2), Fraction(1, 2), Fraction(253, 2), Fraction(3, 2), -Fraction(7, 2),
                     Fraction(255, 2), Fraction(21, 4), -Fraction(403, 4), Fraction(1, 4)):
        targets.append((0, multiple / 32))
    return targets


BF16_LARGEST = (2 - Fraction(1, 128)) * Fraction(2) ** 127
BF16_OVERFLOW = (2 - Fraction(1, 256)) * Fraction(2) ** 127
OVERFLOW_EXPONENTS = [0, 10, 11, 12, 13, 14, 15, 16, 17, 17]


def overflow_targets():
    """Words around (2 - 2^-17) x 2^127, which divided by 1 + 2^-9 is exactly the BF16 overflow tie."""
    tie = 2 - Fraction(1, 1 << 17)
    ulp = Fraction(1, 1 << 23)
    values = [tie, tie - ulp, tie + ulp, 2 - ulp, -tie, -(tie - ulp), 2 - Fraction(1, 256)]
    return [(254, value * Fraction(2) ** 127) for value in values]


def overflow_group(rng):
    """One block whose quotients meet the top of the BF16 range without a NaN event.

    Key 0 has p = 1, keys 1 to 9 have p = 2^-10 to 2^-17 and 2^-17 again, and the
    other keys requantize to 0, so the running sum is exactly 1 + 2^-9. A V scale
    of 2^127 then puts finite accumulator words just below, at and above
    (2 - 2^-8) x 2^127 times the running sum.
    """
    group = selector_group(rng, 1)
    block = group.blocks[0]
    for key in range(BLOCK_KEYS):
        set_score(block, key, -OVERFLOW_EXPONENTS[key] if key < len(OVERFLOW_EXPONENTS) else -20)
    for dim, (scale, value) in enumerate(overflow_targets()):
        block.values[dim][:len(OVERFLOW_EXPONENTS)] = weighted_values(value / Fraction(2) ** (scale - 127),
                                                                      OVERFLOW_EXPONENTS)
        block.value_scales[dim] = scale
    return group


def saturated_query_group(rng):
    """A random group whose query elements are all 448 or -448, so every lane of every tile sees 448."""
    group = random_group(rng, [1.0])
    for row in range(TILES):
        group.queries[row] = [rng.choice((E4M3_MAX, E4M3_NEG_MAX)) for _ in range(HEAD_DIM)]
        group.query_scales[row] = [E8M0_ONE - 11, E8M0_ONE - 11]
    return group


def case_corners(seed):
    """Numeric corners, each checked by check_corners. Groups 3 to 17 walk a low bit through every
    accumulator word, and the last group divides up to the BF16 overflow."""
    rng = random.Random(seed)
    groups = [saturated_query_group(rng), block_max_group(rng), halving_group(rng, tie_targets())]
    groups += [halving_group(rng, low_bit_targets(rotation)) for rotation in range(15)]
    groups.append(overflow_group(rng))
    return groups, [{} for _ in groups]


def compare_key(bits):
    """Unsigned key of an FP32 pattern that orders finite values, as a sign-magnitude compare does."""
    return bits ^ 0xFFFFFFFF if bits & 0x80000000 else bits | 0x80000000


def exp2_exponent(x_bits):
    return (exp2_bf16(x_bits) >> 7) & 0xFF


def is_subnormal(bits):
    return bits & 0x7F800000 == 0 and bits & 0x7FFFFF != 0


def bf16_tie(value):
    """+1 or -1 when value lies exactly halfway between two BF16 numbers and rounds away from or
    toward zero, else 0."""
    tiny = Fraction(1, 1 << 200)
    above = bf16_fraction(bf16_round(value + tiny))
    below = bf16_fraction(bf16_round(value - tiny))
    if above == below:
        return 0
    nearest = bf16_fraction(bf16_round(value))
    return 1 if abs(nearest) > abs(value) else -1


def check_corners(groups, traces):
    """Raise unless every corner that the case is built for occurs in row 0."""
    found = set()
    for group, group_traces in zip(groups, traces):
        if all(code in (E4M3_MAX, E4M3_NEG_MAX) for row in group.queries for code in row):
            found.add("query elements of 448 in every lane")
        row = group_traces[0]

        # score adds
        for block in row.blocks:
            for parts, score in zip(block.score_parts, block.scores):
                sign = "negative" if score >> 31 else "positive"
                if all(parts) and is_subnormal(parts[0]) != is_subnormal(parts[1]):
                    found.add("score add of a normal and a subnormal part")
                if not (parts[0] & 0x7FFFFFFF and parts[1] & 0x7FFFFFFF):
                    continue
                low, high = (abs(fp32_fraction(part)) for part in parts)
                apart = abs(floor_log2(low) - floor_log2(high))
                if 25 <= apart <= 27:
                    found.add("score add of parts 25 to 27 binades apart")
                exact = fp32_fraction(parts[0]) + fp32_fraction(parts[1])
                other = 2 * exact - fp32_fraction(score)
                tie = other != exact and fp32_value(other) == other
                if apart != 24 or not tie or block.first or score != block.block_max:
                    continue
                other = fp32_round(other)
                if exp2_exponent(fp32_sub(other, block.m_new)) != exp2_exponent(fp32_sub(score, block.m_new)):
                    found.add(f"score add tie sets the block scale, {sign}")

            # later scores a few units below the block max
            if block.first or block.block_max == block.m_new:
                continue
            position = block.scores.index(block.block_max)
            for score in block.scores[position + 1:]:
                sign = "negative" if score >> 31 else "positive"
                near = (score ^ block.block_max) >> 4 == 0 and fp32_greater(block.block_max, score)
                order_by_bit_three = (not compare_key(score) & 8
                                      and compare_key(score) | 8 > compare_key(block.block_max))
                lower_binade = exp2_exponent(fp32_sub(score, block.m_new)) != exp2_exponent(
                    fp32_sub(block.block_max, block.m_new))
                if near and order_by_bit_three and lower_binade:
                    found.add(f"later near-equal score below the block max, {sign}")

        # accumulator words and quotients
        for dim, word in enumerate(row.accumulator):
            quotient = bf16_divide(word, row.running_sum)
            for bit in range(15):
                if word >> bit & 1 and bf16_divide(word & ~(1 << bit), row.running_sum) != quotient:
                    found.add(f"accumulator word {dim} bit {bit} decides a rounding")
            exact = fp32_fraction(word) / fp32_fraction(row.running_sum)

            # quotients at the BF16 overflow, from finite words and an unflagged row
            if abs(exact) > BF16_LARGEST:
                sign = "negative" if word >> 31 else "positive"
                next_quotient = (abs(fp32_fraction(word)) + Fraction(2) ** 104) / fp32_fraction(row.running_sum)
                infinite = quotient & 0x7FFF == 0x7F80 and not row.nan
                if abs(exact) == BF16_OVERFLOW and infinite:
                    found.add(f"quotient tie at the BF16 overflow rounds to infinity, {sign}")
                if abs(exact) > BF16_OVERFLOW and infinite:
                    found.add("quotient above the BF16 overflow gives infinity")
                if abs(exact) < BF16_OVERFLOW <= next_quotient and quotient & 0x7FFF == 0x7F7F and not row.nan:
                    found.add(f"quotient one word below the BF16 overflow stays finite, {sign}")
                continue
            kind = "subnormal" if 0 < abs(exact) < Fraction(2) ** -126 else "normal"
            tie = bf16_tie(exact)
            if tie < 0:
                found.add(f"{kind} quotient tie rounded toward zero")
            if kind == "subnormal" and tie == 0 and bf16_fraction(quotient) != exact:
                found.add("inexact subnormal quotient")

    wanted = ({"query elements of 448 in every lane", "score add of a normal and a subnormal part",
               "score add of parts 25 to 27 binades apart", "normal quotient tie rounded toward zero",
               "subnormal quotient tie rounded toward zero", "inexact subnormal quotient",
               "quotient above the BF16 overflow gives infinity"}
              | {f"accumulator word {dim} bit {bit} decides a rounding"
                 for dim in range(HEAD_DIM) for bit in range(15)}
              | {f"{corner}, {sign}" for sign in ("positive", "negative")
                 for corner in ("score add tie sets the block scale",
                                "later near-equal score below the block max",
                                "quotient tie at the BF16 overflow rounds to infinity",
                                "quotient one word below the BF16 overflow stays finite")})
    if wanted - found:
        missing = sorted(wanted - found)
        raise RuntimeError(f"corners case misses {len(missing)} corners: {', '.join(missing[:6])}")


CASES = {
    "minimal": (1, case_minimal),
    "workload": (2, case_workload),
    "short": (3, case_short),
    "specials": (4, case_specials),
    "corners": (5, case_corners),
}

CHECKS = {
    "corners": check_corners,
}


# Files

def case_files(name):
    """Contents of load.hex, expect.hex and info.hex for one case, with its groups and traces."""
    seed, builder = CASES[name]
    groups, expected = builder(seed)
    traces = trace_cluster(groups)
    results = [[trace.results for trace in group_traces] for group_traces in traces]

    # every NaN row must be the intended one, for the intended reason
    for index, group_traces in enumerate(traces):
        nan_rows = {row for row, trace in enumerate(group_traces) if trace.nan}
        if nan_rows != set(expected[index]):
            raise RuntimeError(f"{name} group {index}: NaN rows {sorted(nan_rows)}, "
                               f"expected {sorted(expected[index])}")
        for row, reason in expected[index].items():
            if not any(reason in event for event in group_traces[row].events):
                raise RuntimeError(f"{name} group {index} row {row}: no event '{reason}' "
                                   f"in {group_traces[row].events[:4]}")

    if name in CHECKS:
        CHECKS[name](groups, traces)

    loads = load_beats(groups)
    expects = result_beats(results)
    header = f"// generated by model/gen_cases.py from seed {seed}; do not edit\n"
    files = {
        "load.hex": header + "".join(f"{beat.word():066x}\n" for beat in loads),
        "expect.hex": header + "".join(f"{beat.word():033x}\n" for beat in expects),
        "info.hex": header + "".join(f"{count:08x}\n" for count in
                                     (len(loads), len(expects), len(groups),
                                      sum(len(group.blocks) for group in groups))),
    }
    return files, groups, traces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing, exit 1 on a difference")
    arguments = parser.parse_args()

    failed = False
    for name in arguments.names:
        if name not in CASES:
            parser.error(f"unknown case {name}; known: {', '.join(CASES)}")
        files, groups, _ = case_files(name)
        folder = arguments.out / name
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.is_file() or path.read_text() != text:
                    print(f"{path}: differs from the model")
                    failed = True
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        counts = [int(line, 16) for line in files["info.hex"].splitlines()[1:]]
        print(f"{name}: {counts[0]} load beats, {counts[1]} result beats, "
              f"{counts[2]} groups, {counts[3]} blocks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
