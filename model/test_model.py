"""Checks of the reference model and of the committed bench vectors."""

import functools
import math
import random
import struct
import unittest
from fractions import Fraction

from model import gen_cases
from model.attn_model import (
    BF16_NAN, BF16_ONE, EXP2_TABLE, FP32_NAN, FP32_NEG_ZERO, FP32_ONE, FP32_POS_INF, HEAD_DIM,
    KIND_KEY, KIND_KEY_SCALES, KIND_QUERY, KIND_QUERY_SCALES, KIND_VALUE, KIND_VALUE_SCALES,
    POWER_UP_WORD, TILES, TUSER_GROUP_END, TUSER_GROUP_START, bf16_divide, bf16_fraction,
    block_dot, e4m3_round_saturate, e4m3_units, e4m3_value, e8m0_value, exp2_bf16, exp2_steps,
    fp32_add, fp32_float, fp32_greater, fp32_is_inf, fp32_is_nan, fp32_mul, fp32_mul_bf16,
    fp32_round, fp32_sub, load_beat_from_word, load_beats, parse_load_beats, read_hex_words,
    requantize, result_beats, run_cluster, trace_cluster, trace_row, word_mismatches)

# exp2 constants as the RTL holds them
TABLE = [32768, 33486, 34219, 34968, 35734, 36516, 37316, 38133, 38968, 39821, 40693, 41584,
         42495, 43425, 44376, 45348, 46341, 47356, 48393, 49452, 50535, 51642, 52773, 53928,
         55109, 56316, 57549, 58809, 60097, 61413, 62757, 64132, 65536]

E4M3_MAX = 0x7E
E4M3_NEG_MAX = 0xFE
E4M3_SMALLEST = 0x01
E4M3_NAN = 0x7F


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_bits(value):
    return fp32_bits(value) >> 16


@functools.lru_cache(maxsize=None)
def case_data(name):
    """Files, groups and row traces of one bench case, built once per run."""
    return gen_cases.case_files(name)


def float_to_fp32(value):
    """Python's own rounding of a double to FP32, overflow to Inf."""
    try:
        return fp32_bits(value)
    except OverflowError:
        return fp32_bits(math.copysign(math.inf, value))


class WordChecks:
    def assert_words_equal(self, expected, actual, what="words"):
        mismatches = word_mismatches(expected, actual)
        if mismatches:
            shown = ", ".join(f"[{index}] {want} != {got}" for index, want, got in mismatches[:4])
            self.fail(f"{what}: {len(mismatches)} mismatches, {shown}")


class CheckerTest(unittest.TestCase, WordChecks):
    def test_mismatch_reported(self):
        self.assertEqual(word_mismatches([1, 2, 3], [1, 5, 3]), [(1, 2, 5)])
        self.assertEqual(word_mismatches([1, 2], [1, 2, 7]), [(2, None, 7)])
        self.assertEqual(word_mismatches([0x3F80] * 4, [0x3F80] * 4), [])

    def test_wrong_value_fails(self):
        results = run_cluster(gen_cases.case_minimal(1)[0])
        good = [beat.word() for beat in result_beats(results)]
        bad = list(good)
        bad[17] ^= 1
        with self.assertRaises(AssertionError):
            self.assert_words_equal(good, bad)
        self.assert_words_equal(good, list(good))


class FormatTest(unittest.TestCase):
    def test_e4m3_decode(self):
        self.assertEqual(e4m3_value(E4M3_MAX), 448)
        self.assertEqual(e4m3_value(E4M3_NEG_MAX), -448)
        self.assertEqual(e4m3_value(E4M3_SMALLEST), Fraction(1, 512))
        self.assertEqual(e4m3_value(0x07), Fraction(7, 512))
        self.assertEqual(e4m3_value(0x08), Fraction(1, 64))
        self.assertEqual(e4m3_value(0x38), 1)
        self.assertEqual(e4m3_value(0x80), 0)
        self.assertIsNone(e4m3_value(0x7F))
        self.assertIsNone(e4m3_value(0xFF))

    def test_e8m0_decode(self):
        self.assertEqual(e8m0_value(127), 1)
        self.assertEqual(e8m0_value(0), Fraction(1, 2 ** 127))
        self.assertEqual(e8m0_value(254), 2 ** 127)
        self.assertIsNone(e8m0_value(0xFF))

    def test_e4m3_rounding(self):
        self.assertEqual(e4m3_round_saturate(Fraction(464)), E4M3_MAX)
        self.assertEqual(e4m3_round_saturate(Fraction(10 ** 6)), E4M3_MAX)
        self.assertEqual(e4m3_round_saturate(Fraction(-500)), E4M3_NEG_MAX)
        self.assertEqual(e4m3_round_saturate(Fraction(1, 1024)), 0x00)
        self.assertEqual(e4m3_round_saturate(Fraction(3, 1024)), 0x02)
        self.assertEqual(e4m3_round_saturate(Fraction(17, 16)), 0x38)
        self.assertEqual(e4m3_round_saturate(Fraction(19, 16)), 0x3A)
        for code in range(256):
            if e4m3_units(code) is not None and code != 0x80:
                self.assertEqual(e4m3_round_saturate(e4m3_value(code)), code)


class Fp32Test(unittest.TestCase):
    """FP32 add and multiply against Python's double arithmetic rounded to FP32.

    A double holds the exact product of two FP32 values and a correctly rounded
    sum wide enough that the second rounding to FP32 is exact, so the reference
    is independent of the model's own rounding.
    """

    def random_operand(self, rng):
        kind = rng.randrange(6)
        sign = rng.getrandbits(1) << 31
        if kind == 0:
            return rng.getrandbits(32)
        if kind == 1:
            return sign | rng.getrandbits(23)
        if kind == 2:
            return sign | (rng.randrange(1, 12) << 23) | rng.getrandbits(23)
        if kind == 3:
            return sign | (rng.randrange(240, 255) << 23) | rng.getrandbits(23)
        if kind == 4:
            return sign | (rng.randrange(100, 150) << 23) | rng.getrandbits(23)
        return rng.choice([0, FP32_NEG_ZERO, FP32_POS_INF, FP32_POS_INF | FP32_NEG_ZERO, 1, 0x007FFFFF,
                           0x00800000, 0x7F7FFFFF, FP32_ONE])

    def check(self, operation, reference, a, b, b_shift=0):
        want = reference(fp32_float(a), fp32_float(b << b_shift))
        got = operation(a, b)
        if math.isnan(want):
            self.assertTrue(fp32_is_nan(got), f"{a:08x} {b:08x}: {got:08x}, expected NaN")
        else:
            self.assertEqual(got, float_to_fp32(want), f"{a:08x} {b:08x}")

    def test_add(self):
        rng = random.Random(11)
        for _ in range(20000):
            a = self.random_operand(rng)
            b = self.random_operand(rng)
            self.check(fp32_add, lambda x, y: x + y, a, b)
            self.check(fp32_sub, lambda x, y: x - y, a, b)
            near = a ^ rng.getrandbits(4) ^ 0x80000000
            self.check(fp32_add, lambda x, y: x + y, a, near)

    def test_multiply(self):
        rng = random.Random(12)
        for _ in range(20000):
            a = self.random_operand(rng)
            b = self.random_operand(rng) >> 16
            self.check(fp32_mul_bf16, lambda x, y: x * y, a, b, 16)
            c = self.random_operand(rng)
            self.check(fp32_mul, lambda x, y: x * y, a, c)

    def test_signed_zero(self):
        self.assertEqual(fp32_add(FP32_NEG_ZERO, FP32_NEG_ZERO), FP32_NEG_ZERO)
        self.assertEqual(fp32_add(FP32_NEG_ZERO, 0), 0)
        self.assertEqual(fp32_sub(FP32_ONE, FP32_ONE), 0)
        self.assertEqual(fp32_mul_bf16(FP32_NEG_ZERO, BF16_ONE), FP32_NEG_ZERO)

    def test_compare(self):
        self.assertFalse(fp32_greater(0, FP32_NEG_ZERO))
        self.assertFalse(fp32_greater(FP32_NEG_ZERO, 0))
        self.assertFalse(fp32_greater(FP32_NAN, FP32_ONE))
        self.assertFalse(fp32_greater(FP32_ONE, FP32_NAN))
        self.assertTrue(fp32_greater(FP32_ONE, 0))

    def test_divide(self):
        self.assertEqual(bf16_divide(FP32_ONE, fp32_bits(3.0)), 0x3EAB)
        self.assertEqual(bf16_divide(fp32_bits(2.0), fp32_bits(3.0)), 0x3F2B)
        self.assertEqual(bf16_divide(0x3F808000, FP32_ONE), 0x3F80)
        self.assertEqual(bf16_divide(0x3F818000, FP32_ONE), 0x3F82)
        self.assertEqual(bf16_divide(0x3F808001, FP32_ONE), 0x3F81)
        self.assertEqual(bf16_divide(FP32_NEG_ZERO, FP32_ONE), 0x8000)
        self.assertEqual(bf16_divide(0x00000001, FP32_ONE), 0x0000)
        self.assertEqual(bf16_divide(0x7F7FFFFF, FP32_ONE), 0x7F80)

    def test_divide_overflow_boundary(self):
        """Quotients around (2 - 2^-8) x 2^127, where BF16 rounds to infinity."""
        self.assertEqual(bf16_divide(0x7F7F7FFF, FP32_ONE), 0x7F7F)
        self.assertEqual(bf16_divide(0x7F7F8000, FP32_ONE), 0x7F80)
        self.assertEqual(bf16_divide(0xFF7F8000, FP32_ONE), 0xFF80)
        running_sum = fp32_bits(1 + 2.0 ** -9)
        self.assertEqual(bf16_divide(0x7F7FFFC0, running_sum), 0x7F80)
        self.assertEqual(bf16_divide(0x7F7FFFBF, running_sum), 0x7F7F)
        self.assertEqual(bf16_divide(0x7F7F8000, running_sum), 0x7F7F)


class DotTest(unittest.TestCase):
    """The 42-bit window on full cancellation, the smallest subnormals and 32 x 448^2."""

    def dot(self, a, b, scale_a=127, scale_b=127):
        return block_dot(a + [0] * (32 - len(a)), b + [0] * (32 - len(b)), scale_a, scale_b)

    def test_window_exact(self):
        with self.subTest("full cancellation"):
            result = self.dot([E4M3_MAX, E4M3_MAX, E4M3_SMALLEST], [E4M3_MAX, E4M3_NEG_MAX, E4M3_SMALLEST])
            self.assertEqual(result.window_sum, 1)
            self.assertEqual(result.result, fp32_bits(2.0 ** -18))
            scaled = self.dot([E4M3_MAX, E4M3_MAX, E4M3_SMALLEST], [E4M3_MAX, E4M3_NEG_MAX, E4M3_SMALLEST],
                              127 + 9, 127 + 9)
            self.assertEqual(scaled.result, FP32_ONE)

        with self.subTest("exact zero is positive"):
            result = self.dot([E4M3_NEG_MAX, E4M3_NEG_MAX], [E4M3_MAX, E4M3_NEG_MAX])
            self.assertEqual(result.window_sum, 0)
            self.assertEqual(result.result, 0)

        with self.subTest("smallest subnormal products"):
            self.assertEqual(self.dot([E4M3_SMALLEST], [E4M3_SMALLEST]).window_sum, 1)
            all_smallest = self.dot([E4M3_SMALLEST] * 32, [E4M3_SMALLEST] * 32)
            self.assertEqual(all_smallest.window_sum, 32)
            self.assertEqual(all_smallest.result, fp32_bits(2.0 ** -13))
            subnormal = self.dot([E4M3_SMALLEST], [E4M3_SMALLEST], 66, 66)
            self.assertEqual(subnormal.result, 0x00000200)
            self.assertEqual(self.dot([E4M3_SMALLEST], [E4M3_SMALLEST], 0, 0).result, 0)
            self.assertEqual(self.dot([E4M3_SMALLEST], [0x81], 0, 0).result, FP32_NEG_ZERO)
            self.assertEqual(self.dot([E4M3_SMALLEST], [E4M3_SMALLEST], 0, 127 - 4).result, 0x00000001)

        with self.subTest("32 products of 448 x 448"):
            largest = self.dot([E4M3_MAX] * 32, [E4M3_MAX] * 32)
            self.assertEqual(largest.window_sum, 32 * 448 * 448 * 2 ** 18)
            self.assertEqual(largest.window_sum.bit_length(), 41)
            self.assertEqual(largest.result, fp32_bits(6422528.0))
            self.assertFalse(largest.overflow)
            negative = self.dot([E4M3_NEG_MAX] * 32, [E4M3_MAX] * 32)
            self.assertEqual(negative.window_sum, -largest.window_sum)
            self.assertEqual(negative.result, fp32_bits(-6422528.0))
            overflow = self.dot([E4M3_MAX] * 32, [E4M3_MAX] * 32, 0xFE, 127 + 100)
            self.assertTrue(overflow.overflow)
            self.assertEqual(overflow.result, FP32_POS_INF)

    def test_nan_events(self):
        self.assertTrue(self.dot([E4M3_NAN], [0x38]).nan)
        self.assertTrue(self.dot([0x38], [0xFF]).nan)
        self.assertTrue(self.dot([0x38], [0x38], 0xFF, 127).nan)
        self.assertTrue(self.dot([0x38], [0x38], 127, 0xFF).nan)
        self.assertFalse(self.dot([0x38], [0x38], 0xFE, 0).nan)

    def test_random_against_fractions(self):
        rng = random.Random(13)
        codes = [code for code in range(256) if e4m3_units(code) is not None]
        for _ in range(300):
            a = [rng.choice(codes) for _ in range(32)]
            b = [rng.choice(codes) for _ in range(32)]
            scale_a = rng.randrange(90, 160)
            scale_b = rng.randrange(90, 160)
            exact = sum(e4m3_value(x) * e4m3_value(y) for x, y in zip(a, b))
            exact *= e8m0_value(scale_a) * e8m0_value(scale_b)
            self.assertEqual(block_dot(a, b, scale_a, scale_b).result, fp32_round(exact))


class Exp2Test(unittest.TestCase):
    def test_table(self):
        self.assertEqual(EXP2_TABLE, TABLE)
        self.assertTrue(all(low < high for low, high in zip(TABLE, TABLE[1:])))

    def test_polynomial_range(self):
        values = []
        for index in range(32):
            for fraction in range(32):
                step = TABLE[index + 1] - TABLE[index]
                values.append(TABLE[index] + ((step * fraction + 16) >> 5))
        self.assertTrue(all(low <= high for low, high in zip(values, values[1:])))
        self.assertEqual(min(values), 32768)
        self.assertEqual(max(values), 65492)
        self.assertLessEqual(max(values), 65535)

    def test_zero(self):
        self.assertEqual(exp2_bf16(0), BF16_ONE)
        self.assertEqual(exp2_bf16(FP32_NEG_ZERO), BF16_ONE)

    def test_monotonic_over_every_input(self):
        previous = 0
        for clamped in range(-131072, 1):
            result = exp2_bf16(fp32_bits(clamped / 1024))
            self.assertGreaterEqual(result, previous)
            self.assertLessEqual(result, BF16_ONE)
            previous = result

    def test_accuracy(self):
        for clamped in range(-126 * 1024, 1, 37):
            x = clamped / 1024
            value = float(bf16_fraction(exp2_bf16(fp32_bits(x))))
            self.assertLess(abs(value - 2.0 ** x), 2.0 ** x * 2.0 ** -7, x)

    def test_clamp_and_specials(self):
        self.assertEqual(exp2_bf16(fp32_bits(-126.0)), 0x0080)
        self.assertEqual(exp2_bf16(fp32_bits(-127.0)), 0)
        self.assertEqual(exp2_bf16(fp32_bits(-1000.0)), 0)
        self.assertEqual(exp2_steps(fp32_bits(-1000.0)).clamped, -131072)
        self.assertEqual(exp2_bf16(FP32_POS_INF | FP32_NEG_ZERO), 0)
        self.assertEqual(exp2_bf16(FP32_NAN), 0)
        self.assertEqual(exp2_bf16(fp32_bits(-1.0)), bf16_bits(0.5))
        self.assertEqual(exp2_bf16(fp32_bits(-2.0 ** -20)), BF16_ONE)


class RequantizeTest(unittest.TestCase):
    def test_scale_rule(self):
        code, codes = requantize([BF16_ONE, bf16_bits(0.5), 0], BF16_ONE)
        self.assertEqual(code, 119)
        self.assertEqual(codes, [0x78, 0x70, 0x00])
        code, codes = requantize([0x3F7F], 0x3F7F)
        self.assertEqual(code, 118)
        self.assertEqual(codes, [E4M3_MAX])
        self.assertEqual(requantize([0, 0], 0), (0, [0, 0]))
        self.assertEqual(requantize([0x0080], 0x0080)[0], 0)

    def test_pmax_is_largest_probability(self):
        for name in ("workload", "specials"):
            for traces in case_data(name)[2]:
                for trace in traces:
                    for block in trace.blocks:
                        largest = max(block.probabilities, key=lambda word: bf16_fraction(word))
                        self.assertEqual(block.pmax, largest)


def clean_group(rng, blocks=1):
    return gen_cases.random_group(rng, [1.0] * blocks)


class RowTest(unittest.TestCase, WordChecks):
    def test_rescale_is_one_when_max_unchanged(self):
        group = gen_cases.random_group(random.Random(21), [1.2, 0.5])
        seen = 0
        for row in range(TILES):
            second = trace_row(group.queries[row], group.query_scales[row], group.blocks).blocks[1]
            if second.m_new == second.m_old:
                self.assertEqual(second.rescale, BF16_ONE)
                seen += 1
            else:
                self.assertLess(bf16_fraction(second.rescale), 1)
        self.assertGreater(seen, 0)

    def test_running_sum_at_least_one(self):
        for name in gen_cases.CASES:
            for traces in case_data(name)[2]:
                for trace in traces:
                    if not trace.nan:
                        self.assertGreaterEqual(fp32_float(trace.running_sum), 1.0)

    def test_first_block_select(self):
        """A group's first block ignores whatever the accumulator held."""
        rng = random.Random(22)
        group = clean_group(rng, 2)
        reference = trace_row(group.queries[0], group.query_scales[0], group.blocks, [0] * HEAD_DIM, 0)
        for leftover in (POWER_UP_WORD, FP32_POS_INF, FP32_NAN, FP32_NEG_ZERO | FP32_POS_INF):
            trace = trace_row(group.queries[0], group.query_scales[0], group.blocks,
                              [leftover] * HEAD_DIM, leftover)
            self.assertFalse(trace.nan)
            self.assert_words_equal(reference.results, trace.results, f"after {leftover:08x}")

        # a clear by multiplying with 0 would have turned these into NaN
        output = reference.blocks[0].outputs[0]
        self.assertTrue(fp32_is_nan(fp32_add(fp32_mul_bf16(FP32_POS_INF, 0), output)))
        self.assertTrue(fp32_is_nan(fp32_add(fp32_mul_bf16(POWER_UP_WORD, 0), output)))

    def test_clean_group_after_overflow(self):
        groups = case_data("specials")[1]
        overflow, clean = groups[7], groups[8]
        traces = trace_cluster([overflow, clean])
        for trace in traces[0]:
            self.assertTrue(trace.nan)
            self.assertTrue(fp32_is_inf(trace.accumulator[5]))
        alone = run_cluster([clean])[0]
        for row in range(TILES):
            self.assertFalse(traces[1][row].nan)
            self.assert_words_equal(alone[row], traces[1][row].results, f"row {row}")

    def test_nan_per_group(self):
        """A NaN marks its own group only, in either order across a boundary."""
        rng = random.Random(23)
        last_value = clean_group(rng, 2)
        last_value.blocks[-1].values[HEAD_DIM - 1][31] = E4M3_NAN
        first_key = clean_group(rng, 2)
        first_key.blocks[0].keys[0][0] = E4M3_NAN
        clean = clean_group(rng, 1)
        clean_alone = run_cluster([clean])[0]

        results = run_cluster([last_value, clean])
        self.assertTrue(all(word == BF16_NAN for row in results[0] for word in row))
        for row in range(TILES):
            self.assert_words_equal(clean_alone[row], results[1][row])

        results = run_cluster([clean, first_key])
        for row in range(TILES):
            self.assert_words_equal(clean_alone[row], results[0][row])
        self.assertTrue(all(word == BF16_NAN for row in results[1] for word in row))

    def test_query_nan_marks_own_row(self):
        group = clean_group(random.Random(24))
        group.queries[3][40] = E4M3_NAN
        results = run_cluster([group])[0]
        self.assertEqual(results[3], [BF16_NAN] * HEAD_DIM)
        self.assertTrue(all(word != BF16_NAN for row in (0, 1, 2, 4, 5, 6, 7) for word in results[row]))

    def test_window_group_values(self):
        rows = case_data("specials")[2][10]
        parts = [[parts[0] for parts in rows[row].blocks[0].score_parts] for row in range(TILES)]
        self.assertEqual(parts[0][0], FP32_ONE)
        self.assertEqual(parts[1][1], FP32_ONE)
        self.assertEqual(parts[2][2], fp32_bits(6.125))
        self.assertEqual(parts[3][2], fp32_bits(-6.125))
        self.assertEqual(parts[4][3], fp32_bits(2.0))
        self.assertEqual(rows[1].blocks[0].scores[4], fp32_bits(2.0 ** -128))
        self.assertEqual(rows[3].blocks[0].scores[4] & FP32_NEG_ZERO, FP32_NEG_ZERO)
        for row in range(5):
            self.assertGreater(max(rows[row].blocks[0].quantized[:4]), 0x30)

    def test_bf16_overflow_group(self):
        """Infinite quotients from finite words leave the row unflagged."""
        rows = case_data("corners")[2][-1]
        for trace in rows:
            self.assertFalse(trace.nan)
            self.assertEqual(trace.running_sum, fp32_bits(1 + 2.0 ** -9))
            self.assertFalse(any(fp32_is_inf(word) for word in trace.accumulator))
            self.assertEqual(trace.results[:7], [0x7F80, 0x7F7F, 0x7F80, 0x7F80, 0xFF80, 0xFF7F, 0x7F7F])

    def test_corner_check_fails_without_a_corner(self):
        _, groups, traces = case_data("corners")
        gen_cases.check_corners(groups, traces)
        with self.assertRaisesRegex(RuntimeError, "BF16 overflow"):
            gen_cases.check_corners(groups[:-1], traces[:-1])


class StreamTest(unittest.TestCase, WordChecks):
    def test_load_order(self):
        groups = gen_cases.case_short(gen_cases.CASES["short"][0])[0]
        beats = load_beats(groups)
        position = 0
        for group in groups:
            kinds = [KIND_QUERY] * 16 + [KIND_QUERY_SCALES]
            kinds += ([KIND_KEY] * 64 + [KIND_KEY_SCALES] * 2 + [KIND_VALUE] * 64
                      + [KIND_VALUE_SCALES] * 2) * len(group.blocks)
            chunk = beats[position:position + len(kinds)]
            self.assertEqual([beat.tuser & 7 for beat in chunk], kinds)
            self.assertEqual([index for index, beat in enumerate(chunk) if beat.tuser & TUSER_GROUP_START], [0])
            self.assertEqual([index for index, beat in enumerate(chunk) if beat.tuser & TUSER_GROUP_END],
                             [len(kinds) - 1])
            self.assertEqual([index for index, beat in enumerate(chunk) if beat.tlast],
                             [17 + 132 * block + 131 for block in range(len(group.blocks))])
            position += len(kinds)
        self.assertEqual(position, len(beats))
        self.assertEqual(parse_load_beats(beats), groups)

    def test_load_contents(self):
        group = gen_cases.case_minimal(1)[0][0]
        beats = load_beats([group])
        self.assertEqual(beats[5].tdata.to_bytes(32, "little"), bytes(group.queries[2][32:]))
        self.assertEqual(beats[16].tdata.to_bytes(32, "little")[6:8], bytes(group.query_scales[3]))
        block = group.blocks[0]
        self.assertEqual(beats[17 + 2 * 9 + 1].tdata.to_bytes(32, "little"), bytes(block.keys[9][32:]))
        self.assertEqual(beats[17 + 65].tdata.to_bytes(32, "little")[2:4], bytes(block.key_scales[17]))
        self.assertEqual(beats[17 + 66 + 40].tdata.to_bytes(32, "little"), bytes(block.values[40]))
        self.assertEqual(beats[17 + 131].tdata.to_bytes(32, "little")[3], block.value_scales[35])

    def test_result_order(self):
        results = [[[(row << 8) | dim for dim in range(HEAD_DIM)] for row in range(TILES)]]
        beats = result_beats(results)
        self.assertEqual(len(beats), 64)
        self.assertEqual([beat.tlast for beat in beats], [0] * 63 + [1])
        beat = beats[8 * 5 + 3]
        self.assertEqual([(beat.tdata >> (16 * lane)) & 0xFFFF for lane in range(8)],
                         [(5 << 8) | (24 + lane) for lane in range(8)])

    def test_committed_cases_are_current(self):
        for name in gen_cases.CASES:
            files, groups, _ = case_data(name)
            folder = gen_cases.CASES_DIR / name
            for file_name, text in files.items():
                path = folder / file_name
                self.assertTrue(path.is_file(), f"{path} is missing")
                self.assertEqual(path.read_text(), text, f"{path} differs from the model")
            info = read_hex_words(folder / "info.hex")
            loads = [load_beat_from_word(word) for word in read_hex_words(folder / "load.hex")]
            self.assertEqual(info[0], len(loads))
            self.assertEqual(info[1], len(read_hex_words(folder / "expect.hex")))
            self.assertEqual(info[2], len(groups))
            self.assertEqual(parse_load_beats(loads), groups)


if __name__ == "__main__":
    unittest.main()
