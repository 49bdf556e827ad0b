import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dmr_model as model


class Demap(unittest.TestCase):
    def test_metrics(self):
        self.assertEqual(model.metrics(127), [127, -63, -31, -15, -7, -3])
        self.assertEqual(model.metrics(-40), [-40, 24, 8, 8, 0, 4])
        self.assertEqual(model.metrics(-128), [-128, -64, -32, -16, -8, -4])

    def test_16qam_points(self):
        # levels of 16-QAM at 32 and 96 with S = 8
        self.assertEqual(model.demap(96, -32, 2, 8), [24, -8, -8, 8])
        self.assertEqual(model.demap(-96, 32, 2, 8), [-24, -8, 8, 8])

    def test_4096qam_corner(self):
        self.assertEqual(model.demap(127, -3, 6, 32), [31, -31, -31, -15, -7, -3, -3, 31, -29, -13, -5, -1])

    def test_qpsk_saturates(self):
        self.assertEqual(model.demap(-64, 64, 1, 16), [-31, 31])
        self.assertEqual(model.demap(-128, 127, 1, 255), [-31, 31])

    def test_floor_not_truncation(self):
        self.assertEqual(model.demap(-3, 3, 1, 5), [-1, 0])
        self.assertEqual(model.demap(-7, 7, 1, 4), [-1, 0])

    def test_zero_scale(self):
        self.assertEqual(model.demap(100, -100, 3, 0), [0] * 6)


class Profiles(unittest.TestCase):
    def test_write_rules(self):
        self.assertEqual(model.profile_fields(0x00050000 | 0x0700),
                         {"m": 1, "pilot": 0, "scale": 7, "length": 32})
        self.assertEqual(model.profile_fields(0x3F487f37),
                         {"m": 6, "pilot": 3, "scale": 0x7F, "length": 0x3F48})

    def test_readback(self):
        self.assertEqual(model.profile_readback(0xC0000007), 0x00200006)


class Lanes(unittest.TestCase):
    def test_example_marker(self):
        nibbles = [model.lane_nibbles(lane, 2, 9, [0x5AC3]) for lane in range(4)]
        self.assertEqual([n[4] for n in nibbles], [0x5, 0xA, 0xC, 0x3])
        self.assertEqual(nibbles[0][:4], [0xE, 0x4, 0x2, 0x9])

    def test_slip_search(self):
        nibbles = [0] * 6 + model.lane_nibbles(1, 5, 3, [0x1234, 0xFFFF])
        for slip in range(4):
            found, index = model.receive_slip(model.phy_words(nibbles, slip))
            self.assertEqual(found, slip)
            self.assertEqual(index, 7)


    def test_false_lock_search(self):
        self.assertTrue(model.false_lock([0x0, 0xE, 0x4, 0x6, 0x0]))
        self.assertTrue(model.false_lock([0x7, 0x2, 0x1, 0x0]))
        self.assertFalse(model.false_lock([0xE, 0x4, 0x3, 0x0]))
        seed = model.quiet_seed(1, 0, 20, 0)
        nibbles = model.lane_nibbles(0, 0, 0, model.symbol_samples(seed, 20, 0))[4:]
        self.assertFalse(model.false_lock(nibbles))


class RingWrite(unittest.TestCase):
    def test_compaction_and_packing(self):
        samples = [0x1000 + i for i in range(8)]
        compacted = model.compact(samples, 0b00100101)
        self.assertEqual(compacted, [0x1001, 0x1003, 0x1004, 0x1006, 0x1007])
        self.assertEqual(model.pack_words(compacted), [0x10031001, 0x10061004, 0x00001007])

    def test_minislots(self):
        self.assertEqual(model.minislot_count(256, 0), 32)
        self.assertEqual(model.minislot_count(255, 0), 31)
        self.assertEqual(model.minislot_count(512 - 17, 1), 30)

    def test_slots(self):
        self.assertEqual(model.slot_location(37, 0), (7, 384))
        self.assertEqual(model.slot_location(19, 1), (9, 256))


class ReadOrder(unittest.TestCase):
    def test_pair_order(self):
        self.assertEqual(model.pair_order(0), [0, 2, 1, 3])
        self.assertEqual(model.pair_order(1), [0, 4, 2, 6, 1, 5, 3, 7])

    def test_walk_50khz(self):
        sequence = list(model.read_sequence(0, 2, 1))
        self.assertEqual(len(sequence), 4 * 36)
        self.assertEqual(sequence[0], (0, 8, 0))
        self.assertEqual(sequence[35], (35, 8, 0))
        self.assertEqual(sequence[36], (1, 10, 2))
        self.assertEqual(sequence[71], (0, 10, 2))
        self.assertEqual(sequence[72], (2, 9, 1))
        self.assertEqual(sequence[143], (2, 11, 3))

    def test_pilots_skip(self):
        words = [[0x7F7F8080] * 4 for _ in range(36)]
        # pair 0 on even symbols, and the upper sample of pair 1 (pair order slot 2) on odd ones
        pattern = (1 << 0) | (1 << 1) | (1 << (16 + 3))
        llrs = model.grant_llrs(words, 0, 0, 1, 1, 32, pattern)
        expected = 4 * 36 * 2 - 18 * 2 - 18
        self.assertEqual(len(llrs), expected * 2)
        self.assertEqual(llrs[:4], [-31, -31, 31, 31])


class Codewords(unittest.TestCase):
    def test_split(self):
        llrs = list(range(-20, 20)) * 2 + list(range(20))
        result = model.beats(llrs, 40, 77)
        self.assertEqual([(b[0], b[3], b[4]) for b in result],
                         [(32, True, False), (8, False, True), (32, True, False), (8, False, True),
                          (20, True, True)])
        self.assertEqual(result[1][1], list(range(12, 20)))
        self.assertTrue(all(b[2] == 77 for b in result))

    def test_exact_multiple(self):
        result = model.beats([1] * 64, 32, 5)
        self.assertEqual([(b[0], b[3], b[4]) for b in result], [(32, True, True), (32, True, True)])

    def test_beat_data(self):
        self.assertEqual(model.beat_data([-1, 1, -31]), 0x21 << 12 | 0x01 << 6 | 0x3F)


class GrantQueue(unittest.TestCase):
    def setUp(self):
        self.core = model.Core()
        for n in range(16):
            self.core.write(model.REG_PROFILE + n, model.profile_value(2, 0, 16, 100))
        self.core.write(model.REG_COMMIT, 1)

    def store(self, number):
        self.assertTrue(self.core.frame_start(number, 0, number))
        self.core.frame_end()

    def test_served_rejected_empty(self):
        self.store(3)
        self.core.grant(model.grant_word(3, 0, 1, 9, 0, False))
        self.core.grant(model.grant_word(3, 31, 2, 9, 0, False))
        self.core.grant(model.grant_word(3, 5, 0, 9, 0, True))
        self.core.service()
        self.assertEqual(len(self.core.groups), 1)
        self.assertEqual(self.core.counters["GRANTS_REJECTED"], 1)
        self.assertEqual(self.core.counters["GRANTS_DONE"], 2)
        self.assertIsNone(self.core.stored)

    def test_missed_frames_are_lost(self):
        self.store(3)
        self.core.grant(model.grant_word(3, 0, 0, 1, 0, True))
        self.core.grant(model.grant_word(4, 0, 1, 1, 0, True))
        self.core.grant(model.grant_word(7, 0, 1, 1, 0, True))
        self.core.service()
        self.assertEqual(len(self.core.queue), 2)
        self.core.frame_start(7, 0, 7)
        self.core.service()
        self.assertEqual(self.core.counters["GRANTS_DISCARDED"], 1)
        self.core.frame_end()
        self.core.service()
        self.assertEqual(len(self.core.groups), 1)

    def test_refused_without_tables(self):
        core = model.Core()
        self.assertFalse(core.frame_start(0, 0, 0))
        self.assertEqual(core.counters["FRAMES_REFUSED"], 1)
        self.assertTrue(core.lost[0])

    def test_stale_flag_is_cleared_for_the_coming_frame(self):
        core = model.Core()
        self.assertFalse(core.frame_start(2, 0, 2))
        core.write(model.REG_COMMIT, 1)
        for number in list(range(3, 16)) + [0]:
            self.assertTrue(core.frame_start(number, 0, number))
        self.assertTrue(core.lost[2])
        self.assertTrue(core.frame_start(1, 0, 1))
        self.assertFalse(core.lost[2])
        core.frame_end()
        core.grant(model.grant_word(1, 0, 0, 1, 0, True))
        core.grant(model.grant_word(2, 0, 4, 2, 0, True))
        core.service()
        self.assertEqual(len(core.queue), 1)
        self.assertEqual(core.counters["GRANTS_DISCARDED"], 0)

    def test_handover_waits_for_a_set_in_use(self):
        self.store(1)
        self.core.write(model.REG_COMMIT, 1)
        self.assertFalse(self.core.busy)
        self.core.frame_start(2, 0, 2)
        self.core.write(model.REG_COMMIT, 1)
        self.assertTrue(self.core.busy)
        self.core.write(model.REG_PROFILE, 5)
        self.assertTrue(self.core.sticky & model.STICKY_STAGING_BLOCKED)
        self.core.grant(model.grant_word(1, 0, 0, 1, 0, True))
        self.core.service()
        self.assertFalse(self.core.busy)


class Resets(unittest.TestCase):
    def status(self, mask, edges):
        case = model.Case("handover", 16000, 4500, 9000, "")
        case.tables([model.profile_value(2, 0, 8, 64)] * 16)
        before = case.core.in_force
        case.commit_reset(mask, edges)
        return before, case.core.read(model.REG_STATUS) & 0x7

    def test_register_reset_cancels_before_the_edge_after_the_copy(self):
        before, status = self.status(model.RESET_REG, model.HANDOVER_CANCEL_EDGES - 1)
        self.assertEqual(status, 0x4 | (before << 1))

    def test_register_reset_after_the_copy_leaves_the_new_set(self):
        before, status = self.status(model.RESET_REG, model.HANDOVER_CANCEL_EDGES)
        self.assertEqual(status, 0x4 | ((1 - before) << 1))

    def test_core_reset_clears_both_sets(self):
        for edges in (0, model.HANDOVER_APPLY_EDGES, 31):
            self.assertEqual(self.status(model.RESET_CORE, edges)[1], 0)


if __name__ == "__main__":
    unittest.main()
