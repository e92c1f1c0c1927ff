import argparse
import math
import zlib
from dataclasses import dataclass, field

FRAME_BEATS = 3072
LANES = 2
WELLS = FRAME_BEATS * LANES
MASK32 = 0xFFFFFFFF


# settings and register map

@dataclass
class Settings:
    base_shift: int = 6
    noise_shift: int = 5
    k_on: int = 16
    k_off: int = 8
    init_noise: int = 40
    holdoff: int = 32
    weight_intensity: int = 1
    weight_lifetime: int = 1
    radius: int = 0xFFFF
    centroid_enable: int = 0xFF
    centroids: list = field(default_factory=lambda: [(0, 0)] * 8)

    def __post_init__(self):
        widths = {
            "base_shift": 4, "noise_shift": 4, "k_on": 6, "k_off": 6, "init_noise": 10, "holdoff": 8,
            "weight_intensity": 4, "weight_lifetime": 4, "radius": 16, "centroid_enable": 8,
        }
        for name, width in widths.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
        self.centroids = [(int(ci), int(cl)) for ci, cl in self.centroids]
        if len(self.centroids) != 8 or any(not (0 <= ci < 256 and 0 <= cl < 256) for ci, cl in self.centroids):
            raise ValueError("centroids must be eight (CI, CL) pairs of 8 bits")

    @classmethod
    def from_registers(cls, registers):
        defaults = cls().registers()
        value = {address: registers.get(address, reset) & 0xFFFF for address, reset in defaults.items()}
        return cls(
            base_shift=value[0x10] & 0xF,
            noise_shift=(value[0x10] >> 4) & 0xF,
            k_on=value[0x11] & 0x3F,
            k_off=(value[0x11] >> 8) & 0x3F,
            init_noise=value[0x12] & 0x3FF,
            holdoff=value[0x13] & 0xFF,
            weight_intensity=value[0x14] & 0xF,
            weight_lifetime=(value[0x14] >> 4) & 0xF,
            radius=value[0x15],
            centroid_enable=value[0x16] & 0xFF,
            centroids=[(value[0x20 + k] >> 8, value[0x20 + k] & 0xFF) for k in range(8)],
        )

    def registers(self):
        registers = {
            0x10: self.base_shift | (self.noise_shift << 4),
            0x11: self.k_on | (self.k_off << 8),
            0x12: self.init_noise,
            0x13: self.holdoff,
            0x14: self.weight_intensity | (self.weight_lifetime << 4),
            0x15: self.radius,
            0x16: self.centroid_enable,
        }
        for k, (ci, cl) in enumerate(self.centroids):
            registers[0x20 + k] = (ci << 8) | cl
        return registers


# state word

def signed11(value):
    return value - 2048 if value & 1024 else value


def pack_word(b0, b1, n, t, d, s0, s1):
    return (b0 | (b1 << 12) | (n << 24) | (t << 34) | (d << 35)
            | ((s0 & 0x7FF) << 42) | ((s1 & 0x7FF) << 53))


def unpack_word(word):
    return dict(
        b0=word & 0xFFF,
        b1=(word >> 12) & 0xFFF,
        n=(word >> 24) & 0x3FF,
        t=(word >> 34) & 1,
        d=(word >> 35) & 0x7F,
        s0=signed11((word >> 42) & 0x7FF),
        s1=signed11((word >> 53) & 0x7FF),
    )


# lane

def lane_update(word, x0, x1, s, detect, fresh):
    if fresh:
        return pack_word(x0 << 3, x1 << 3, s.init_noise, 0, 0, 0, 0), None

    b0 = word & 0xFFF
    b1 = (word >> 12) & 0xFFF
    n = (word >> 24) & 0x3FF
    t = (word >> 34) & 1
    d = (word >> 35) & 0x7F
    s0 = signed11((word >> 42) & 0x7FF)
    s1 = signed11((word >> 53) & 0x7FF)

    r0 = (x0 << 3) - b0
    r1 = (x1 << 3) - b1
    rs = r0 + r1
    a = min(abs(rs), 1023)
    threshold_on = (n * s.k_on) >> 2
    threshold_off = (n * s.k_off) >> 2
    c0 = (r0 + 4) >> 3
    c1 = (r1 + 4) >> 3
    step0 = r0 >> s.base_shift
    step1 = r1 >> s.base_shift
    settled = step0 == 0 and step1 == 0

    # a positive residual below one step still moves the baseline up by one eighth, so a
    # lasting rise is taken up exactly
    if step0 == 0 and r0 > 0:
        step0 = 1
    if step1 == 0 and r1 > 0:
        step1 = 1
    b0_update = min(max(b0 + step0, 0), 4095)
    b1_update = min(max(b1 + step1, 0), 4095)
    n_update = n + ((a - n) >> s.noise_shift)

    if d == 0:
        if detect and rs > threshold_on:
            return pack_word(b0, b1, n, 0, 1, c0, c1), None
        return pack_word(b0_update, b1_update, n_update, 0, 0, 0, 0), None

    # a truncated pulse follows the background and ends once the baselines settle; its end
    # loads the baselines from the sample, since a settled step can leave them short of it
    if rs <= threshold_off or (t and settled):
        event = dict(dur=d, sum0=s0, sum1=s1, trunc=t)
        if t:
            return pack_word(x0 << 3, x1 << 3, n_update, 0, 0, 0, 0), event
        return pack_word(b0_update, b1_update, n_update, 0, 0, 0, 0), event

    if t:
        return pack_word(b0_update, b1_update, n_update, 1, d, s0, s1), None

    # stop duration and both sums together so that mean and ratio stay exact
    sum0 = s0 + c0
    sum1 = s1 + c1
    if d == 127 or not -1024 <= sum0 <= 1023 or not -1024 <= sum1 <= 1023:
        return pack_word(b0, b1, n, 1, d, s0, s1), None
    return pack_word(b0, b1, n, 0, d + 1, sum0, sum1), None


def event_bits(well, event):
    return ((well << 30) | (event["dur"] << 23) | ((event["sum0"] & 0x7FF) << 12)
            | ((event["sum1"] & 0x7FF) << 1) | event["trunc"])


# classifier

def lifetime_table():
    table = [0] * 256
    for q in range(1, 256):
        if q >= 128:
            table[q] = 255
        else:
            table[q] = min(255, math.floor(32 / math.log((256 - q) / q) + 0.5))
    return table


LIFETIME_TABLE = lifetime_table()


@dataclass
class Record:
    cls: int
    lane: int
    trunc: int
    well: int
    dur: int
    intensity: int
    ratio: int
    lifetime: int


def classify(well, lane, dur, sum0, sum1, trunc, s):
    if not 1 <= dur <= 127:
        raise ValueError(f"duration {dur} outside 1..127")

    early = max(sum0, 0)
    late = max(sum1, 0)
    total = max(sum0 + sum1, 0)
    intensity = (16 * total) // dur
    ratio = 0 if early + late == 0 else min(255, (256 * late) // (early + late))
    lifetime = LIFETIME_TABLE[ratio]

    intensity_code = min(255, intensity >> 4)
    best = None
    best_distance = 0
    for k, (ci, cl) in enumerate(s.centroids):
        if not (s.centroid_enable >> k) & 1:
            continue
        distance = (s.weight_intensity * (intensity_code - ci) ** 2
                    + s.weight_lifetime * (lifetime - cl) ** 2)
        if best is None or distance < best_distance:
            best = k
            best_distance = distance
    if best is None or (best_distance >> 5) > s.radius:
        best = 15

    return Record(best, lane, trunc, well, dur, intensity, ratio, lifetime)


def record_bits(rec):
    return ((rec.cls << 54) | (rec.lane << 53) | (rec.trunc << 52) | (rec.well << 39) | (rec.dur << 32)
            | (rec.intensity << 16) | (rec.ratio << 8) | rec.lifetime)


# event bus

def record_beats(rec, seq):
    return [
        (rec.cls << 12) | (rec.lane << 11) | (rec.trunc << 10) | (seq & 0xFF),
        rec.well & 0x1FFF,
        rec.dur & 0x7F,
        rec.intensity & 0xFFFF,
        (rec.ratio << 8) | rec.lifetime,
    ]


# receive path

class Chip:
    def __init__(self, settings=None, enable=False):
        self.settings = settings if settings is not None else Settings()
        self.enabled = enable
        self.running = False
        self.beat_count = 0
        self.frame_number = 0
        self.fresh = False
        self.frame_count = 0
        self.framing_errors = 0
        self.words = [[0] * FRAME_BEATS for _ in range(LANES)]
        self.records = [[] for _ in range(LANES)]

    def set_enable(self, enable):
        self.enabled = bool(enable)
        if not self.enabled:
            self.running = False

    def datapath_reset(self):
        self.running = False

    @property
    def detecting(self):
        return self.running and self.frame_number > self.settings.holdoff

    def framing_error(self):
        self.framing_errors = min(self.framing_errors + 1, 0xFFFF)

    def start_frame(self, fresh):
        self.running = True
        self.fresh = fresh
        self.frame_number = 0 if fresh else min(self.frame_number + 1, 255)
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.beat_count = 0

    def beat(self, frame, data):
        if not self.enabled:
            return

        if not self.running:
            if not frame:
                return
            self.start_frame(fresh=True)
        elif self.beat_count == FRAME_BEATS:
            if not frame:
                self.framing_error()
                self.running = False
                return
            self.start_frame(fresh=False)
        elif frame:
            self.framing_error()
            self.start_frame(fresh=True)

        index = self.beat_count
        self.beat_count += 1
        detect = self.frame_number > self.settings.holdoff
        for lane in range(LANES):
            sample = (data >> (18 * lane)) & 0x3FFFF
            word, event = lane_update(self.words[lane][index], sample & 0x1FF, sample >> 9,
                                      self.settings, detect, self.fresh)
            self.words[lane][index] = word
            if event is not None:
                self.records[lane].append(classify(2 * index + lane, lane, event["dur"], event["sum0"],
                                                   event["sum1"], event["trunc"], self.settings))


# testbench stimulus

def hash32(seed, well, frame):
    x = (seed ^ (well * 0x9E3779B1) ^ (frame * 0x85EBCA77)) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def stimulus(seed, well, frame, pulses):
    x0 = 40 + well % 7
    x1 = 24 + well % 5
    if seed != 0:
        h = hash32(seed, well, frame)
        x0 += (h & 7) - 3
        x1 += ((h >> 3) & 7) - 3
    # pulses may also be given as a dict from well to its pulses, which is faster for long lists
    candidates = pulses.get(well, ()) if isinstance(pulses, dict) else pulses
    for pulse_well, start, length, amp0, amp1 in candidates:
        if pulse_well == well and start <= frame < start + length:
            x0 += amp0
            x1 += amp1
    return min(max(x0, 0), 511), min(max(x1, 0), 511)


def beat_data(seed, beat_k, frame, pulses):
    data = 0
    for lane in range(LANES):
        x0, x1 = stimulus(seed, 2 * beat_k + lane, frame, pulses)
        data |= (x0 | (x1 << 9)) << (18 * lane)
    return data


def pulses_by_well(pulses):
    table = {}
    for pulse in pulses:
        table.setdefault(pulse[0], []).append(pulse)
    return table


# quick check

def example_pulses(seed, count, first_frame, last_frame):
    pulses = []
    span = max(last_frame - first_frame, 1)
    for i in range(count):
        h = hash32(seed, i, 0xA5A5)
        g = hash32(seed, i, 0x5A5A)
        well = h % WELLS
        start = first_frame + (h >> 13) % span
        length = 1 + (h >> 24) % 8
        pulses.append((well, start, length, 8 + (g & 63), (g >> 6) % 64 - 16))
    return pulses


def main():
    parser = argparse.ArgumentParser(description="Run the Quelea-LPC reference model on the shared stimulus.")
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pulses", type=int, default=200, help="number of example pulses")
    parser.add_argument("--holdoff", type=int, default=2, help="HOLDOFF in frames (the register resets to 32)")
    arguments = parser.parse_args()

    chip = Chip(Settings(holdoff=arguments.holdoff), enable=True)
    pulses = example_pulses(arguments.seed, arguments.pulses, arguments.holdoff + 1, arguments.frames)
    pulse_table = pulses_by_well(pulses)
    for frame in range(arguments.frames):
        for k in range(FRAME_BEATS):
            chip.beat(k == 0, beat_data(arguments.seed, k, frame, pulse_table))

    checksum = 0
    for lane in range(LANES):
        print(f"lane {lane} records {len(chip.records[lane])}")
        for rec in chip.records[lane]:
            checksum = zlib.crc32(record_bits(rec).to_bytes(8, "little"), checksum)
    print(f"frames {chip.frame_count} framing errors {chip.framing_errors}")
    print(f"record checksum 0x{checksum:08x}")


if __name__ == "__main__":
    main()
