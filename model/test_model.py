# Reference model tests

import contextlib
import io
import os
import random
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

import gen_cases
import mte_model as mte

ONE = 0x3F800000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
NEGATIVE_ZERO = 0x80000000


def pack_beat(slices):
    """Pack {slice: [8 codes]} into a beat, other bytes zero."""
    beat = 0
    for index, codes in slices.items():
        for lane, code in enumerate(codes):
            beat |= code << (64 * index + 8 * lane)
    return beat


def nearest_fp32(exact):
    """Pick the FP32 nearest to a rational by distance, ties to the even code."""
    guess = mte.fp32_bits(float(exact))
    candidates = [guess - 1, guess, guess + 1]
    best = min(candidates, key=lambda bits: (abs(mte.fp32_value(bits) - exact), bits & 1))
    return best


class Fp8Decode(unittest.TestCase):

    def test_e4m3_normal(self):
        self.assertEqual(mte.fp8_decode(0x38, mte.E4M3), (0, 8, 0))
        self.assertEqual(mte.fp8_decode(0xC4, mte.E4M3), (1, 12, 1))
        self.assertEqual(mte.fp8_value(0xC4, mte.E4M3), Fraction(-3))

    def test_e4m3_extremes(self):
        self.assertEqual(mte.fp8_decode(0x08, mte.E4M3), (0, 8, -6))
        self.assertEqual(mte.fp8_value(0x08, mte.E4M3), Fraction(1, 64))
        self.assertEqual(mte.fp8_decode(0x7E, mte.E4M3), (0, 14, 8))
        self.assertEqual(mte.fp8_value(0x7E, mte.E4M3), Fraction(448))

    def test_e4m3_nan_saturates(self):
        self.assertEqual(mte.fp8_decode(0x7F, mte.E4M3), (0, 14, 8))
        self.assertEqual(mte.fp8_value(0xFF, mte.E4M3), Fraction(-448))

    def test_e4m3_zero_and_subnormal(self):
        for code in (0x00, 0x80, 0x01, 0x07, 0x87):
            self.assertIsNone(mte.fp8_decode(code, mte.E4M3), hex(code))

    def test_e5m2_normal(self):
        self.assertEqual(mte.fp8_decode(0x3C, mte.E5M2), (0, 8, 0))
        self.assertEqual(mte.fp8_decode(0xC5, mte.E5M2), (1, 10, 2))
        self.assertEqual(mte.fp8_value(0xC5, mte.E5M2), Fraction(-5))

    def test_e5m2_extremes(self):
        self.assertEqual(mte.fp8_decode(0x04, mte.E5M2), (0, 8, -14))
        self.assertEqual(mte.fp8_value(0x04, mte.E5M2), Fraction(1, 2 ** 14))
        self.assertEqual(mte.fp8_value(0x7B, mte.E5M2), Fraction(57344))

    def test_e5m2_inf_nan_saturate(self):
        for code in (0x7C, 0x7D, 0x7E, 0x7F):
            self.assertEqual(mte.fp8_decode(code, mte.E5M2), (0, 14, 15), hex(code))
        self.assertEqual(mte.fp8_value(0xFC, mte.E5M2), Fraction(-57344))

    def test_e5m2_zero_and_subnormal(self):
        for code in (0x00, 0x80, 0x01, 0x03, 0x83):
            self.assertIsNone(mte.fp8_decode(code, mte.E5M2), hex(code))


class ColumnPass(unittest.TestCase):

    def test_single_product(self):
        # 1.0 * 1.0 sits at bit 26 of the window
        self.assertEqual(mte.column_pass([0x38] + [0] * 7, [0x38] + [0] * 7, 0, 0), (1 << 26, 0))

    def test_emax_is_largest_exponent(self):
        # 2.0 * 3.0 (E4M3) against 1.0 * 1.0: P=96 at E=2 and P=64 at E=0 shifted by 2
        total, emax = mte.column_pass([0x38, 0x40], [0x38, 0x44], 0, 0)
        self.assertEqual(emax, 2)
        self.assertEqual(total, (96 << 20) + (64 << 18))

    def test_zero_products(self):
        total, emax = mte.column_pass([0x38, 0x00, 0x05], [0x00, 0x38, 0x38], 0, 0)
        self.assertEqual((total, emax), (0, None))

    def test_window_shift_27_keeps_one_bit(self):
        # 1.0 * 1.0 plus -(1.75 * 2^-14) * (1.75 * 2^-13): P=196, E=-27, 196 >> 7 = 1
        total, emax = mte.column_pass([0x3C, 0x87], [0x3C, 0x0B], 1, 1)
        self.assertEqual((total, emax), ((1 << 26) - 1, 0))

    def test_window_shift_28_drops(self):
        # same small product at E=-28 is 28 bits below the maximum
        total, emax = mte.column_pass([0x3C, 0x87], [0x3C, 0x07], 1, 1)
        self.assertEqual((total, emax), (1 << 26, 0))

    def test_truncation_is_on_magnitude(self):
        # a negative product truncates towards zero, not towards minus infinity
        total, emax = mte.column_pass([0x87, 0x3C], [0x0B, 0xBC], 1, 1)
        self.assertEqual((total, emax), (-(1 << 26) - 1, 0))

    def test_exact_cancellation(self):
        total, emax = mte.column_pass([0x38, 0xB8], [0x4E, 0x4E], 0, 0)
        self.assertEqual((total, emax), (0, 2))
        self.assertEqual(mte.accumulate(0, total, emax), 0)

    def test_mixed_formats(self):
        # E4M3 448 times E5M2 57344 is the largest product, P=196 at E=23
        total, emax = mte.column_pass([0x7F], [0x7F], 0, 1)
        self.assertEqual((total, emax), (196 << 20, 23))
        self.assertEqual(mte.fp32_value(mte.accumulate(0, total, emax)), Fraction(448 * 57344))


class Accumulate(unittest.TestCase):

    def test_add_exact(self):
        # 1.0 + 1.0 * 1.0 = 2.0
        self.assertEqual(mte.accumulate(ONE, 1 << 26, 0), 0x40000000)

    def test_cancel_to_positive_zero(self):
        self.assertEqual(mte.accumulate(0xBF800000, 1 << 26, 0), 0)

    def test_tie_stays_even(self):
        # 1.0 + 2^-24 is half an ulp above an even significand
        self.assertEqual(mte.accumulate(ONE, 1 << 26, -24), ONE)

    def test_tie_rounds_up_to_even(self):
        self.assertEqual(mte.accumulate(0x3F800001, 1 << 26, -24), 0x3F800002)
        self.assertEqual(mte.accumulate(ONE, 3 << 26, -24), 0x3F800002)

    def test_tie_negative(self):
        self.assertEqual(mte.accumulate(0xBF800001, -(1 << 26), -24), 0xBF800002)

    def test_above_tie_rounds_up(self):
        self.assertEqual(mte.accumulate(ONE, (1 << 26) + 1, -24), 0x3F800001)

    def test_all_zero_pass_keeps_acc(self):
        self.assertEqual(mte.accumulate(0x40490FDB, 0, None), 0x40490FDB)

    def test_random_against_rational(self):
        rng = random.Random(7)
        for _ in range(2000):
            acc = rng.choice([0, 0x80000000]) | rng.randrange(0x20000000, 0x5F000000)
            total = rng.randrange(-(1 << 31), 1 << 31)
            emax = rng.randrange(-28, 32)
            exact = mte.fp32_value(acc) + Fraction(total) * Fraction(2) ** (emax - 26)
            self.assertEqual(mte.accumulate(acc, total, emax), nearest_fp32(exact),
                             f"{acc:08x} {total} {emax}")

    def test_range_assertion(self):
        with self.assertRaises(AssertionError):
            mte.accumulate(0x7F7FFFFF, 1 << 26, 127)


class Fma(unittest.TestCase):

    def test_exact(self):
        self.assertEqual(mte.fma32(0x40000000, 0x40400000, ONE), 0x40E00000)

    def test_tie_to_even_single_rounding(self):
        # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24, a tie on an even significand
        a = 0x3F800800
        self.assertEqual(mte.fma32(a, a, 0), 0x3F801000)

        # adding 2^-23 makes it a tie on an odd one; two roundings would give 0x3F801001
        self.assertEqual(mte.fma32(a, a, 0x34000000), 0x3F801002)

    def test_tiny_flush(self):
        self.assertEqual(mte.fma32(0x0D800000, 0x30800000, 0), 0)
        self.assertEqual(mte.fma32(0x8D800000, 0x30800000, 0), NEGATIVE_ZERO)

    def test_rounds_up_to_min_normal(self):
        # 2^-126 - 2^-151 rounds to 2^-126 before the flush is judged
        self.assertEqual(mte.fma32(0x0D800000, 0xA6000000, 0x00800000), 0x00800000)

    def test_just_below_min_normal_flushes(self):
        # 2^-126 - 2^-150 is exact in 24 bits, so it stays below and flushes
        self.assertEqual(mte.fma32(0x0D800000, 0xA6800000, 0x00800000), 0)

    def test_overflow(self):
        self.assertEqual(mte.fma32(0x7F000000, 0x40800000, 0), POSITIVE_INF)
        self.assertEqual(mte.fma32(0xFF000000, 0x40800000, ONE), NEGATIVE_INF)

    def test_overflow_after_rounding(self):
        # largest finite plus half an ulp is a tie on an odd significand
        self.assertEqual(mte.fma32(0x73000000, ONE, 0x7F7FFFFF), POSITIVE_INF)
        self.assertEqual(mte.fma32(0x72FFFFFF, ONE, 0x7F7FFFFF), 0x7F7FFFFF)

    def test_nan_results(self):
        self.assertEqual(mte.fma32(POSITIVE_INF, 0, ONE), mte.QUIET_NAN)
        self.assertEqual(mte.fma32(0x80000000, NEGATIVE_INF, ONE), mte.QUIET_NAN)
        self.assertEqual(mte.fma32(POSITIVE_INF, 0x00000001, ONE), mte.QUIET_NAN)
        self.assertEqual(mte.fma32(POSITIVE_INF, ONE, NEGATIVE_INF), mte.QUIET_NAN)
        self.assertEqual(mte.fma32(0xFFC12345, ONE, ONE), mte.QUIET_NAN)
        self.assertEqual(mte.fma32(ONE, ONE, 0x7F800001), mte.QUIET_NAN)

    def test_infinite_results(self):
        self.assertEqual(mte.fma32(POSITIVE_INF, 0xBF800000, ONE), NEGATIVE_INF)
        self.assertEqual(mte.fma32(0x7F7FFFFF, 0x7F7FFFFF, NEGATIVE_INF), NEGATIVE_INF)

    def test_zero_signs(self):
        self.assertEqual(mte.fma32(0, ONE, NEGATIVE_ZERO), 0)
        self.assertEqual(mte.fma32(NEGATIVE_ZERO, ONE, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(mte.fma32(0xBF800000, 0, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(mte.fma32(NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO), 0)
        self.assertEqual(mte.fma32(ONE, ONE, 0xBF800000), 0)
        self.assertEqual(mte.fma32(0xBF800000, ONE, ONE), 0)

    def test_random_against_rational(self):
        rng = random.Random(11)
        for _ in range(2000):
            operands = [rng.choice([0, 0x80000000]) | rng.randrange(0x30000000, 0x50000000)
                        for _ in range(3)]
            a, b, c = operands
            exact = mte.fp32_value(a) * mte.fp32_value(b) + mte.fp32_value(c)
            expected = nearest_fp32(exact) if exact else 0
            self.assertEqual(mte.fma32(a, b, c), expected, f"{a:08x} {b:08x} {c:08x}")

    def test_zero_product_returns_addend(self):
        self.assertEqual(mte.fma32(0, 0x7F7FFFFF, 0xC0490FDB), 0xC0490FDB)

    def test_subnormal_input_is_zero(self):
        # 2^-127 * 2^127 would add 1.0 if the subnormal were kept
        self.assertEqual(mte.fma32(0x00400000, 0x7F000000, ONE), ONE)
        self.assertEqual(mte.fma32(NEGATIVE_ZERO, ONE, 0x00000001), 0)
        self.assertEqual(mte.fma32(NEGATIVE_ZERO, ONE, 0x80000001), NEGATIVE_ZERO)
        self.assertEqual(mte.fma32(0, ONE, 0x80000001), 0)
        self.assertEqual(mte.fma32(ONE, 0x80000001, 0x80400000), NEGATIVE_ZERO)


class Engine(unittest.TestCase):

    def random_beats(self, seed, ksteps):
        rng = random.Random(seed)
        a_beats = [rng.getrandbits(256) for _ in range(2 * ksteps)]
        b_beats = [rng.getrandbits(512) for _ in range(ksteps)]
        return a_beats, b_beats

    def test_forward_single_product(self):
        # out[5][2] = A2 row 1 lane 3 times B column 2 lane 3 = 2.0 * 3.0
        a1 = 0
        a2 = pack_beat({1: [0, 0, 0, 0x40, 0, 0, 0, 0]})
        b = pack_beat({2: [0, 0, 0, 0x44, 0, 0, 0, 0]})
        block = mte.run_block(0, 1, [a1, a2], [b], 8)
        expected = [[0] * 8 for _ in range(8)]
        expected[5][2] = 0x40C00000
        self.assertEqual(block, expected)

    def test_weight_gradient_single_product(self):
        # out[2][5] = B row 2 times A2 column 1 in the weight-gradient pass
        a2 = pack_beat({1: [0, 0, 0, 0x40, 0, 0, 0, 0]})
        b = pack_beat({2: [0, 0, 0, 0x44, 0, 0, 0, 0]})
        block = mte.run_block(mte.MODE_PASS, 1, [0, a2], [b], 8)
        self.assertEqual(block[2][5], 0x40C00000)
        self.assertEqual(sum(1 for row in block for word in row if word), 1)

    def test_transpose_relation(self):
        for mode in (0, 2, 4, 6):
            for lanes in (8, 4):
                a_beats, b_beats = self.random_beats(mode * 10 + lanes, 3)
                forward = mte.run_block(mode, 3, a_beats, b_beats, lanes)
                gradient = mte.run_block(mode | mte.MODE_PASS, 3, a_beats, b_beats, lanes)
                transposed = [[forward[j][i] for j in range(8)] for i in range(8)]
                self.assertEqual(gradient, transposed, f"mode {mode} lanes {lanes}")

    def test_lanes4_rounds_each_pass(self):
        # lanes 0..3 give 1 + 2^-24 and lanes 4..7 give 2^-24 (E5M2 1.0 and 2^-12)
        codes = [0x3C, 0x0C, 0, 0, 0x0C, 0, 0, 0]
        a1 = pack_beat({0: codes})
        b = pack_beat({0: codes})
        mode = mte.MODE_FMT_A | mte.MODE_FMT_B
        self.assertEqual(mte.run_block(mode, 1, [a1, 0], [b], 8)[0][0], 0x3F800001)
        self.assertEqual(mte.run_block(mode, 1, [a1, 0], [b], 4)[0][0], ONE)

    def test_first_kstep_starts_from_zero(self):
        # two blocks of two k-steps, each k-step adds 8 * 1.0 to out[0][0]
        a1 = pack_beat({0: [0x38] * 8})
        b = pack_beat({0: [0x38] * 8})
        for lanes in (8, 4):
            beats = mte.run_job(0, 2, 2, 0, 0, [a1, 0] * 4, [b] * 4, [], lanes)
            self.assertEqual(len(beats), 16)
            self.assertEqual(beats[1] & 0xFFFFFFFF, 0x41800000, f"lanes {lanes}")
            self.assertEqual(beats[9] & 0xFFFFFFFF, 0x41800000, f"lanes {lanes}")

    def test_drain_order(self):
        # row i of the forward block holds 1.0 * (i + 1) in word 0
        row_codes = [0x38, 0x40, 0x44, 0x48, 0x4A, 0x4C, 0x4E, 0x50]
        a1 = pack_beat({i: [row_codes[i]] + [0] * 7 for i in range(4)})
        a2 = pack_beat({i: [row_codes[i + 4]] + [0] * 7 for i in range(4)})
        b = pack_beat({0: [0x38] + [0] * 7})
        beats = mte.run_job(0, 1, 1, 0, 0, [a1, a2], [b], [], 8)
        words = [mte.fp32_value(beat & 0xFFFFFFFF) for beat in beats]
        self.assertEqual(words, [5, 1, 6, 2, 7, 3, 8, 4])

    def test_update_pairing(self):
        # gradients g = rho[n] + 1 in word 0 of beat n, zero elsewhere; w = 0, m = 0
        row_codes = [0x38, 0x40, 0x44, 0x48, 0x4A, 0x4C, 0x4E, 0x50]
        b = pack_beat({i: [row_codes[i]] + [0] * 7 for i in range(8)})
        a1 = pack_beat({0: [0x38] + [0] * 7})
        mode = mte.MODE_PASS | mte.MODE_UPDATE
        wmr = [0] * 64
        wmw = mte.run_job(mode, 1, 1, ONE, 0x3E800000, [a1, 0], [b], wmr, 8)
        self.assertEqual(len(wmw), 64)

        # m' = g and w' = -0.25 * g
        self.assertEqual(wmw[0], 0x40A00000_BFA00000)
        self.assertEqual(wmw[8], 0x3F800000_BE800000)
        self.assertEqual(wmw[56], 0x40800000_BF800000)
        self.assertEqual(wmw[1], 0)

    def test_update_fma_chain(self):
        # m = 2.0, w = 1.0, g = 1.0, beta = 0.5, eta = 0.25: m' = 2.0, w' = 0.5
        b = pack_beat({4: [0x38] + [0] * 7})
        a1 = pack_beat({0: [0x38] + [0] * 7})
        mode = mte.MODE_PASS | mte.MODE_UPDATE
        wmr = [0x40000000_3F800000] * 64
        wmw = mte.run_job(mode, 1, 1, 0x3F000000, 0x3E800000, [a1, 0], [b], wmr, 8)
        self.assertEqual(wmw[0], 0x40000000_3F000000)
        self.assertEqual(wmw[1], 0x3F800000_3F400000)


class SumPositions(unittest.TestCase):

    CASE = next(case for case in gen_cases.CASES if case[0] == 'cancel')

    def case_beats(self, filler):
        _, mode, ksteps, blocks, _, _, _, seed = self.CASE
        rng = random.Random(seed)
        a_beats, b_beats = [], []
        for block in range(blocks):
            previous = None
            for step in range(ksteps):
                previous = filler(rng, mode, block, step, previous)
                a1, a2, b = gen_cases.pack_kstep(mode, *previous)
                a_beats += [a1, a2]
                b_beats.append(b)
        return mode, ksteps, blocks, a_beats, b_beats

    def test_reachable_bounds(self):
        # a cancelling pair and a product 27 binades down leave |S| = 1
        self.assertEqual(mte.column_pass([0x3C, 0xBC, 0x07], [0x3C, 0x3C, 0x0B], 1, 1), (1, 0))

        # eight products of 225 reach bit 30, four stay below it
        self.assertEqual(mte.column_pass([0x77] * 8, [0x77] * 8, 0, 0), (1800 << 20, 14))
        self.assertEqual(gen_cases.reachable_positions(8), set(range(31)))
        self.assertEqual(gen_cases.reachable_positions(4), set(range(30)))

    def test_every_position_met(self):
        mode, ksteps, blocks, a_beats, b_beats = self.case_beats(gen_cases.fill_sum_positions)
        for lanes in (8, 4):
            reached = gen_cases.opposed_positions(mode, ksteps, blocks, a_beats, b_beats, lanes)
            self.assertEqual(len(reached), 64)
            for output, positions in reached.items():
                self.assertEqual(positions, gen_cases.reachable_positions(lanes), f"lanes {lanes} out{output}")

    def test_missing_position_fails(self):
        positions = [[None if bit == 5 else bit for bit in block] for block in gen_cases.SUM_POSITIONS]
        with mock.patch.object(gen_cases, 'SUM_POSITIONS', positions):
            beats = self.case_beats(gen_cases.fill_sum_positions)
        with self.assertRaises(SystemExit) as failure:
            gen_cases.check_positions('cancel', *beats)
        self.assertRegex(str(failure.exception), r"lanes 8: out\[0\]\[0\] .* at bit 5$")

    def test_same_sign_accumulator_fails(self):
        # load accumulators of the sums' own sign, where no sum counts
        def same_sign(rng, mode, block, step, previous):
            rows, cols = gen_cases.fill_sum_positions(rng, mode, block, step, previous)
            if step == 0:
                rows = [[code ^ 0x80 if code else 0 for code in row] for row in rows]
            return rows, cols

        with self.assertRaises(SystemExit) as failure:
            gen_cases.check_positions('cancel', *self.case_beats(same_sign))
        self.assertRegex(str(failure.exception), r"at bit 0, 1, .*, 30$")


class GeneratedCases(unittest.TestCase):

    def test_committed_cases_match_generator(self):
        committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                for case in gen_cases.CASES:
                    gen_cases.generate(case, folder)
            for name in sorted(os.listdir(folder)):
                for file_name in sorted(os.listdir(os.path.join(folder, name))):
                    path = os.path.join(name, file_name)
                    with open(os.path.join(folder, path)) as fresh:
                        expected = fresh.read()
                    with open(os.path.join(committed, path)) as stored:
                        self.assertEqual(stored.read(), expected, f"tests/cases/{path} is stale")


if __name__ == '__main__':
    unittest.main()
