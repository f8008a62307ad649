import random
import unittest

from . import cases
from . import galois as gf
from . import lea_model
from . import link as framing
from . import marker
from . import reed_solomon as rs


class FieldTest(unittest.TestCase):
    def test_alpha_order(self):
        self.assertEqual(gf.power(2, 255), 1)
        self.assertEqual(len(set(gf.EXP[:255])), 255)

    def test_inverse(self):
        for value in range(1, 256):
            self.assertEqual(gf.multiply(value, gf.divide(1, value)), 1)

    def test_quadratic_table(self):
        for constant, root in gf.QUADRATIC_ROOT.items():
            self.assertEqual(gf.multiply(root, root) ^ root, constant)
        self.assertEqual(len(gf.QUADRATIC_ROOT), 128)


class CodeTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(7)
        self.clean = rs.encode([self.random.randrange(256) for _ in range(rs.K)])

    def test_generator_roots(self):
        for root in range(rs.PARITY):
            value = 0
            for coefficient in rs.GENERATOR:
                value = gf.multiply(value, gf.alpha(root)) ^ coefficient
            self.assertEqual(value, 0)

    def test_codeword_has_zero_syndromes(self):
        self.assertEqual(rs.syndromes(self.clean), [0, 0, 0, 0])
        self.assertEqual(rs.decode(self.clean).count, 0)

    def test_one_and_two_errors(self):
        for trial in range(500):
            count = 1 + trial % 2
            received = list(self.clean)
            injected = cases.choose_errors(self.random, self.clean, count, list(range(rs.N)))
            for index, value in injected:
                received[index] ^= value
            decoded = rs.decode(received)
            self.assertFalse(decoded.uncorrectable)
            self.assertEqual(decoded.errors, sorted(injected))

    def test_error_position_is_codeword_index(self):
        received = list(self.clean)
        received[0] ^= 0x5A
        decoded = rs.decode(received)
        self.assertEqual(decoded.errors, [(0, 0x5A)])
        self.assertEqual(rs.locator_to_index(gf.alpha(239)), 0)
        self.assertIsNone(rs.locator_to_index(gf.alpha(240)))

    def test_rare_branches(self):
        rng = random.Random(11)
        for branch in ("zero_locator", "single_inconsistent", "double_root", "no_roots", "double_out_of_range"):
            received = list(self.clean)
            for index, value in cases.choose_errors(rng, self.clean, 3, list(range(rs.N)), branch):
                received[index] ^= value
            self.assertEqual(rs.decode(received).branch, branch)
        received = list(self.clean)
        for index, value in cases.single_beyond_codeword(rng):
            received[index] ^= value
        self.assertEqual(rs.decode(received).branch, "single_out_of_range")

    def test_two_errors_in_index_order(self):
        received = list(self.clean)
        received[200] ^= 1
        received[3] ^= 2
        self.assertEqual(rs.decode(received).errors, [(3, 2), (200, 1)])

    def test_three_errors_are_uncorrectable(self):
        for _ in range(100):
            received = list(self.clean)
            for index, value in cases.choose_errors(self.random, self.clean, 3, list(range(rs.N))):
                received[index] ^= value
            self.assertTrue(rs.decode(received).uncorrectable)


class MarkerTest(unittest.TestCase):
    def test_fields_round_trip(self):
        word = marker.encode(1, marker.UP, 2, 3)
        self.assertTrue(marker.is_good(word))
        self.assertEqual(marker.decode(word), {"transition": 1, "direction": 1, "position": 2, "count": 3})

    def test_check_byte(self):
        # crc-8 of a zero byte is zero, so only the final xor remains
        self.assertEqual(marker.check_byte(0), 0x5A)
        self.assertEqual(marker.check_byte(0x01), 0x07 ^ 0x5A)

    def test_bad_markers(self):
        self.assertFalse(marker.is_good(marker.damage(marker.encode(0, 0, 0, 2))))
        self.assertFalse(marker.is_good(marker.encode(0, 0, 2, 2)))
        self.assertFalse(marker.is_good(marker.encode(0, 0, 0, 0)))
        self.assertFalse(marker.is_good(marker.encode(0, 0, 0, 1) ^ 1))


class LinkTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.transition = cases.case_transition()
        cls.markers = cases.case_markers()

    def test_interleave_round_trip(self):
        link = self.transition[0]
        for direction in (framing.DOWN, framing.UP):
            for codeword in link.codewords[direction]:
                rebuilt = []
                for index in range(rs.N):
                    lane, slot, symbol_slot = codeword.word_of(index)
                    rebuilt.append((link.lanes[lane].word[slot] >> (8 * symbol_slot)) & 0xFF)
                self.assertEqual(rebuilt, codeword.received)

    def test_frames_hold_whole_codewords(self):
        for lanes in (1, 2, 3):
            self.assertEqual(framing.DATA_WORDS % framing.words_per_codeword(lanes), 0)
        link = self.transition[0]
        counts = {len(frame["lanes"]): 0 for frame in link.frames[framing.DOWN]}
        for codeword in link.codewords[framing.DOWN]:
            self.assertLess(codeword.index, 16 * codeword.count)
        self.assertTrue(counts)

    def test_false_markers_are_present(self):
        link = self.markers[0]
        offsets = []
        for lane, slot, _ in link.false_markers:
            stream = link.lanes[lane]
            window = stream.word[slot + 1] << framing.WORD_BITS | stream.word[slot]
            offsets.append([offset for offset in range(framing.WORD_BITS)
                            if marker.is_good((window >> offset) & ((1 << framing.WORD_BITS) - 1))])
        self.assertEqual(offsets, [[0], [17]])

    def test_hidden_marker_needs_the_invalid_word(self):
        link = self.markers[0]
        lane, slot = link.hidden_markers[0]
        stream = link.lanes[lane]
        width = framing.WORD_BITS
        hidden = stream.word[slot] << width | stream.word[slot - 1]
        visible = stream.word[slot + 1] << width | stream.word[slot - 1]
        self.assertFalse(stream.valid[slot])
        self.assertTrue(any(marker.is_good((hidden >> offset) & ((1 << width) - 1)) for offset in range(width)))
        self.assertFalse(any(marker.is_good((visible >> offset) & ((1 << width) - 1)) for offset in range(width)))

    def test_accidental_marker_is_refused(self):
        link = framing.Link("probe", 100, 1, cases.PERIODS_FS)
        link.add_direction(framing.UP, 0, {3: 30}, [framing.Epoch(0, 1, (3,))])
        link.lanes[3].word[40] = marker.encode(1, 0, 0, 1)
        with self.assertRaises(ValueError):
            link.finish()


class FrontEndTest(unittest.TestCase):
    def stream(self, words):
        stream = framing.LaneStream(len(words))
        for slot, word in enumerate(words):
            if word is not None:
                stream.word[slot] = word
                stream.valid[slot] = True
        return stream

    def test_transition_marker_locks_at_once(self):
        words = [0x123] * 5 + [marker.encode(1, 0, 0, 1)] + [0x456] * 5
        written = lea_model.front_end(self.stream(words), [], [])
        self.assertEqual(written[0].slot, 5)
        self.assertTrue(written[0].marker_slot and written[0].good)

    def test_alignment_markers_need_three(self):
        frame = [marker.encode(0, 0, 0, 1)] + [0x456] * framing.DATA_WORDS
        written = lea_model.front_end(self.stream(frame * 3 + [0x1]), [], [])
        self.assertEqual(written[0].slot, 2 * framing.FRAME_WORDS)

    def test_word_before_invalid_slot_is_lost(self):
        words = [marker.encode(1, 0, 0, 1), 0x1, 0x2, None, 0x3]
        written = lea_model.front_end(self.stream(words), [], [])
        self.assertEqual([word.slot for word in written], [0, 1])

    def test_invalid_slot_inside_the_locking_marker(self):
        words = [0x123, marker.encode(1, 0, 0, 1), None, 0x1, 0x2]
        stream = self.stream(words)
        stream.clock = [(0, 2, 17)]
        written = lea_model.front_end(stream, [], [])
        self.assertEqual([word.slot for word in written], [1, 3])

    def test_marker_before_gap_at_offset_0_is_stale(self):
        words = [0x123, marker.encode(1, 0, 0, 1), None, 0x1, 0x2]
        written = lea_model.front_end(self.stream(words), [], [])
        self.assertEqual(written, [])

    def test_candidate_across_gap_at_offset_0(self):
        # a marker before a pause at offset 0 starts or advances a candidate, which locks at the third marker
        frame = [marker.encode(0, 0, 0, 1)] + [0x456] * framing.DATA_WORDS
        for paused in (0, 1):
            words = frame * 3 + [0x1]
            words[paused * framing.FRAME_WORDS + 1:paused * framing.FRAME_WORDS + 1] = [None] * 3
            written = lea_model.front_end(self.stream(words), [], [])
            self.assertEqual(written[0].slot, 2 * framing.FRAME_WORDS + 3)

    def test_third_marker_before_gap_at_offset_0_takes_no_lock(self):
        frame = [marker.encode(0, 0, 0, 1)] + [0x456] * framing.DATA_WORDS
        words = frame * 6 + [0x1]
        words[2 * framing.FRAME_WORDS + 1:2 * framing.FRAME_WORDS + 1] = [None] * 3
        written = lea_model.front_end(self.stream(words), [], [])
        self.assertEqual(written[0].slot, 5 * framing.FRAME_WORDS + 3)

    def test_valid_low_unlocks(self):
        words = [marker.encode(1, 0, 0, 1), 0x1, None, 0x2, 0x3]
        written = lea_model.front_end(self.stream(words), [], [])
        self.assertEqual([word.slot for word in written], [0])


class BlockTest(unittest.TestCase):
    def test_clean_cases_deliver_everything(self):
        for name in ("workload", "transition", "skew", "histogram", "trace"):
            model = cases.CASES[name]()[1]
            self.assertTrue(model.is_exact(), name)
            for direction in (framing.DOWN, framing.UP):
                self.assertTrue(all(e.status == lea_model.REQUIRED for e in model.expected[direction]), name)

    def test_damaged_transition_marker_loses_one_frame(self):
        link, model, _ = cases.case_markers()
        by_frame = {}
        for expected in model.expected[framing.DOWN]:
            by_frame.setdefault(expected.codeword.frame, set()).add(expected.status)
        self.assertEqual(by_frame[2], {lea_model.LOST})
        self.assertIn(lea_model.ABANDONED, by_frame[3])
        self.assertEqual(by_frame[4], {lea_model.LOST})
        self.assertEqual(by_frame[5], {lea_model.LOST})
        self.assertEqual(by_frame[6], {lea_model.REQUIRED})
        up_frames = {}
        for expected in model.expected[framing.UP]:
            up_frames.setdefault(expected.codeword.frame, set()).add(expected.status)
        self.assertIn(lea_model.ABANDONED, up_frames[2])
        self.assertEqual(up_frames[3] | up_frames[4], {lea_model.LOST})
        self.assertEqual(up_frames[5], {lea_model.REQUIRED})

    def test_core_reset_rebuilds_at_next_marker(self):
        link, model, params = cases.case_reset_core()
        frames = {}
        for expected in model.expected[framing.DOWN]:
            frames.setdefault(expected.codeword.frame, set()).add(expected.status)
        self.assertEqual(frames[0], {lea_model.REQUIRED})
        self.assertIn(lea_model.LOST, frames[1])
        # each short reset before a marker costs only the end of the frame ahead of it
        for frame in range(2, 8):
            self.assertEqual(frames[frame], {lea_model.REQUIRED, lea_model.MAYBE, lea_model.LOST})
        self.assertEqual(frames[8], {lea_model.REQUIRED})

    def test_minimum_resets_recover(self):
        link, model, params, counts = cases.case_reset_min()
        frames = {}
        first = {}
        for direction in (framing.DOWN, framing.UP):
            for expected in model.expected[direction]:
                frames.setdefault((direction, expected.codeword.frame), set()).add(expected.status)
                first.setdefault((direction, expected.codeword.frame), expected.status)
        # a lane reset costs the rest of its frame and the two frames before its third marker
        for direction, reset_frame in ((framing.UP, 2), (framing.DOWN, 5), (framing.DOWN, 8)):
            self.assertIn(lea_model.LOST, frames[(direction, reset_frame)])
            self.assertEqual(frames[(direction, reset_frame + 1)], {lea_model.LOST})
            self.assertEqual(frames[(direction, reset_frame + 2)], {lea_model.LOST})
            self.assertEqual(first[(direction, reset_frame + 3)], lea_model.REQUIRED)
        # the retraining lane 0 locks on the transition marker of the next frame
        self.assertIn(lea_model.LOST, frames[(framing.DOWN, 11)])
        self.assertEqual(frames[(framing.DOWN, 12)], {lea_model.REQUIRED})
        for direction in (framing.DOWN, framing.UP):
            self.assertIn(lea_model.LOST, frames[(direction, 13)])
            self.assertEqual(frames[(direction, 14)] | frames[(direction, 15)], {lea_model.REQUIRED})
        self.assertTrue(all(len(counts[lane]) == 8 for lane in range(4)))

    def test_charging_uses_the_codeword_map(self):
        link, model, _ = cases.case_transition()
        for direction in (framing.DOWN, framing.UP):
            for expected in model.decoded(direction):
                for lane, index, _ in expected.charged:
                    self.assertEqual(lane, expected.codeword.lanes[index % expected.codeword.count])

    def test_histogram_saturates(self):
        link, model, params, counts = cases.case_histogram()
        bins = model.histogram(0, 16, cases.HISTOGRAM_WINDOW, preset=[(1 << 24) - 1] * 16)
        self.assertEqual(bins, [(1 << 24) - 1] * 16)
        self.assertTrue(any(count >= 19 for count in counts[0]))

    def test_trace_window(self):
        link, model, _ = cases.case_trace()
        for lane in range(4):
            entries = model.trace(lane)
            self.assertTrue(entries[lea_model.TRACE_PRE_WORDS]["marker"])
            slots = [entry["slot"] for entry in entries]
            self.assertEqual(slots, sorted(slots))
        entries = model.trace(2)
        after = sum(bin(entry["flags"]).count("1") for entry in entries[lea_model.TRACE_PRE_WORDS:])
        before = sum(bin(entry["flags"]).count("1") for entry in entries[:lea_model.TRACE_PRE_WORDS])
        self.assertEqual(after, 20)
        self.assertGreater(before, 0)

    def test_drop_trigger_captures_window_in_its_wait(self):
        link, model, params = cases.case_drop_trigger()
        capture = params[cases.P_DROP_CAPTURE]
        for lane in range(4):
            marker_entry = model.trace(lane)[lea_model.TRACE_PRE_WORDS]
            self.assertTrue(marker_entry["marker"] and marker_entry["good"])
            self.assertLess(capture, marker_entry["slot"])
            self.assertLess(marker_entry["slot"], capture + lea_model.TRIGGER_WAIT_SLOTS)

    def test_drop_trigger_keeps_the_window_ahead_of_a_late_transition(self):
        link, model, _ = cases.case_trace()
        early = lea_model.BlockModel(link, drop_triggers=[model.trigger_slot])
        late = lea_model.BlockModel(link, trigger_slot=model.trigger_slot + 1000, drop_triggers=[model.trigger_slot])
        for lane in range(4):
            self.assertEqual(early.trace(lane), model.trace(lane))
            self.assertEqual(late.trace(lane), model.trace(lane))


if __name__ == "__main__":
    unittest.main()
