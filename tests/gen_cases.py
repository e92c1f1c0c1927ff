#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import quelea_model as model  # noqa: E402

FRAME_BEATS = model.FRAME_BEATS
COMMAND = "python3 tests/gen_cases.py"

# register addresses
CONTROL = 0x01
STATUS = 0x02
FRAME_COUNT = 0x03
FRAMING_ERRORS = 0x04
FILTER = 0x10
THRESHOLD = 0x11
INIT_NOISE = 0x12
HOLDOFF = 0x13
WEIGHTS = 0x14
RADIUS = 0x15
CENTROID_EN = 0x16
CENTROID0 = 0x20

ENABLE = 0x1
DP_RESET = 0x2
CLEAR_COUNTS = 0x4

STATUS_RX_OVERFLOW = 0x01
STATUS_FRAMING = 0x02
STATUS_RUNNING = 0x10
STATUS_DETECTING = 0x20

# segment actions, decoded by the same table in tb/quelea_tb.sv
WRITE = 1
READ = 2
DRAIN = 3
COUNTS = 4
CORE_RESET = 5
DP_PULSE = 6
RX_STOP_DP = 7
BOTH_RESET = 8
CLK_STOP_RESET = 9
NEW_PHASE = 10
UNSAMPLED_BEAT = 11
TEST_MODE = 12
CLK_PAUSE = 13
TEST_RECEIVE = 14

# a beat segment with this address bit set raises rx_frame on every beat
EVERY_START = 0x1

# image layout in 32-bit words
SEGMENT_BASE = 0x0010
PULSE_BASE = 0x1000
RECORD_BASE = 0x4000
IMAGE_WORDS = 0x10000

# event path rates used to keep exact runs free of drops
RECORD_NS = 10 * 8.333
QUEUE_NS = 2 * 8.333
RECORD_FIFO = 16
QUEUE_DEPTH = 8


def idle_after(rate, beat, frame):
    if rate == 0:
        return 0
    return (model.hash32(0x2545F491, beat, frame) >> 24) % (rate + 1)


class Scenario:
    def __init__(self, name, seed, pulses):
        self.name = name
        self.seed = seed
        self.pulses = list(pulses)
        self.table = model.pulses_by_well(self.pulses)
        self.segments = []
        self.records = []
        self.phase = 0
        self.subset_phases = set()
        self.marker_well = 0xFFFFFFFF
        self.marker_frames = 0
        self.registers = {}
        self.control = 0
        self.held = False
        self.chip = model.Chip(model.Settings())
        self.time_ns = 0.0
        self.record_level = 0.0
        self.queue_level = [0.0, 0.0]
        self.event_time = 0.0
        self.peak_record = 0.0
        self.peak_queue = 0.0
        self.frames_seen = set()

    # model side

    def settings(self):
        return model.Settings.from_registers(self.registers)

    def collect(self, before):
        for lane in range(model.LANES):
            for record in self.chip.records[lane][before[lane]:]:
                beats = model.record_beats(record, 0)
                self.records.append((self.phase, lane, beats))
                self.account_event(lane)

    def account_event(self, lane):
        elapsed = self.time_ns - self.event_time
        self.event_time = self.time_ns
        self.record_level = max(0.0, self.record_level - elapsed / RECORD_NS) + 1
        for other in range(model.LANES):
            self.queue_level[other] = max(0.0, self.queue_level[other] - elapsed / QUEUE_NS)
        self.queue_level[lane] += 1
        self.peak_record = max(self.peak_record, self.record_level)
        self.peak_queue = max(self.peak_queue, max(self.queue_level))

    def feed(self, frame, first, count, rate, every_start=False):
        for beat in range(first, first + count):
            before = [len(self.chip.records[lane]) for lane in range(model.LANES)]
            if not self.held:
                self.chip.beat(beat == 0 or every_start, model.beat_data(self.seed, beat, frame, self.table))
            self.collect(before)
            self.time_ns += 10.0 * (1 + idle_after(rate, beat, frame))

    def status(self):
        value = 0
        if self.chip.framing_errors:
            value |= STATUS_FRAMING
        if self.chip.enabled and self.chip.running and not self.held:
            value |= STATUS_RUNNING
            if self.chip.detecting:
                value |= STATUS_DETECTING
        return value

    def power_up(self):
        self.registers = {}
        self.control = 0
        self.held = False
        self.chip = model.Chip(model.Settings())

    def add_pulses(self, pulses):
        self.pulses += pulses
        self.table = model.pulses_by_well(self.pulses)

    # segments

    def segment(self, frame=0, first=0, count=0, action=0, rate=0, address=0, argument=0):
        self.segments.append((frame, first, count, action, rate, address, argument & 0xFFFFFFFF))
        if count:
            self.frames_seen.add(frame)

    def frames(self, first_frame, last_frame, rate=0):
        for frame in range(first_frame, last_frame + 1):
            self.beats(frame, 0, FRAME_BEATS, rate)

    def beats(self, frame, first, count, rate=0, taken=None):
        self.segment(frame, first, count, rate=rate)
        self.feed(frame, first, count if taken is None else taken, rate)

    def frame_starts(self, frame, count):
        self.segment(frame, 0, count, address=EVERY_START)
        self.feed(frame, 0, count, 0, every_start=True)

    def write(self, address, value):
        self.segment(action=WRITE, address=address, argument=value)
        self.time_ns += 2000
        if address == CONTROL:
            self.control = value & (ENABLE | DP_RESET)
            self.chip.set_enable(value & ENABLE)
            if value & DP_RESET:
                self.chip.datapath_reset()
            self.held = bool(value & DP_RESET)
            if value & CLEAR_COUNTS:
                self.chip.frame_count = 0
                self.chip.framing_errors = 0
        elif address in model.Settings().registers():
            self.registers[address] = value & 0xFFFF
            self.chip.settings = self.settings()

    def write_settings(self, settings):
        for address, value in settings.registers().items():
            self.write(address, value)

    def read(self, address, value, mask=0xFFFF):
        self.segment(action=READ, address=address, argument=(mask << 16) | (value & mask))
        self.time_ns += 2000

    def read_status(self, mask=0x3F):
        self.read(STATUS, self.status(), mask)

    def read_counts(self):
        self.read(FRAME_COUNT, self.chip.frame_count)
        self.read(FRAMING_ERRORS, self.chip.framing_errors)

    def drain(self):
        lanes = [sum(1 for _, lane, _ in self.records if lane == l) for l in range(model.LANES)]
        self.segment(action=DRAIN, argument=(lanes[1] << 16) | lanes[0])
        self.time_ns += 3000

    def counts(self):
        self.segment(action=COUNTS)
        self.time_ns += 10000

    def check_all(self, status_mask=0x3F):
        self.drain()
        self.read_counts()
        self.read_status(status_mask)
        self.counts()

    def new_phase(self, subset=False):
        self.segment(action=NEW_PHASE)
        self.phase += 1
        if subset:
            self.subset_phases.add(self.phase)

    def mark(self, action, frame, first, count, address, argument):
        # the model runs the whole segment before the reset, so the chip's records form a prefix of the list
        self.segment(frame, first, count, action=action, address=address, argument=argument)
        self.feed(frame, first, count, 0)
        self.phase += 1

    def core_reset(self, frame, first, count, delay_ns, holdoff):
        self.mark(CORE_RESET, frame, first, count, holdoff, delay_ns)
        self.power_up()
        self.write_model_only(HOLDOFF, holdoff)

    def both_reset(self, frame, first, count, delay_ps, holdoff, stop_rx):
        self.mark(BOTH_RESET, frame, first, count, holdoff | (0x100 if stop_rx else 0), delay_ps)
        self.power_up()
        self.write_model_only(HOLDOFF, holdoff)

    def dp_pulse(self, frame, first, count, target):
        self.mark(DP_PULSE, frame, first, count, 0, target)
        self.chip.datapath_reset()

    def rx_stop_dp(self, frame, first, count, delay_ps):
        self.mark(RX_STOP_DP, frame, first, count, 0, delay_ps)
        self.chip.datapath_reset()

    def clk_stop_reset(self):
        self.segment(action=CLK_STOP_RESET)
        self.phase += 1
        self.power_up()

    def unsampled_beat(self):
        self.segment(action=UNSAMPLED_BEAT)
        self.time_ns += 1000

    def clk_pause(self, pause_ns):
        self.segment(action=CLK_PAUSE, argument=pause_ns)
        self.time_ns += 3000

    def test_mode(self):
        self.segment(action=TEST_MODE)
        self.time_ns += 10000
        self.phase += 1
        self.power_up()

    # one frame start, taken at the first clk edge of test mode. with rx_reset the bench first resets
    # the chip with rx_clk stopped and sets ENABLE
    def test_receive(self, frame, rx_reset):
        self.segment(action=TEST_RECEIVE, argument=(frame << 1) | int(rx_reset))
        self.time_ns += 5000
        if rx_reset:
            self.phase += 1
            self.power_up()
            self.control = ENABLE
            self.chip.set_enable(True)
        before = [len(self.chip.records[lane]) for lane in range(model.LANES)]
        self.chip.beat(True, model.beat_data(self.seed, 0, frame, self.table))
        self.collect(before)
        if self.held:
            self.chip.datapath_reset()

    def write_model_only(self, address, value):
        self.registers[address] = value
        self.chip.settings = self.settings()

    def marker(self, well, frames):
        self.marker_well = well
        self.marker_frames = frames

    # output

    def check_rates(self, exact=True):
        if exact and (self.peak_record > RECORD_FIFO - 4 or self.peak_queue > QUEUE_DEPTH - 2):
            raise SystemExit(f"{self.name}: events too dense for an exact run "
                             f"(record level {self.peak_record:.1f}, queue level {self.peak_queue:.1f})")

    def image(self):
        words = {}
        header = [self.seed, len(self.segments), len(self.pulses), len(self.records),
                  self.phase + 1, sum(1 << p for p in self.subset_phases), self.marker_well, self.marker_frames]
        for index, value in enumerate(header):
            words[index] = value
        for index, (frame, first, count, action, rate, address, argument) in enumerate(self.segments):
            base = SEGMENT_BASE + 4 * index
            words[base] = frame
            words[base + 1] = (first << 16) | count
            words[base + 2] = (action << 24) | (rate << 16) | address
            words[base + 3] = argument
        for index, (well, start, length, amp0, amp1) in enumerate(self.pulses):
            base = PULSE_BASE + 4 * index
            words[base] = well
            words[base + 1] = start
            words[base + 2] = length
            words[base + 3] = ((amp0 & 0xFFFF) << 16) | (amp1 & 0xFFFF)
        for index, (phase, lane, beats) in enumerate(self.records):
            base = RECORD_BASE + 4 * index
            words[base] = (phase << 16) | lane
            words[base + 1] = (beats[0] << 16) | beats[1]
            words[base + 2] = (beats[2] << 16) | beats[3]
            words[base + 3] = beats[4] << 16
        if SEGMENT_BASE + 4 * len(self.segments) > PULSE_BASE or PULSE_BASE + 4 * len(self.pulses) > RECORD_BASE:
            raise SystemExit(f"{self.name}: too many segments or pulses")
        if RECORD_BASE + 4 * len(self.records) > IMAGE_WORDS or self.phase >= 32:
            raise SystemExit(f"{self.name}: too many records or phases")
        return words

    def write_file(self, folder):
        words = self.image()
        lines = [f"// generated by tests/gen_cases.py from model/quelea_model.py: {COMMAND}",
                 f"// scenario {self.name}: {len(self.segments)} segments, {len(self.pulses)} pulses, "
                 f"{len(self.records)} records, {self.phase + 1} phases"]
        address = None
        for index in sorted(words):
            if index != address:
                lines.append(f"@{index:04x}")
            lines.append(f"{words[index]:08x}")
            address = index + 1
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        lanes = [sum(1 for p, lane, _ in self.records if lane == l) for l in range(model.LANES)]
        frames = len(self.frames_seen)
        return (f"{self.name:15s} frames {frames:4d}  records {lanes[0]:4d} + {lanes[1]:4d}  phases {self.phase + 1:2d}  "
                f"peak record fifo {self.peak_record:5.1f}  peak queue {self.peak_queue:4.1f}")


def random_pulses(rng, count, wells, first_frame, last_start, last_end):
    pulses = []
    for well in rng.sample(wells, count):
        start = rng.randint(first_frame, last_start)
        length = rng.randint(1, max(1, min(8, last_end - start)))
        amp0 = rng.randint(6, 90)
        amp1 = rng.randint(-8, 70)
        pulses.append((well, start, length, amp0, amp1))
    return pulses


def decode_record(beats):
    return dict(cls=beats[0] >> 12, trunc=(beats[0] >> 10) & 1, dur=beats[2], intensity=beats[3],
                ratio=beats[4] >> 8, lifetime=beats[4] & 0xFF)


def expect_record(scenario, well, **fields):
    matches = [beats for _, lane, beats in scenario.records if beats[1] == well]
    if not matches:
        raise SystemExit(f"{scenario.name}: no record for well {well}")
    decoded = decode_record(matches[0])
    for name, value in fields.items():
        if decoded[name] != value:
            raise SystemExit(f"{scenario.name}: well {well} {name} = {decoded[name]}, wanted {value}")


# every record of one well, in order, within one phase if given
def expect_records(scenario, well, *wanted, phase=None):
    matches = [decode_record(beats) for number, lane, beats in scenario.records
               if beats[1] == well and phase in (None, number)]
    if len(matches) != len(wanted):
        raise SystemExit(f"{scenario.name}: well {well} has {len(matches)} records, wanted {len(wanted)}")
    for number, (decoded, fields) in enumerate(zip(matches, wanted)):
        for name, value in fields.items():
            if decoded[name] != value:
                raise SystemExit(f"{scenario.name}: well {well} record {number} {name} = {decoded[name]}, "
                                 f"wanted {value}")


def workload():
    rng = random.Random(1)
    marker = 6143
    wells = [w for w in range(6140)]
    pulses = random_pulses(rng, 240, wells, 2, 4, 6)
    pulses += [(marker, 2, 1, 50, 30), (marker, 5, 1, 50, 30)]
    s = Scenario("workload", 0x5EED1, pulses)
    s.write(HOLDOFF, 1)
    s.write(CONTROL, ENABLE)
    s.frames(0, 6)
    s.marker(marker, 3)
    s.check_all()
    s.check_rates()
    return s


def saturate():
    long_well = 3001
    bright = 1000
    refit = 1003
    negative = 2000
    negative_truncated = 2003
    single = 4000
    clamped = 4003
    early_zero = 5000
    pulses = [
        (long_well, 2, 130, 8, 8),
        (bright, 2, 30, 60, 36),
        (refit, 2, 18, 60, 36),
        (refit, 20, 5, -20, 60),
        (negative, 2, 10, 50, -15),
        (negative_truncated, 2, 25, 100, -50),
        (single, 3, 1, 200, 150),
        (clamped, 2, 4, 500, 500),
        (early_zero, 3, 2, -10, 60),
    ]
    s = Scenario("saturate", 0, pulses)
    s.write(THRESHOLD, 12 | (8 << 8))
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, 132)
    s.check_all()
    s.check_rates()
    expect_record(s, long_well, dur=127, trunc=1)
    expect_record(s, bright, dur=17, trunc=1)
    expect_record(s, refit, dur=17, trunc=1)
    expect_record(s, negative, trunc=0)
    expect_record(s, negative_truncated, trunc=1)
    expect_record(s, single, dur=1, trunc=0)
    expect_record(s, early_zero, ratio=255, lifetime=255)
    return s


# record of a pulse that adds c0 and c1 counts in each of its dur frames
def summed_record(dur, c0, c1, trunc=0):
    return dict(dur=dur, trunc=trunc, intensity=16 * (c0 + c1), ratio=min(255, 256 * c1 // (c0 + c1)))


# the same, with the pulse lasting until its sums stop
def stopped_record(c0, c1):
    return summed_record(1023 // max(c0, c1), c0, c1, trunc=1)


# one record of a well against the first record of another, within one phase if given
def expect_same(scenario, well, other, number, phase=None):
    mine = [decode_record(beats) for current, lane, beats in scenario.records
            if beats[1] == well and phase in (None, current)][number:number + 1]
    theirs = [decode_record(beats) for current, lane, beats in scenario.records
              if beats[1] == other and phase in (None, current)][:1]
    if not mine or mine != theirs:
        raise SystemExit(f"{scenario.name}: well {well} record {number} is {mine}, "
                         f"the first record of well {other} is {theirs}")


def background_step():
    rng = random.Random(10)
    last_frame = 172
    pulses = []
    expected = {}

    # one well in sixteen steps up and stays, its neighbours have none
    for block in range(FRAME_BEATS * model.LANES // 16):
        well = 16 * block + rng.randrange(2, 14)
        neighbours = [well - 1, well + 1]
        base0 = 40 + well % 7
        base1 = 24 + well % 5

        if block == 100:
            # 20 and 25 counts, 50 and 45 from frame 4, and 200 and 125 in frames 100 to 102
            pulses += [(well, 0, 4, 20 - base0, 25 - base1), (well, 4, last_frame - 3, 50 - base0, 45 - base1),
                       (well, 100, 3, 150, 80)]
            expected[well] = [dict(dur=34, trunc=1, intensity=16 * 1700 // 34, ratio=256 * 680 // 1700),
                              dict(dur=3, trunc=0, intensity=16 * 690 // 3, ratio=256 * 240 // 690)]

        elif block % 8 == 5:
            # A rise of one count is below the baselines' step, so with the noise read at the start
            # (4 to 7) rs stays above th_off and at most th_on, and only settled baselines end the
            # pulse. The burst lasts to the frame that stops the sums. Where one gate rises by four
            # counts instead, its baseline still moves after the other has settled.
            rise0, rise1 = [(1, 1), (1, 4), (4, 1)][block // 8 % 3]
            start = rng.randint(10, 13)
            amp0 = rng.randint(60, 140)
            amp1 = rng.randint(20, 100)
            first = stopped_record(amp0 + rise0, amp1 + rise1)
            pulses += [(well, start, last_frame + 1 - start, rise0, rise1), (well, start, first["dur"] + 1, amp0, amp1)]

            # A second burst outlasts its stopped sums. The end of the first pulse has loaded the
            # risen background, so no remainder of the rise enters these sums.
            later = rng.randint(60, 100)
            again0 = rng.randint(60, 140)
            again1 = rng.randint(20, 100)
            pulses.append((well, later, 1023 // max(again0, again1) + 3, again0, again1))
            expected[well] = [first, stopped_record(again0, again1)]

        else:
            start = rng.randint(2, 9)
            amp0 = rng.randint(30, 120)
            amp1 = rng.randint(8, 80)
            later = rng.randint(80, 114)
            length = rng.randint(1, 3)
            later0 = rng.randint(60, 150)
            later1 = rng.randint(20, 100)
            pulses += [(well, start, last_frame + 1 - start, amp0, amp1), (well, later, length, later0, later1)]
            expected[well] = [stopped_record(amp0, amp1), summed_record(length, later0, later1)]

        for neighbour in neighbours:
            length = rng.randint(1, 3)
            pulses.append((neighbour, rng.randint(15, 114), length, rng.randint(15, 70), rng.randint(0, 50)))
            expected[neighbour] = [dict(dur=length, trunc=0)]

    # Small rises on quiet wells. The noise estimate has decayed from INIT_NOISE to 0 by frame 16,
    # so the rise opens a pulse that adds the rise in counts each frame until d = 127 sets t in
    # frame rise + 127. A residual of at most 32 eighths then falls by at least one a frame until
    # neither baseline steps, which ends the pulse by frame rise + 144. The later pulse must give the
    # same record as on the next well, which has no rise.
    rises = [(1, 0), (2, 0), (3, 0), (4, 0), (0, 1), (0, 2), (0, 3), (0, 4),
             (1, 1), (2, 2), (4, 4), (1, 4), (4, 1), (3, 2), (2, 1), (1, 3)]
    quiet = random.Random(11)
    pairs = []
    for number, block in enumerate(range(2, FRAME_BEATS * model.LANES // 16, 4)):
        well = 16 * block + 15
        neighbour = well + 1
        rise0, rise1 = rises[number % len(rises)]
        rise = quiet.randint(17, 20)
        later = rise + 146
        length = quiet.randint(1, 4)
        amp0 = quiet.randint(20, 100)
        amp1 = quiet.randint(10, 80)
        pulses += [(well, rise, last_frame + 1 - rise, rise0, rise1), (well, later, length, amp0, amp1),
                   (neighbour, later, length, amp0, amp1)]
        expected[well] = [summed_record(127, rise0, rise1, trunc=1), summed_record(length, amp0, amp1)]
        expected[neighbour] = [summed_record(length, amp0, amp1)]
        pairs.append((well, neighbour))

    s = Scenario("background_step", 0, pulses)
    s.write(FILTER, 4 | (4 << 4))
    s.write(THRESHOLD, 16 | (8 << 8))
    s.write(INIT_NOISE, 16)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, last_frame)
    s.check_all()
    s.check_rates()
    for well, records in expected.items():
        expect_records(s, well, *records)
    for well, neighbour in pairs:
        expect_same(s, well, neighbour, 1)
    return s


# first frame from which a constant well that rises by rise0 and rise1 counts in rise_frame reads the
# word of a well without the rise (residuals and noise 0), or None where the rise opens a pulse
def rise_settled(settings, rise_frame, rise0, rise1):
    residuals = [0, 0]
    noise = settings.init_noise
    frame = 1
    while frame <= rise_frame or residuals != [0, 0] or noise:
        if frame == rise_frame:
            residuals = [8 * rise0, 8 * rise1]
        total = sum(residuals)
        if frame > settings.holdoff and total > (noise * settings.k_on) >> 2:
            return None
        noise += (min(abs(total), 1023) - noise) >> settings.noise_shift
        residuals = [r - max(r >> settings.base_shift, 1) if r > 0 else r for r in residuals]
        frame += 1
    return frame


# Constant wells that rise during the hold-off after a reset, with every setting at its reset value.
# Frames count from the fresh frame, which is frame first of the run.
def rise_holdoff(first):
    rng = random.Random(12)
    settings = model.Settings()
    rises = [(k, 0) for k in range(1, 8)] + [(0, k) for k in range(1, 8)] + [(k, k) for k in range(1, 8)]
    rises += [(1, 2), (2, 1), (3, 6), (6, 3), (4, 7), (7, 4), (5, 1), (1, 5)]
    quiet = rise_settled(settings, 1, 0, 0)

    # one well in sixteen rises during the hold-off and stays, the next well has no rise
    plans = []
    for block in range(FRAME_BEATS * model.LANES // 16):
        well = 16 * block + rng.randrange(0, 15)
        rise0, rise1 = rises[block % len(rises)]

        # A late rise of several counts still lies above th_on at the first detecting frame and
        # opens a pulse that runs to d = 127, so such frames are drawn again to keep the run short.
        settled = None
        while settled is None:
            rise_frame = rng.randint(2, settings.holdoff)
            settled = rise_settled(settings, rise_frame, rise0, rise1)

        # later pulse once both words are clean
        later = max(settled, quiet) + rng.randint(0, 3)
        length = rng.randint(1, 3)
        if block % 4 == 3:
            # a dim pulse opens only once the noise estimate has decayed
            amp0 = rng.randint(1, 4)
            amp1 = rng.randint(0, 3)
        else:
            amp0 = rng.randint(60, 150)
            amp1 = rng.randint(20, 100)
        plans.append((well, rise_frame, rise0, rise1, later, length, amp0, amp1))

    last_frame = max(later + length for *_, later, length, _, _ in plans)
    pulses = []
    expected = {}
    for well, rise_frame, rise0, rise1, later, length, amp0, amp1 in plans:
        background0 = rng.randint(10, 60)
        background1 = rng.randint(10, 60)
        for target in (well, well + 1):
            pulses += [(target, first, last_frame + 1, background0 - (40 + target % 7),
                        background1 - (24 + target % 5)),
                       (target, first + later, length, amp0, amp1)]
            expected[target] = [summed_record(length, amp0, amp1)]
        pulses.append((well, first + rise_frame, last_frame + 1 - rise_frame, rise0, rise1))
    pairs = [(well, well + 1) for well, *_ in plans]
    return pulses, first + last_frame, expected, pairs


def framing():
    rng = random.Random(3)
    pulses = []
    cuts = [600, 601, 602, 603, 604, 3071]
    frame = 1
    for cut in cuts:
        for well in rng.sample(range(2 * cut - 20), 12):
            pulses.append((well, frame, 1, rng.randint(20, 60), rng.randint(0, 40)))
        frame += 3
    pulses.append((100, frame + 2, 1, 40, 20))
    pulses.append((102, frame + 4, 1, 40, 20))
    s = Scenario("framing", 0x0F2A, pulses)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    frame = 0
    for cut in cuts:
        s.beats(frame, 0, FRAME_BEATS)
        s.beats(frame + 1, 0, FRAME_BEATS)
        s.beats(frame + 2, 0, cut)
        frame += 3
        s.read(FRAMING_ERRORS, s.chip.framing_errors)
    s.read_status()

    # one-beat frames carry FRAME_COUNT past 512
    s.frame_starts(frame, 520)
    s.read_counts()

    # fresh frame cut after one beat, then a long frame
    s.beats(frame, 0, 1)
    s.beats(frame + 1, 0, FRAME_BEATS)
    s.beats(frame + 2, 0, FRAME_BEATS + 5)
    s.read_counts()
    s.read_status()
    s.beats(frame + 3, 0, FRAME_BEATS)
    s.unsampled_beat()
    s.beats(frame + 4, 0, FRAME_BEATS)
    s.beats(frame + 5, 0, FRAME_BEATS)
    s.check_all()
    s.check_rates()
    return s


def enable():
    rng = random.Random(4)
    pulses = random_pulses(rng, 120, list(range(0, 6144, 3)), 2, 5, 7)
    pulses += [(well, 6, 4, 40, 30) for well in range(1, 6144, 97)]
    pulses += [(well, 9, 1, 45, 25) for well in range(2, 6144, 89)]
    s = Scenario("enable", 0x3E1, pulses)
    s.write(HOLDOFF, 2)
    s.read_status()
    s.beats(0, 0, FRAME_BEATS)
    s.beats(1, 0, 1000)
    s.write(CONTROL, ENABLE)
    s.beats(1, 1000, 1000)
    s.read_status()
    s.beats(1, 2000, 1072)
    s.beats(2, 0, FRAME_BEATS)
    s.beats(3, 0, 1500)
    s.read_status()
    s.beats(3, 1500, 1572)
    s.beats(4, 0, FRAME_BEATS)
    s.beats(5, 0, 1500)
    s.read_status()
    s.beats(5, 1500, 1572)
    s.beats(6, 0, FRAME_BEATS)
    s.beats(7, 0, 1500)
    s.write(CONTROL, 0)
    s.read_status()
    s.write(HOLDOFF, 0)
    s.beats(7, 1500, 1000)
    s.write(CONTROL, ENABLE)
    s.beats(7, 2500, 572)
    s.frames(8, 10)
    s.check_all()
    s.check_rates()
    return s


def registers():
    rng = random.Random(5)
    pulses = [(well, 1, 1, rng.randint(20, 60), rng.randint(0, 40)) for well in rng.sample(range(6144), 40)]
    s = Scenario("registers", 0, pulses)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, 2)
    s.beats(3, 0, 100)
    s.beats(4, 0, 2000)
    s.check_all()
    s.write(CONTROL, ENABLE | CLEAR_COUNTS)
    s.read(CONTROL, ENABLE)
    s.read_counts()
    s.read_status()
    s.counts()
    s.beats(4, 2000, FRAME_BEATS - 2000)
    s.beats(5, 0, FRAME_BEATS)
    s.check_all()
    s.test_mode()
    s.read(HOLDOFF, 32)
    s.read(CONTROL, 0)
    s.read_status()
    s.check_rates()
    return s


def overflow():
    pulses = [(2 * k, 1, 1, 40, 25) for k in range(200, 322, 2)]
    pulses += [(well, 1, 1, 35, 30) for well in range(3000, 3260)]
    pulses += [(well, 3, 1, 45, 20) for well in range(100, 6144, 211)]

    # receive FIFO overflow in frame 7. The FIFO holds beats 1500 to 1507 while clk is stopped,
    # the beats after them are dropped, and the short frame ends in a framing error at frame 8.
    # Only the kept beats may close pulses, so wells from 3016 on have none open in frame 7.
    head = 3000
    pulses += [(head, 6, 4, 45, 30), (head + 1, 6, 4, 45, 30)]
    pulses += [(well, 6, 1, 40, 20 + well % 9) for well in range(head + 2, head + 16)]
    pulses += [(well, 6, 1, 40, 25) for well in range(7, 2990, 97)]
    pulses += [(well, 9, 1, 35, 30) for well in range(11, 6144, 101)]

    s = Scenario("overflow", 0, pulses)
    s.subset_phases.add(0)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, 2)
    s.drain()
    s.read_counts()
    s.read_status(0x33)
    s.counts()
    s.new_phase()
    s.write(CONTROL, ENABLE | CLEAR_COUNTS)
    s.frames(3, 4)
    s.check_all()

    s.frames(5, 6)
    s.beats(7, 0, head // 2)
    s.clk_pause(1000)
    s.beats(7, head // 2, FRAME_BEATS - head // 2, taken=8)
    s.frames(8, 10)
    s.drain()
    s.read_counts()
    s.read(STATUS, s.status() | STATUS_RX_OVERFLOW, 0x3F)

    # a datapath reset clears the receive side's overflow flag, so that the clear can take the sticky bit
    s.write(CONTROL, ENABLE | DP_RESET)
    s.write(CONTROL, ENABLE | CLEAR_COUNTS)
    s.check_all()
    return s


def test_mode():
    rng = random.Random(9)
    pulses = random_pulses(rng, 60, list(range(6144)), 1, 1, 2)
    pulses += random_pulses(rng, 60, list(range(6144)), 4, 4, 5)
    pulses += random_pulses(rng, 60, list(range(6144)), 9, 9, 10)
    s = Scenario("test_mode", 0x7E57, pulses)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, 2)
    s.check_all()

    # the receive path leaves reset as test mode starts, although DP_RESET is set
    s.write(CONTROL, ENABLE | DP_RESET)
    s.test_receive(3, False)
    s.read_counts()
    s.read_status()
    s.write(CONTROL, ENABLE)
    s.frames(3, 5)
    s.check_all()

    # and although rx_clk has not run since rst_n rose
    s.test_receive(6, True)
    s.read(CONTROL, ENABLE)
    s.read_counts()
    s.read_status()
    s.write(HOLDOFF, 0)
    s.frames(8, 10)
    s.check_all()
    s.check_rates()
    return s


def stream_pulses(frame, first_beat, count, spacing, lane=0, amp=(40, 25)):
    return [(2 * (first_beat + spacing * j) + lane, frame, 1, amp[0], amp[1]) for j in range(count)]


def reset_core():
    pulses = stream_pulses(1, 100, 50, 8)
    pulses += [(well, 1, 1, 30, 30) for well in range(1, 6144, 301)]
    pulses += stream_pulses(4, 50, 30, 9, lane=1)
    rise_pulses, last_frame, expected, pairs = rise_holdoff(6)
    s = Scenario("reset_core", 0, pulses + rise_pulses)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    s.frames(0, 1)
    s.beats(2, 0, 150)
    s.core_reset(2, 150, 1350, 1500, 0)
    s.beats(2, 1500, FRAME_BEATS - 1500)
    s.read(CONTROL, 0)
    s.read_counts()
    s.read_status()
    s.counts()
    s.write(CONTROL, ENABLE)
    s.frames(3, 5)
    s.check_all()
    s.clk_stop_reset()
    s.read(HOLDOFF, 32)
    s.read(CONTROL, 0)
    s.read_counts()
    s.read_status()
    s.counts()

    # rises during the hold-off with the settings that the reset left
    s.write(CONTROL, ENABLE)
    s.frames(6, last_frame)
    s.check_all()
    s.check_rates()
    for well, records in expected.items():
        expect_records(s, well, *records, phase=s.phase)
    for well, neighbour in pairs:
        expect_same(s, well, neighbour, 0, phase=s.phase)
    return s


def reset_datapath():
    pulses = []
    frame = 0
    trials = 6
    for trial in range(trials):
        pulses += stream_pulses(frame + 1, 100, 60, 8)
        frame += 3
    pulses += stream_pulses(frame + 1, 20, 20, 11, lane=1)
    pulses += stream_pulses(frame + 4, 60, 20, 13)
    s = Scenario("reset_datapath", 0, pulses)
    s.write(HOLDOFF, 0)
    s.write(CONTROL, ENABLE)
    frame = 0
    for trial in range(trials):
        # the bench aims trial t at beat t mod 5 of a record and at sixth t of the rx_clk period
        s.frames(frame, frame + 1)
        s.beats(frame + 2, 0, 150)
        s.dp_pulse(frame + 2, 150, 800, trial)
        frame += 3
    s.read_counts()
    s.read_status()

    # rx_clk stopped just after the frame start is written
    s.frames(frame, frame + 1)
    s.beats(frame + 2, 0, 2)
    s.rx_stop_dp(frame + 2, 2, 1000, 5_000)
    s.beats(frame + 2, 1002, FRAME_BEATS - 1002)
    s.frames(frame + 3, frame + 5)
    s.check_all()
    s.check_rates()
    return s


def random_settings(rng):
    return model.Settings(
        base_shift=rng.randint(3, 8), noise_shift=rng.randint(2, 7), k_on=rng.randint(12, 40),
        k_off=rng.randint(2, 12), init_noise=rng.randint(24, 96), holdoff=rng.randint(0, 1),
        weight_intensity=rng.randint(1, 4), weight_lifetime=rng.randint(1, 4),
        radius=rng.randint(100, 1500), centroid_enable=rng.randint(1, 255) | 0x81,
        centroids=[(rng.randint(10, 180), rng.randint(0, 255)) for _ in range(8)])


def record_features(scenario):
    return [(min(255, beats[3] >> 4), beats[4] & 0xFF) for _, _, beats in scenario.records]


def median_radius(settings, points):
    smallest = []
    for intensity, lifetime in points:
        smallest.append(min(settings.weight_intensity * (intensity - ci) ** 2
                            + settings.weight_lifetime * (lifetime - cl) ** 2 for ci, cl in settings.centroids))
    smallest.sort()
    return smallest[len(smallest) // 2] >> 5


def near(rng, value, spread):
    return min(255, max(0, value + rng.randint(-spread, spread)))


# the three classifier setups below centre the centroids on events already seen, and put the
# reject radius at the median smallest distance, so that distance bits decide classes

def spread_classes(rng, settings, points):
    centroids = [(near(rng, i, 6), near(rng, l, 6)) for i, l in rng.sample(points, 8)]
    return dataclasses.replace(settings, weight_intensity=rng.randint(8, 15), weight_lifetime=rng.randint(8, 15),
                               centroid_enable=0xFF, centroids=centroids)


def paired_classes(rng, settings, points, far):
    # a near twin beside every centroid makes small differences decide
    centroids = []
    for i, l in rng.sample(points, 4):
        centroids += [(i, l), (near(rng, i, 2), near(rng, l, 2))]
    # a pair far from every event sets the top bits of the weighted terms
    if far:
        centroids[6:] = [(255, 0), (255, rng.randint(0, 2))]
    return dataclasses.replace(settings, weight_intensity=rng.randint(1, 15), weight_lifetime=rng.randint(1, 15),
                               centroid_enable=0xFF, centroids=centroids)


def twin_classes(rng, settings, points):
    # centroids k and k + 4 coincide, so the lower index wins each tie between them
    centroids = rng.sample(points, 4) * 2
    return dataclasses.replace(settings, weight_intensity=rng.randint(1, 15), weight_lifetime=rng.randint(1, 15),
                               centroid_enable=0xFF, centroids=centroids)


def reset_all():
    rng = random.Random(6)
    pulses = random_pulses(rng, 200, list(range(6144)), 1, 1, 3)
    pulses += random_pulses(rng, 100, list(range(6144)), 4, 4, 6)
    pulses += random_pulses(rng, 150, list(range(6144)), 9, 9, 10)
    settings = random_settings(rng)
    settings.holdoff = 0
    s = Scenario("reset_all", rng.randint(1, 0xFFFFFFFF), pulses)
    s.write_settings(settings)
    s.write(CONTROL, ENABLE)
    s.frames(0, 1)
    first = rng.randint(300, 1500)
    s.beats(2, 0, first)
    s.both_reset(2, first, 1200, rng.randint(100_000, 3_000_000), 0, False)
    s.read(CONTROL, 0)
    s.read_counts()
    s.read_status()
    s.counts()
    s.write_settings(settings)
    s.write(CONTROL, ENABLE)
    s.beats(2, first + 1200, FRAME_BEATS - first - 1200)
    s.frames(3, 4)
    first = rng.randint(300, 1500)
    s.beats(5, 0, first)
    s.both_reset(5, first, 1200, rng.randint(100_000, 3_000_000), 0, True)
    s.read(CONTROL, 0)
    s.read_counts()
    s.counts()
    s.write_settings(settings)
    s.write(CONTROL, ENABLE)
    s.beats(5, first + 1200, FRAME_BEATS - first - 1200)
    s.frames(6, 11)
    s.check_all()
    s.check_rates()
    return s


def random_run():
    rng = random.Random(7)
    settings = random_settings(rng)
    pulses = random_pulses(rng, 300, list(range(6144)), settings.holdoff + 1, 3, 4)
    pulses += random_pulses(rng, 150, list(range(6144)), 5, 5, 6)
    pulses += random_pulses(rng, 150, list(range(6144)), 7, 7, 8)
    s = Scenario("random", rng.randint(1, 0xFFFFFFFF), pulses)
    s.write_settings(settings)
    s.write(CONTROL, ENABLE)
    s.frames(0, 1, rate=1)
    s.frames(2, 3)
    s.frames(4, 4, rate=2)

    # equal distances go to the lowest enabled centroid, and no enabled centroid rejects
    s.drain()
    s.write(FILTER, rng.randint(3, 8) | (rng.randint(2, 7) << 4))
    s.write(THRESHOLD, rng.randint(12, 40) | (rng.randint(2, 12) << 8))
    s.write(WEIGHTS, 0)
    s.write(CENTROID_EN, 0xA0)
    s.frames(5, 6)
    s.drain()
    s.write(CENTROID_EN, 0)
    s.frames(7, 8, rate=1)

    rng = random.Random(8)
    points = record_features(s)
    setups = [
        spread_classes(rng, s.chip.settings, points),
        paired_classes(rng, s.chip.settings, points, far=False),
        paired_classes(rng, s.chip.settings, points, far=True),
        twin_classes(rng, s.chip.settings, points),
    ]
    # Residuals are small, so only shifts up to about 4 move a filter by more than its floor. Each
    # bit of a shift is set in one phase and clear in another where that changes the step.
    base_shifts = [1, 2, rng.randint(4, 7), rng.randint(8, 9)]
    rng.shuffle(base_shifts)
    noise_shifts = [1, 2, rng.randint(4, 7), rng.randint(8, 9)]
    rng.shuffle(noise_shifts)
    k_on = rng.randint(20, 43)
    k_off = rng.randint(0, 15)
    thresholds = [(k_on, k_off), (63 - k_on, 15 - k_off)] * 2
    phases = zip(range(9, 21, 3), setups, base_shifts, noise_shifts, thresholds)
    for frame, classes, base_shift, noise_shift, (k_on, k_off) in phases:
        classes.radius = median_radius(classes, points)
        s.drain()
        s.write(FILTER, base_shift | (noise_shift << 4))
        s.write(THRESHOLD, k_on | (k_off << 8))
        for address, value in classes.registers().items():
            if address in (WEIGHTS, RADIUS, CENTROID_EN) or address >= CENTROID0:
                s.write(address, value)
        s.add_pulses(random_pulses(rng, 200, list(range(6144)), frame, frame + 1, frame + 2))
        s.frames(frame, frame + 2)
    s.check_all()
    s.check_rates()
    return s


SCENARIOS = [workload, saturate, background_step, framing, enable, registers, overflow, reset_core, reset_datapath,
             reset_all, random_run, test_mode]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench scenario images into tests/cases.")
    parser.add_argument("--only", nargs="*", help="scenario names")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for build in SCENARIOS:
        name = build.__name__.replace("_run", "")
        if arguments.only and name not in arguments.only:
            continue
        scenario = build()
        scenario.write_file(folder)
        print(scenario.summary())


if __name__ == "__main__":
    main()
