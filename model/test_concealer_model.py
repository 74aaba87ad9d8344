import filecmp
import re
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import concealer_model as cm  # noqa: E402
import gen_cases  # noqa: E402


def random_window(rng, low=0, high=1024):
    luma = rng.integers(low, high, (64, 48))
    chroma = rng.integers(low, high, (64, 24))
    return luma, chroma


def step_window(column):
    """Luma 0 left of the given window column and 1023 from it on, chroma likewise at column // 2."""
    luma = np.zeros((64, 48), np.int64)
    luma[:, column:] = 1023
    chroma = np.zeros((64, 24), np.int64)
    chroma[:, column // 2:] = 1023
    return luma, chroma


class Filters(unittest.TestCase):

    def test_phase_zero_is_the_integer_sample(self):
        rng = np.random.default_rng(1)
        window = random_window(rng)
        for qx, qy in [(0, 0), (-48, 80), (48, -80), (-8, 8), (40, -40)]:
            luma, cb, cr = cm.predict(window, (qx, qy))
            expected = window[0][24 + (qy >> 2):40 + (qy >> 2), 16 + (qx >> 2):32 + (qx >> 2)]
            np.testing.assert_array_equal(luma, expected)
            chroma_rows = slice(12 + (qy >> 3), 20 + (qy >> 3))
            chroma_columns = slice(8 + (qx >> 3), 16 + (qx >> 3))
            np.testing.assert_array_equal(cb, window[1][0::2][chroma_rows, chroma_columns])
            np.testing.assert_array_equal(cr, window[1][1::2][chroma_rows, chroma_columns])

    def test_half_pel_step_worked_by_hand(self):
        # Taps -1 4 -11 40 40 -11 4 -1 across a 0/1023 step at window column 20:
        # x=2 gives h=-2046, s=-128 (clipped to 0); x=3 gives h=8184, s=512; x=4 gives h=18414, s=1151 (clipped to 1023).
        window = step_window(20)
        luma, _, _ = cm.predict(window, (2, 0))
        self.assertEqual(list(luma[0, 2:5]), [0, 512, 1023])
        self.assertEqual(cm.unclipped_extremes(window, (2, 0)), (-128, 1151))

    def test_negative_vectors_use_floor(self):
        window = random_window(np.random.default_rng(2))
        luma, _, _ = cm.predict(window, (-4, -8))
        np.testing.assert_array_equal(luma, window[0][22:38, 15:31])
        self.assertEqual(cm.integer_vector((-3, -2)), (-1, 0))
        self.assertEqual(cm.integer_vector((-6, 5)), (-1, 1))


class Weights(unittest.TestCase):

    def test_single_candidate(self):
        for cost in (0, 7, 65472):
            for bias in (1, 16, 65535):
                self.assertEqual(cm.weights_of([cost], bias), [64])

    def test_dominant_case(self):
        self.assertEqual(cm.weights_of([2, 1500, 1600, 1700], 4), [64, 0, 0, 0])

    def test_two_costs_worked_by_hand(self):
        # d = 1 and 2, rcp = 16777216 and 8388608, total = 25165824, rank 1 gets floor(64 / 3) = 21.
        self.assertEqual(cm.weights_of([0, 1], 1), [43, 21])

    def test_equal_costs(self):
        self.assertEqual(cm.weights_of([0, 0, 0, 0], 1), [16, 16, 16, 16])
        self.assertEqual(cm.weights_of([0, 0, 0], 1), [22, 21, 21])
        self.assertEqual(cm.weights_of([5, 5], 16), [32, 32])

    def test_weights_sum_to_64_and_fit_7_bits(self):
        rng = np.random.default_rng(3)
        for _ in range(20000):
            count = int(rng.integers(1, 5))
            costs = sorted(int(rng.choice([0, 1, 65472, int(rng.integers(0, 65473))])) for _ in range(count))
            bias = int(rng.choice([1, 2, 16, 65535, int(rng.integers(1, 65536))]))
            weights = cm.weights_of(costs, bias)
            self.assertEqual(sum(weights), 64)
            self.assertTrue(all(0 <= weight <= 64 for weight in weights))


class Ranges(unittest.TestCase):

    def test_cost_fits_16_bits(self):
        window = (np.zeros((64, 48), np.int64), np.zeros((64, 24), np.int64))
        cost = cm.ring_cost([1023] * 64, 0xF, window[0], (51, 83))
        self.assertEqual(cost, 64 * 1023)
        self.assertLess(cost, 1 << 16)

    def test_accumulators_fit_16_bits(self):
        rng = np.random.default_rng(4)
        top = 0
        for trial in range(300):
            window = step_window(int(rng.integers(8, 40))) if trial % 2 else random_window(rng, 900)
            slots = [(True, (int(rng.integers(-52, 52)), int(rng.integers(-84, 84)))) for _ in range(4)]
            weights = cm.weights_of(sorted(int(c) for c in rng.integers(0, 300, 4)), 1)
            for plane in range(3):
                total = sum(weight * cm.predict(window, vector)[plane] for weight, (_, vector) in zip(weights, slots))
                top = max(top, int(total.max()))
        self.assertLessEqual(top, 64 * 1023)
        self.assertGreater(top, 60000)

    def test_rounding(self):
        self.assertEqual([min(1023, (acc + 32) >> 6) for acc in (0, 31, 32, 95, 96, 65472, 65535)],
                         [0, 0, 1, 1, 2, 1023, 1023])


class Candidates(unittest.TestCase):

    def descriptor(self, **fields):
        desc = cm.Descriptor(3, 2)
        for name, value in fields.items():
            setattr(desc, name, value)
        return desc

    def test_clamp_prune_and_median(self):
        desc = self.descriptor(left=[(4095, -4096), (1, 1)], top=[(60, -90), (2, 7)],
                               topright=[(-4, 5), (3, 1)], col=[(51, -84), (2, 7)], valid=0xFF)
        slots = cm.candidates(desc, None, True)
        # Median of (4095, 60, -4) and (-4096, -90, 5) is (60, -90), clamped to (51, -84).
        self.assertEqual(slots[0], (True, (51, -84)))
        self.assertEqual(slots[1], (False, (51, -84)))
        self.assertEqual(slots[2], (False, (51, -84)))
        self.assertEqual(slots[3], (False, (51, -84)))
        self.assertEqual(slots[4], (True, (2, 1)))
        self.assertEqual(slots[5], (True, (2, 7)))
        self.assertEqual(slots[6], (True, (1, 1)))
        self.assertEqual(slots[7], (False, (2, 7)))

    def test_median_needs_three_valid(self):
        desc = self.descriptor(left=[(1, 1)] * 2, top=[(2, 2)] * 2, topright=[(3, 3)] * 2, col=[(4, 4)] * 2, valid=0xFB)
        slots = cm.candidates(desc, None, True)
        self.assertFalse(slots[0][0])
        self.assertEqual(slots[4], (True, (2, 2)))

    def test_no_valid_vector_gives_zero(self):
        slots = cm.candidates(self.descriptor(valid=0), None, True)
        self.assertEqual(slots[0], (True, (0, 0)))
        self.assertEqual(sum(ok for ok, _ in slots), 1)

    def test_left_reuse_only_within_a_run(self):
        desc = self.descriptor(left=[(1, 1), (2, 2)], top=[(9, 9), (8, 8)], topright=[(5, 5), (6, 6)],
                               col=[(7, 7), (4, 4)], valid=0xEE)
        within = cm.candidates(desc, [(-3, 4), None], False)
        self.assertEqual(within[2], (True, (-3, 4)))
        self.assertEqual(within[6], (False, (2, 2)))
        self.assertEqual(within[0], (True, (5, 5)))
        fresh = cm.candidates(desc, [(-3, 4), None], True)
        self.assertEqual(fresh[2], (False, (1, 1)))


class Encodings(unittest.TestCase):

    def test_descriptor_round_trip(self):
        desc = cm.Descriptor(239, 134, 1, 0, 0xA, [(-4096, 4095), (1, -1)], [(2, 3), (4, 5)],
                             [(-6, 7), (8, -9)], [(10, 11), (-12, 13)], 0x5A)
        beats = cm.encode_descriptor(desc)
        self.assertEqual([beat >> 62 for beat, _ in beats], [0, 1, 2, 3])
        self.assertEqual([last for _, last in beats], [0, 0, 0, 1])
        self.assertEqual(cm.decode_descriptor(beats), desc)

    def test_slice_round_trip_and_flags(self):
        rng = np.random.default_rng(5)
        luma, chroma = rng.integers(0, 1024, (64, 16)), rng.integers(0, 1024, (64, 8))
        beats = cm.encode_slice(luma, chroma, 1, 1)
        self.assertEqual((beats[0] >> 60) & 0xF, 0b0111)
        self.assertTrue(all((beat >> 60) & 0xF == 0 and (beat >> 124) == 0 for beat in beats[1:]))
        reference, restart, got_luma, got_chroma = cm.decode_slice(beats)
        self.assertEqual((reference, restart), (1, 1))
        np.testing.assert_array_equal(got_luma, luma)
        np.testing.assert_array_equal(got_chroma, chroma)
        # Word 2 of a row: luma columns 6 to 9, then chroma columns 6 and 7.
        self.assertEqual(cm.unpack_samples(beats[1] & ((1 << 64) - 1), 6), list(luma[0, 6:10]) + list(chroma[0, 6:8]))

    def test_padding_replicates_edges(self):
        picture = cm.Picture(np.arange(96 * 256).reshape(96, 256) % 1024, np.zeros((48, 128), np.int64),
                             np.ones((48, 128), np.int64))
        luma, chroma = cm.slice_from_picture(picture, -1, 0)
        self.assertTrue((luma[:24] == picture.luma[0, 0]).all())
        self.assertTrue((luma[24:, 5] == picture.luma[:40, 0]).all())
        self.assertTrue((chroma[0::2] == 0).all() and (chroma[1::2] == 1).all())

    def test_trailer_fields(self):
        word = cm.trailer(12, 34, [(-52, 83), None], 0xBEEF)
        self.assertEqual(word & 0xFFFF, 12 | (34 << 8))
        self.assertEqual((word >> 16) & 1, 1)
        self.assertEqual(cm.signed(word >> 17, 11), -52)
        self.assertEqual(cm.signed(word >> 28, 11), 83)
        self.assertEqual((word >> 39) & 1, 0)
        self.assertEqual((word >> 62) & 0xFFFF, 0xBEEF)


class Registers(unittest.TestCase):

    def test_id_value(self):
        self.assertEqual(cm.ID_VALUE, 0xC0CE0104)
        self.assertEqual(cm.id_fields(cm.ID_VALUE), (0xC0CE, 1, 4))
        self.assertEqual(cm.ID_ADDRESS, 0x018)

    def test_interface_lists_id(self):
        text = (gen_cases.ROOT / "doc" / "interface.rst").read_text()
        rows = re.findall(r"^   \* - (0x[0-9A-F]{3})\n     - ``(\w+)``\n     - (.+)\n     - (.+)\n", text, re.M)
        table = {name: (int(address, 16), access, reset) for address, name, access, reset in rows}
        self.assertIn("ID", table)
        address, access, reset = table["ID"]
        self.assertEqual(address, cm.ID_ADDRESS)
        self.assertEqual(access, "R")
        self.assertEqual(int(reset, 16), cm.ID_VALUE)
        self.assertNotIn(cm.ID_ADDRESS, [other for name, (other, _, _) in table.items() if name != "ID"])


class Streams(unittest.TestCase):

    def test_frames_before_restart_are_dropped(self):
        case = gen_cases.case_smoke()
        core = cm.Core()
        desc = cm.encode_descriptor(cm.Descriptor(1, 1, new_run=1)) + case.desc
        stale_ring = cm.encode_ring(1, 1, 0, [0] * 64)
        results = core.run(desc, stale_ring + case.ring, case.fill, gen_cases.DEFAULT_BIAS)
        self.assertEqual([beat for result in results for beat in result.beats], case.out)

    def test_committed_cases_match_the_model(self):
        committed = gen_cases.ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            for name, build in gen_cases.CASES.items():
                build().write(Path(folder) / name)
                for path in sorted((Path(folder) / name).glob("*.hex")):
                    self.assertTrue(filecmp.cmp(path, committed / name / path.name, shallow=False),
                                    f"{name}/{path.name} differs from model/gen_cases.py output")


if __name__ == "__main__":
    unittest.main()
