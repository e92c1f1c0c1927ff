import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from quelea_model import (FRAME_BEATS, Chip, Record, Settings, beat_data, classify, hash32, lifetime_table,
                          lane_update, pack_word, record_beats, stimulus, unpack_word)


def run_lane(word, samples, settings, detect=True):
    events = []
    for x0, x1 in samples:
        word, event = lane_update(word, x0, x1, settings, detect, False)
        events.append(event)
    return word, events


def send_frame(chip, data, beats=FRAME_BEATS, first=0):
    for k in range(first, first + beats):
        chip.beat(k == 0, data(k))


class LaneTest(unittest.TestCase):
    def test_fresh_word(self):
        word, event = lane_update((1 << 64) - 1, 100, 50, Settings(), True, True)
        self.assertEqual(word, pack_word(800, 400, 40, 0, 0, 0, 0))
        self.assertIsNone(event)

    def test_truncated_sum_stays_stopped(self):
        samples = [(511, 100), (511, 100), (511, 100), (0, 100), (0, 0)]
        word = pack_word(0, 0, 40, 0, 0, 0, 0)
        words = []
        events = []
        for x0, x1 in samples:
            word, event = lane_update(word, x0, x1, Settings(), True, False)
            words.append(unpack_word(word))
            events.append(event)

        # third frame would take the early sum to 1533
        self.assertEqual(words[2], dict(b0=0, b1=0, n=40, t=1, d=2, s0=1022, s1=200))

        # the fourth frame moves the late baseline and the noise but not the sums
        self.assertEqual(words[3], dict(b0=0, b1=12, n=63, t=1, d=2, s0=1022, s1=200))
        self.assertEqual(events[:4], [None] * 4)
        self.assertEqual(events[4], dict(dur=2, sum0=1022, sum1=200, trunc=1))

        # the end loads the baselines from the sample rather than stepping b1 to 11
        self.assertEqual(word, pack_word(0, 0, 61, 0, 0, 0, 0))

        rec = classify(4, 0, 2, 1022, 200, 1, Settings())
        self.assertEqual((rec.intensity, rec.ratio, rec.lifetime), (9776, 41, 19))

    def test_stopped_word_tracks_background(self):
        # r0 = -80 steps by -2 and r1 = 800 by 12, and rs = 720 stays above th_off = 80
        stopped = pack_word(800, 0, 40, 1, 2, 1022, 200)
        word, event = lane_update(stopped, 90, 100, Settings(), True, False)
        self.assertIsNone(event)
        self.assertEqual(unpack_word(word), dict(b0=798, b1=12, n=61, t=1, d=2, s0=1022, s1=200))

    def test_stopped_pulse_ends_on_threshold(self):
        settings = Settings(base_shift=2, noise_shift=2)
        word = pack_word(320, 200, 20, 1, 40, 1000, 300)
        trace = []
        for frame in range(1, 20):
            fields = unpack_word(word)
            word, event = lane_update(word, 60, 40, settings, True, False)
            trace.append((fields, event))
            if event is not None:
                break

        # both baselines still move in the frame that ends the pulse, so th_off ends it
        fields, event = trace[-1]
        self.assertEqual(len(trace), 3)
        self.assertEqual(event, dict(dur=40, sum0=1000, sum1=300, trunc=1))
        self.assertEqual((fields["b0"], fields["b1"], fields["n"]), (390, 252, 116))
        self.assertEqual(((480 - 390) >> 2, (320 - 252) >> 2), (22, 17))
        self.assertLessEqual(480 - 390 + 320 - 252, (116 * settings.k_off) >> 2)
        self.assertEqual(unpack_word(word), dict(b0=480, b1=320, n=126, t=0, d=0, s0=0, s1=0))
        for fields, event in trace[:-1]:
            self.assertEqual((fields["t"], fields["d"], fields["s0"], fields["s1"], event), (1, 40, 1000, 300, None))

    def test_stopped_pulse_ends_when_baselines_settle(self):
        # noise decayed to 0, so th_off is 0 and only the settled baselines can end the pulse
        settings = Settings(base_shift=6)
        cases = [
            (41, 25, True),     # r0 = r1 = 8
            (47, 31, True),     # r0 = r1 = 56, rs = 112
            (48, 25, False),    # r0 = 64 steps by 1
            (40, 33, False),    # r1 = 64 steps by 1
            (40, 24, True),     # rs = 0 ends on th_off
            (41, 23, True),     # r1 = -8 steps by -1, but rs = 0 ends on th_off
            (42, 23, False),    # r1 = -8 steps by -1 and rs = 8
        ]
        for x0, x1, ends in cases:
            with self.subTest(x0=x0, x1=x1):
                word, event = lane_update(pack_word(320, 192, 0, 1, 9, 700, 400), x0, x1, settings, True, False)
                if ends:
                    fields = unpack_word(word)
                    self.assertEqual(event, dict(dur=9, sum0=700, sum1=400, trunc=1))
                    self.assertEqual((fields["b0"], fields["b1"], fields["d"]), (8 * x0, 8 * x1, 0))
                else:
                    self.assertIsNone(event)
                    self.assertEqual(unpack_word(word)["t"], 1)

        # the same word without t counts the frame instead
        word, event = lane_update(pack_word(320, 192, 0, 0, 9, 700, 400), 41, 25, settings, True, False)
        self.assertIsNone(event)
        self.assertEqual(unpack_word(word), dict(b0=320, b1=192, n=0, t=0, d=10, s0=701, s1=401))

    def test_end_loads_sample_only_when_truncated(self):
        # r0 = -80 and r1 = -40 step by -2 and -1, and rs = -120 ends both words on th_off
        for t, b0, b1 in [(1, 240, 160), (0, 318, 199)]:
            with self.subTest(t=t):
                word, event = lane_update(pack_word(320, 200, 40, t, 3, 30, 20), 30, 20, Settings(), True, False)
                self.assertEqual(event, dict(dur=3, sum0=30, sum1=20, trunc=t))
                self.assertEqual(unpack_word(word), dict(b0=b0, b1=b1, n=42, t=0, d=0, s0=0, s1=0))

    def test_small_rise_on_quiet_well(self):
        # A rise under 8 counts leaves both steps at 0 with BASE_SHIFT = 6. The pulse opens in frame 1,
        # d reaches 127 in frame 127, frame 128 sets t, and frame 129 ends it on settled baselines.
        for rise0, rise1 in [(1, 0), (0, 1), (1, 1), (4, 4)]:
            with self.subTest(rise0=rise0, rise1=rise1):
                x0 = 40 + rise0
                x1 = 24 + rise1
                word = pack_word(320, 192, 0, 0, 0, 0, 0)
                events = []
                for frame in range(1, 400):
                    word, event = lane_update(word, x0, x1, Settings(), True, False)
                    if event is not None:
                        events.append((frame, event, unpack_word(word)))
                self.assertEqual(len(events), 1)
                frame, event, after = events[0]
                self.assertEqual((frame, event), (129, dict(dur=127, sum0=127 * rise0, sum1=127 * rise1, trunc=1)))
                self.assertEqual((after["b0"], after["b1"], after["d"]), (8 * x0, 8 * x1, 0))
                self.assertEqual((unpack_word(word)["b0"], unpack_word(word)["b1"]), (8 * x0, 8 * x1))

    def test_stopped_pulse_end_bound(self):
        # with th_off held at 0 the slowest case is r0 falling from 4,088 by 1 a frame under BASE_SHIFT = 11
        bound = 4096
        longest = 0
        for base_shift in range(16):
            settings = Settings(base_shift=base_shift, k_off=0)
            for b0, x0, x1 in [(0, 511, 0), (0, 511, 511), (4095, 0, 511), (2000, 511, 300), (8, 2, 511)]:
                word = pack_word(b0, 0, 0, 1, 5, 100, 100)
                for frame in range(1, bound + 1):
                    word, event = lane_update(word, x0, x1, settings, True, False)
                    if event is not None:
                        break
                with self.subTest(base_shift=base_shift, b0=b0, x0=x0, x1=x1):
                    self.assertIsNotNone(event)
                    longest = max(longest, frame)
        self.assertEqual(longest, 2042)

    def test_background_step_example(self):
        settings = Settings.from_registers({0x10: 0x0044, 0x11: 0x0810, 0x12: 16, 0x13: 0})
        self.assertEqual((settings.base_shift, settings.noise_shift, settings.k_on, settings.k_off), (4, 4, 16, 8))

        def sample(frame):
            if frame < 4:
                return 20, 25
            if 100 <= frame <= 102:
                return 200, 125
            return 50, 45

        word, _ = lane_update(0, *sample(0), settings, True, True)
        self.assertEqual(unpack_word(word), dict(b0=160, b1=200, n=16, t=0, d=0, s0=0, s1=0))
        written = {}
        events = {}
        for frame in range(1, 110):
            before = unpack_word(word)
            x0, x1 = sample(frame)
            word, event = lane_update(word, x0, x1, settings, True, False)
            written[frame] = (before, unpack_word(word))
            if event is not None:
                events[frame] = event

        # opening
        before, after = written[4]
        self.assertEqual(8 * 50 - before["b0"] + 8 * 45 - before["b1"], 400)
        self.assertEqual((before["n"] * 16) >> 2, 52)
        self.assertEqual(after, dict(b0=160, b1=200, n=13, t=0, d=1, s0=30, s1=20))
        self.assertEqual(written[37][1], dict(b0=160, b1=200, n=13, t=0, d=34, s0=1020, s1=680))
        self.assertEqual(written[38][1], dict(b0=160, b1=200, n=13, t=1, d=34, s0=1020, s1=680))

        # tracking under the stopped sums
        tracked = [written[frame][1] for frame in range(39, 47)]
        self.assertEqual([w["b0"] for w in tracked], [175, 189, 202, 214, 225, 235, 245, 254])
        self.assertEqual([w["b1"] for w in tracked], [210, 219, 227, 235, 242, 249, 255, 261])
        self.assertEqual([w["n"] for w in tracked], [37, 58, 76, 91, 104, 115, 125, 133])
        self.assertEqual({(w["t"], w["d"], w["s0"], w["s1"]) for w in tracked}, {(1, 34, 1020, 680)})

        # end on th_off, 9 frames after the frame that set t
        before, after = written[47]
        self.assertEqual(8 * 50 - before["b0"] + 8 * 45 - before["b1"], 245)
        self.assertEqual((before["n"] * 8) >> 2, 266)
        self.assertEqual(after, dict(b0=400, b1=360, n=140, t=0, d=0, s0=0, s1=0))

        # a pulse on the new background sums exactly its own counts
        self.assertEqual(events, {47: dict(dur=34, sum0=1020, sum1=680, trunc=1),
                                  103: dict(dur=3, sum0=3 * (200 - 50), sum1=3 * (125 - 45), trunc=0)})

    def well_trace(self, rise_frame, rise, pulse_frame, last_frame):
        # a well at 20 and 25 counts with every setting at its reset value, detection on after HOLDOFF
        settings = Settings()
        word = 0
        words = {}
        events = []
        for frame in range(last_frame + 1):
            x0, x1 = 20, 25
            if frame >= rise_frame:
                x0 += rise[0]
                x1 += rise[1]
            if pulse_frame <= frame < pulse_frame + 3:
                x0 += 150
                x1 += 80
            word, event = lane_update(word, x0, x1, settings, frame > settings.holdoff, frame == 0)
            words[frame] = unpack_word(word)
            if event is not None:
                events.append((frame, event))
        return words, events

    def test_closed_well_takes_up_small_rise(self):
        # the rise comes while th_on = 68 is above rs = 40, so only the baseline steps take it up
        words, events = self.well_trace(20, (5, 0), 120, 130)
        self.assertEqual(words[19]["n"], 17)
        self.assertEqual([words[frame]["b0"] for frame in (20, 21, 59)], [161, 162, 200])
        self.assertEqual(words[58]["b0"], 199)
        self.assertEqual(events, [(123, dict(dur=3, sum0=450, sum1=240, trunc=0))])

        # the noise then decays as on a well without the rise
        plain, plain_events = self.well_trace(200, (0, 0), 120, 130)
        self.assertEqual(words[119]["n"], 0)
        self.assertEqual(plain[119]["n"], 0)
        self.assertEqual(plain_events, events)

    def test_small_rise_leaves_no_remainder(self):
        for rise in [(3, 3), (7, 0), (0, 7), (1, 6)]:
            with self.subTest(rise=rise):
                words, events = self.well_trace(12, rise, 120, 130)
                self.assertEqual((words[12 + 8 * max(rise)]["b0"], words[12 + 8 * max(rise)]["b1"]),
                                 (8 * (20 + rise[0]), 8 * (25 + rise[1])))
                self.assertEqual(events, [(123, dict(dur=3, sum0=450, sum1=240, trunc=0))])

    def test_closed_take_up_bound(self):
        # with a constant sample each residual comes at least 1 closer to 0 a frame; BASE_SHIFT = 6
        # is slowest for r0 = 4,074 (b0 = 14 under 511 counts)
        def take_up(b0, x0, base_shift):
            settings = Settings(base_shift=base_shift)
            word = pack_word(b0, 0, 0, 0, 0, 0, 0)
            for frame in range(1, 4097):
                word, _ = lane_update(word, x0, 0, settings, False, False)
                if unpack_word(word)["b0"] == 8 * x0:
                    return frame
            return None

        for base_shift in range(16):
            for b0, x0 in [(0, 1), (7, 1), (9, 1), (100, 20), (4095, 0), (0, 511), (14, 511), (4000, 2)]:
                with self.subTest(base_shift=base_shift, b0=b0, x0=x0):
                    frames = take_up(b0, x0, base_shift)
                    self.assertIsNotNone(frames)
                    self.assertLessEqual(frames, abs(8 * x0 - b0))
        self.assertEqual(max(take_up(b0, 511, 6) for b0 in range(40)), 364)
        self.assertEqual(take_up(0, 7, 6), 56)

    def test_end_threshold_is_inclusive(self):
        # a quiet well whose noise has decayed to 0 has both thresholds at 0 and a residual of exactly 0
        open_word = pack_word(320, 240, 0, 0, 3, 30, 20)
        word, event = lane_update(open_word, 40, 30, Settings(), True, False)
        self.assertEqual(event, dict(dur=3, sum0=30, sum1=20, trunc=0))
        self.assertEqual(unpack_word(word)["d"], 0)

    def pulse_events(self, length):
        # quiet well 5 has noise 27 at frame 10, so 8 and 7 counts just clear the start threshold
        settings = Settings(holdoff=2)
        pulses = [(5, 10, length, 8, 7)]
        word, _ = lane_update(0, *stimulus(0, 5, 0, pulses), settings, False, True)
        events = []
        for frame in range(1, length + 20):
            word, event = lane_update(word, *stimulus(0, 5, frame, pulses), settings, frame > 2, False)
            if event is not None:
                events.append((frame, event))
        return events

    def test_duration_stops_at_127(self):
        # t is set in frame 138, and in frame 139, the pulse's last, r0 = 63 and r1 = 56 no longer
        # step the baselines, so the pulse ends there with rs above th_off
        self.assertEqual(self.pulse_events(130), [(139, dict(dur=127, sum0=1016, sum1=889, trunc=1))])

    def test_duration_limit_boundary(self):
        self.assertEqual(self.pulse_events(127), [(137, dict(dur=127, sum0=1016, sum1=889, trunc=0))])
        self.assertEqual(self.pulse_events(128), [(138, dict(dur=127, sum0=1016, sum1=889, trunc=1))])

    def test_negative_late_sum(self):
        # late residuals of -20 and -28 round half up to -2 and -3
        samples = [(65, 22), (65, 21), (45, 24)]
        word, events = run_lane(pack_word(360, 196, 8, 0, 0, 0, 0), samples, Settings())
        self.assertEqual(events, [None, None, dict(dur=2, sum0=40, sum1=-5, trunc=0)])
        self.assertEqual(word, pack_word(360, 195, 7, 0, 0, 0, 0))

        rec = classify(5, 1, 2, 40, -5, 0, Settings())
        self.assertEqual(rec, Record(cls=0, lane=1, trunc=0, well=5, dur=2, intensity=280, ratio=0, lifetime=0))

    def test_no_start_without_detect(self):
        word, events = run_lane(pack_word(360, 192, 8, 0, 0, 0, 0), [(65, 22)], Settings(), detect=False)
        self.assertEqual(events, [None])
        self.assertEqual(unpack_word(word)["d"], 0)


class ClassifierTest(unittest.TestCase):
    def test_lifetime_table(self):
        table = lifetime_table()
        self.assertEqual(len(table), 256)
        self.assertEqual([table[q] for q in (0, 1, 41, 64, 100, 127)], [0, 6, 19, 29, 72, 255])
        self.assertEqual(set(table[128:]), {255})
        self.assertEqual(table[1:], sorted(table[1:]))

    def test_empty_sums(self):
        rec = classify(8, 0, 3, -7, -9, 0, Settings())
        self.assertEqual((rec.intensity, rec.ratio, rec.lifetime, rec.cls), (0, 0, 0, 0))

    def centroid_settings(self, enable, radius=0xFFFF):
        centroids = [(0, 0)] * 8
        centroids[1] = (128, 255)
        centroids[2] = (125, 255)
        centroids[5] = (131, 255)
        centroids[6] = (120, 250)
        return Settings(centroids=centroids, centroid_enable=enable, radius=radius)

    def classify_equal_sums(self, settings):
        # intensity code 128 and ratio 128, so lifetime code 255
        rec = classify(100, 0, 1, 64, 64, 0, settings)
        self.assertEqual((rec.intensity, rec.ratio, rec.lifetime), (2048, 128, 255))
        return rec.cls

    def test_tie_goes_to_lowest_index(self):
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b00100100)), 2)

    def test_disabled_centroid_skipped(self):
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b11111111)), 1)
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b11111101)), 2)
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b01000001)), 6)

    def test_no_centroid_enabled(self):
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0)), 15)

    def test_reject_radius(self):
        # centroid 6 is at 64 + 25 = 89, so 2 after the shift by 5
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b01000000, radius=2)), 6)
        self.assertEqual(self.classify_equal_sums(self.centroid_settings(0b01000000, radius=1)), 15)

    def test_record_beats(self):
        rec = Record(cls=9, lane=1, trunc=1, well=6143, dur=127, intensity=0x8123, ratio=200, lifetime=255)
        self.assertEqual(record_beats(rec, 0x1AB), [0x9CAB, 0x17FF, 0x007F, 0x8123, 0xC8FF])


class StimulusTest(unittest.TestCase):
    def test_hash(self):
        self.assertEqual(hash32(1, 0, 0), 0x688990C0)
        self.assertEqual(hash32(0x1234, 100, 7), 0x4EF02DE5)

    def test_quiet_stimulus_and_clamp(self):
        self.assertEqual(stimulus(0, 12, 3, []), (45, 26))
        self.assertEqual(stimulus(1, 100, 7, []), (40, 21))
        self.assertEqual(stimulus(0, 12, 3, [(12, 3, 1, -100, 600)]), (0, 511))
        self.assertEqual(stimulus(0, 12, 4, [(12, 3, 1, -100, 600)]), (45, 26))
        self.assertEqual(beat_data(0, 6, 0, []), 45 | (26 << 9) | (46 << 18) | (27 << 27))

    def test_registers(self):
        self.assertEqual(Settings().registers()[0x10], 0x56)
        self.assertEqual(Settings().registers()[0x11], 0x0810)
        settings = Settings.from_registers({0x11: 0xFFFF, 0x23: 0x1234})
        self.assertEqual((settings.k_on, settings.k_off, settings.centroids[3]), (63, 63, (0x12, 0x34)))
        self.assertEqual(Settings.from_registers(settings.registers()), settings)


class DispatchTest(unittest.TestCase):
    background = staticmethod(lambda k: beat_data(0, k, 0, []))
    bright = staticmethod(lambda k: 100 | (50 << 9) | (100 << 18) | (50 << 27))

    def test_short_frame_at_each_offset(self):
        for offset in range(6):
            with self.subTest(offset=offset):
                chip = Chip(Settings(holdoff=0), enable=True)
                send_frame(chip, self.background)
                send_frame(chip, self.background, beats=600 + offset)
                self.assertEqual(chip.framing_errors, 0)
                before = [list(words) for words in chip.words]

                send_frame(chip, self.bright, beats=12)
                self.assertEqual((chip.framing_errors, chip.frame_count), (1, 3))
                self.assertTrue(chip.fresh)
                for lane in range(2):
                    self.assertEqual(chip.words[lane][:12], [pack_word(800, 400, 40, 0, 0, 0, 0)] * 12)
                    self.assertEqual(chip.words[lane][12:], before[lane][12:])
                send_frame(chip, self.bright, beats=FRAME_BEATS - 12, first=12)
                send_frame(chip, self.background)
                self.assertFalse(chip.fresh)
                self.assertEqual(chip.records, [[], []])

    def test_long_frame(self):
        chip = Chip(Settings(holdoff=0), enable=True)
        send_frame(chip, self.background)
        before = [list(words) for words in chip.words]
        chip.beat(False, self.bright(0))
        chip.beat(False, self.bright(1))
        self.assertEqual((chip.framing_errors, chip.running, chip.words), (1, False, before))

        send_frame(chip, self.bright, beats=1)
        self.assertEqual((chip.framing_errors, chip.fresh, chip.frame_count), (1, True, 2))

    def test_enable_mid_frame(self):
        chip = Chip(Settings(holdoff=0))
        send_frame(chip, self.bright, beats=1000)
        chip.set_enable(True)
        send_frame(chip, self.bright, beats=FRAME_BEATS - 1000, first=1000)
        self.assertEqual((chip.frame_count, chip.words), (0, [[0] * FRAME_BEATS] * 2))

        send_frame(chip, self.background, beats=1)
        self.assertEqual((chip.frame_count, chip.fresh), (1, True))
        self.assertEqual([chip.words[0][0], chip.words[1][0]], [fresh_background(0), fresh_background(1)])

    def test_disable_and_reset_wait_for_frame(self):
        chip = Chip(Settings(holdoff=0), enable=True)
        send_frame(chip, self.background)
        send_frame(chip, self.background, beats=10)
        chip.datapath_reset()
        send_frame(chip, self.bright, beats=20, first=10)
        chip.set_enable(False)
        chip.set_enable(True)
        send_frame(chip, self.bright, beats=20, first=30)
        self.assertEqual(chip.words[1][10:50], [fresh_background(2 * j + 1) for j in range(10, 50)])
        self.assertEqual((chip.frame_count, chip.framing_errors), (2, 0))

    def test_holdoff_frames_give_no_record(self):
        pulses = [(10, 1, 2, 30, 20), (30, 3, 1, 30, 20), (20, 4, 2, 30, 20)]
        chip = Chip(Settings(holdoff=3), enable=True)
        for frame in range(7):
            send_frame(chip, lambda k: beat_data(0, k, frame, pulses))
        self.assertEqual(chip.records, [[Record(cls=0, lane=0, trunc=0, well=20, dur=2, intensity=800, ratio=102,
                                                lifetime=78)], []])


def fresh_background(well):
    return pack_word((40 + well % 7) << 3, (24 + well % 5) << 3, 40, 0, 0, 0, 0)


if __name__ == "__main__":
    unittest.main()
