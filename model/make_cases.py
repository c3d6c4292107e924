#!/usr/bin/env python3
# ============================================================================
# make_cases.py -- test vector generator for tests/cases
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fal_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------------
# Loop settings
# ----------------------------------------------------------------------------

EQ_PLAIN = (32, 0, 0)
SLICER   = 40
GAINS    = 2 | 10 << 4 | 5 << 8 | 0 << 12

FAST_FR  = 8180
SWEEP_FR = 8191

PULSE_SPAN = 16
AMPLITUDE  = 38.0
NOISE      = 4.0
GAIN1      = 0.9


def pack_eq(taps):
    return sum((tap & 0xFF) << (8 * i) for i, tap in enumerate(taps))


def registers(eq0=EQ_PLAIN, eq1=EQ_PLAIN, slicer=SLICER, gains=GAINS):
    return [
        (model.ADDR_EQ0, pack_eq(eq0)),
        (model.ADDR_EQ1, pack_eq(eq1)),
        (model.ADDR_SLICER, slicer),
        (model.ADDR_GAINS, gains),
    ]


def entry_writes(base, index, phase, fr, skew, integ=0):
    entry = model.pack_entry(phase, fr, int(round(skew * 4096)), integ)
    return [(base + 8 * index, entry & 0xFFFFFFFF), (base + 8 * index + 4, entry >> 32)]


def seed(zone, phase, fr, skew, integ=0):
    return entry_writes(model.ADDR_SEED, zone, phase, fr, skew, integ)


def state(slot, phase, fr, skew, integ=0):
    return entry_writes(model.ADDR_STATE, slot, phase, fr, skew, integ)


def fr_of(ppm):
    return int(round(65536 * (1 / (1 + ppm * 1e-6) - 1)))


def ppm_of(fr):
    return 1e6 * (65536.0 / (65536 + fr) - 1)


# ----------------------------------------------------------------------------
# Read-back signal
# ----------------------------------------------------------------------------

class Track:
    """Two readers on one track, (1+D) target, common clock offset, reader 1 late by delay."""

    def __init__(self, seed_value, ppm, delay, noise=NOISE, start=None):
        self.rng = np.random.default_rng(seed_value)
        self.ppm = ppm
        self.delay = delay
        self.noise = noise
        self.rho = 1 + ppm * 1e-6
        self.start = self.rng.uniform(0, 1)
        if start is not None:
            self.start = start
        self.cursor = 0
        self.bits = self.rng.choice([-1.0, 1.0], size=256)
        self.bits_base = -128

    def symbols(self, low, high):
        while self.bits_base > low:
            more = self.rng.choice([-1.0, 1.0], size=1024)
            self.bits = np.concatenate((more, self.bits))
            self.bits_base -= 1024
        while self.bits_base + len(self.bits) <= high + 1:
            self.bits = np.concatenate((self.bits, self.rng.choice([-1.0, 1.0], size=4096)))
        index = np.arange(low, high + 1) - self.bits_base
        return self.bits[index] + self.bits[index - 1]

    def wave(self, times):
        centre = np.floor(times).astype(int)
        offsets = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
        symbol = centre[:, None] + offsets[None, :]
        distance = times[:, None] - symbol
        window = 0.5 + 0.5 * np.cos(np.pi * distance / (PULSE_SPAN + 1))
        levels = self.symbols(symbol.min(), symbol.max())
        return (levels[symbol - symbol.min()] * np.sinc(distance) * window).sum(axis=1)

    def take(self, pairs, gap=0):
        """Skip the servo gap, then return one fragment's samples and its first sample index."""
        self.cursor += 2 * gap
        first = self.cursor
        index = np.arange(first, first + 2 * pairs)
        self.cursor += 2 * pairs
        y0 = AMPLITUDE * self.wave(index * self.rho + self.start)
        y1 = GAIN1 * AMPLITUDE * self.wave((index - self.delay) * self.rho + self.start)
        y0 = y0 + self.rng.normal(0, self.noise, len(index))
        y1 = y1 + self.rng.normal(0, self.noise, len(index))
        quantize = lambda y: np.clip(np.round(y), -128, 127).astype(int).tolist()
        return quantize(y0), quantize(y1), first


def round_step_taps(phase):
    """Smallest taps 0..2 that put a 4-tap sum with tap 3 at 0 exactly on a rounding step."""
    coef = model.COEF[phase]
    best = None
    for x0 in range(-9, 10):
        for x1 in range(-2, 3):
            for x2 in range(-9, 10):
                total = coef[0] * x0 + coef[1] * x1 + coef[2] * x2
                if total % 256 == 128 and abs(total) < 1024:
                    size = abs(x0) + abs(x1) + abs(x2)
                    if best is None or size < best[0]:
                        best = (size, [x0, x1, x2])
    return best[1]


def port_sweep(seed_value, pairs, phase):
    """Small samples for a fragment that starts at phase with FR = SWEEP_FR.

    The samples stay under the slicer threshold, so the timing loop never
    corrects and P steps by exactly 2 * (1 + FR) per step. Wherever output b of
    reader 0 then takes its last tap (window port 5) with a nonzero weight,
    that tap is 0 and the others put the sum on a rounding step, so any bit
    that reads as 1 there changes the output."""
    rng = np.random.default_rng(seed_value)
    samples0 = rng.integers(-6, 7, 2 * pairs).tolist()
    samples1 = rng.integers(-6, 7, 2 * pairs).tolist()
    position = phase
    steps = []
    for step in range(pairs):
        point_b = position + 65536 + SWEEP_FR
        base = (position >> 16) - 1
        phase_b = (point_b >> 10) & 63
        if (point_b >> 16) - (position >> 16) == 2 and model.COEF[phase_b][3] != 0 and base + 5 < 2 * pairs:
            samples0[base + 2:base + 5] = round_step_taps(phase_b)
            samples0[base + 5] = 0
            steps.append((step, base))
        position += 2 * (65536 + SWEEP_FR)
    return samples0, samples1, steps


class Case:

    def __init__(self, name):
        self.name = name
        self.config = []
        self.fragments = []
        self.truth = []

    def add(self, track, pairs, gap, desc, flags=0):
        samples0, samples1, first = track.take(pairs, gap)
        self.fragments.append((flags, gap, desc, samples0, samples1))
        self.truth.append((track, first))

    def add_samples(self, samples0, samples1, gap, desc):
        self.fragments.append((0, gap, desc, samples0, samples1))
        self.truth.append(None)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload")
    track = Track(101, ppm=-2500, delay=5.2)
    case.config = registers(eq0=(30, 3, -2), eq1=(34, -2, 1)) + seed(5, 0x3000, fr_of(-2400), 1.0)
    gaps = (12, 9, 20, 8, 15, 11)
    for index, gap in enumerate(gaps):
        start = model.START_SEED if index == 3 else model.START_RUNNING
        desc = model.pack_desc(0x20 + index, start=start, zone=5, save=int(index == 5), slot=3,
                               coarse=4, max_pairs=0)
        case.add(track, 2048, gap, desc)
    return case


def case_idle():
    case = Case("idle")
    track = Track(202, ppm=800, delay=-0.7)
    case.config = registers()
    case.add(track, 4, 40, model.pack_desc(0x01, coarse=-1, max_pairs=4))
    case.add(track, 1, 200, model.pack_desc(0x02, coarse=-1, max_pairs=1))
    return case


def case_split():
    case = Case("split")
    case.config = registers() + seed(12, 0x8000, fr_of(1800), -4.0) + seed(13, 0x1000, fr_of(-3000), 0.5)
    first = Track(303, ppm=1800, delay=-10.6)
    case.add(first, 1300, 10, model.pack_desc(0x31, start=model.START_SEED, zone=12, save=1, slot=9, coarse=-6))
    case.add(first, 900, 180, model.pack_desc(0x32, start=model.START_RESTORE, slot=9, coarse=-6))
    second = Track(304, ppm=-3000, delay=33.0)
    case.add(second, 700, 30, model.pack_desc(0x33, start=model.START_SEED, zone=13, save=1, slot=10, coarse=32))
    case.add(second, 1100, 150, model.pack_desc(0x34, start=model.START_RESTORE, slot=10, save=1, coarse=32))
    return case


# A split sector whose second part takes the running start with IS odd. Every
# skew update adds the even s << SKI, so IS keeps the parity of its seed until
# it saturates, and bit 0 of IS is carried only from an odd seed or slot.
def case_split_skew():
    case = Case("split_skew")
    case.config = registers() + seed(40, 0x6000, fr_of(-1400), 0.6, integ=7)
    track = Track(1401, ppm=-1400, delay=2.7)
    case.add(track, 150, 20, model.pack_desc(0xE1, start=model.START_SEED, zone=40, coarse=2))
    case.add(track, 150, 160, model.pack_desc(0xE2, coarse=2))

    aligner = model.Aligner()
    for addr, data in case.config:
        aligner.write(addr, data)
    flags, gap, desc, samples0, samples1 = case.fragments[0]
    aligner.run_fragment(samples0, samples1, desc)
    assert aligner.skew_integ % 2 == 1, "IS %d at the split" % aligner.skew_integ
    return case


def case_seeds():
    case = Case("seeds")
    # zone, ppm, delay, coarse, phase
    zones = (
        (0,      500,    0.3,    0,  0x0000),
        (17,   -1500,    3.2,   -2,  0x4000),
        (64,    2800,  -95.4,  -96,  0xC000),
        (127,  -2900,   11.0,   12,  0x7FFF),
        (90,    1200,   -1.3,   -1,  0xFFFF),
    )
    case.config = registers(eq0=(32, 1, 0), eq1=(31, 0, -1))
    for number, (zone, ppm, delay, coarse, phase) in enumerate(zones):
        case.config += seed(zone, phase, fr_of(ppm) + 20 * (number - 2), delay - coarse + 0.4 * (-1) ** number,
                            integ=8 * (number - 2))
    for number, (zone, ppm, delay, coarse, phase) in enumerate(zones):
        track = Track(400 + number, ppm=ppm, delay=delay)
        desc = model.pack_desc(0x40 + number, start=model.START_SEED, zone=zone, coarse=coarse,
                               max_pairs=600 if number == 3 else 0)
        case.add(track, 600, 25 + 10 * number, desc)
    return case


def case_skew_ends():
    case = Case("skew_ends")
    limit = model.f_limit(model.default_depth()) / 4096.0
    case.config = registers() + seed(1, 0x2000, fr_of(1000), limit + 6.0) + seed(2, 0xA000, fr_of(-2000), -limit + 0.6)
    case.config += seed(3, 0x6000, fr_of(500), limit - 0.5)
    high = Track(501, ppm=1000, delay=10 + limit - 0.45)
    case.add(high, 800, 20, model.pack_desc(0x51, start=model.START_SEED, zone=1, coarse=10))
    case.add(high, 600, 15, model.pack_desc(0x52, coarse=10))
    low = Track(502, ppm=-2000, delay=-20 - limit + 0.3)
    case.add(low, 800, 20, model.pack_desc(0x53, start=model.START_SEED, zone=2, coarse=-20))
    case.add(low, 600, 15, model.pack_desc(0x54, coarse=-20))

    # true skew beyond the range, so F rests on its upper limit
    beyond = Track(503, ppm=500, delay=limit + 0.8)
    case.add(beyond, 600, 20, model.pack_desc(0x55, start=model.START_SEED, zone=3, coarse=0))

    # coarse skew at both ends, each fragment starting from idle
    case.config += seed(4, 0x5000, fr_of(-600), 0.3) + seed(5, 0xD000, fr_of(700), 0.4)
    late = Track(504, ppm=-600, delay=511.3)
    case.add(late, 700, 200, model.pack_desc(0x56, start=model.START_SEED, zone=4, coarse=511))
    early = Track(505, ppm=700, delay=-511.6)
    case.add(early, 700, 200, model.pack_desc(0x57, start=model.START_SEED, zone=5, coarse=-512))

    # Frequency offset near the FR limit. Output b then often steps over two
    # samples, so it reads the sixth window port, and the read-back phase is
    # chosen so that one step in four does this with a phase that weights it.
    case.config += seed(6, 0x3000, FAST_FR, 0.4)
    for number, phase in enumerate((0.5, 0.625)):
        fast = Track(506 + number, ppm=ppm_of(FAST_FR), delay=0.4, start=phase)
        case.add(fast, 600, 30, model.pack_desc(0x58 + number, start=model.START_SEED, zone=6, coarse=0))

    # Port 5 of reader 0 at every window entry. Each start phase puts the
    # weighted steps on one residue of the base modulo 3, every fourth step.
    sweeps = []
    for number, phase in enumerate((0xFFF0, 0xBFF0, 0x7FF0)):
        zone = 8 + number
        case.config += seed(zone, phase, SWEEP_FR, 0.0)
        samples0, samples1, steps = port_sweep(508 + number, 160, phase)
        sweeps.append((len(case.fragments), steps))
        case.add_samples(samples0, samples1, 40, model.pack_desc(0x5A + number, start=model.START_SEED, zone=zone))
    check_sweeps(case, sweeps)
    return case


def check_sweeps(case, sweeps):
    """The model must show the planned steps, and port 5 must meet every entry."""
    depth = model.default_depth()
    planned = dict(sweeps)
    entries = set()

    def trace(index):
        if index not in planned:
            return None
        wanted = dict(planned[index])

        def emit(advance, regs):
            stage = regs["A"]
            if stage and stage["step"] in wanted:
                assert stage["base"][0] == wanted[stage["step"]] and stage["d"][0] == 2, \
                    "sweep fragment %d step %d moved" % (index, stage["step"])
                entries.add((stage["base"][0] + 5) % depth)
        return emit

    model.run_case(case.config, case.fragments, depth, trace)
    assert len(entries) == depth, "port 5 of reader 0 meets %d of %d entries" % (len(entries), depth)


def case_overrun():
    case = Case("overrun")
    rng = np.random.default_rng(606)
    track = Track(601, ppm=1500, delay=0.6)
    case.config = registers() + seed(7, 0x5000, fr_of(1500), 0.5)
    for number in range(56):
        pairs = int(rng.integers(6, 48))
        desc = model.pack_desc((0x80 + number) & 0xFF, start=model.START_SEED, zone=7, coarse=0)
        case.add(track, pairs, 0, desc, flags=model.FLAG_PREFIX)
    return case


def case_backpressure():
    case = Case("backpressure")
    track = Track(701, ppm=-800, delay=-2.4)
    case.config = registers() + seed(20, 0x9000, fr_of(-800), -1.0)
    plan = (
        (0,                                         300, model.START_SEED, 0),
        (model.FLAG_NO_DESC,                        120, model.START_RUNNING, 0),
        (0,                                         250, model.START_RUNNING, 0),
        (model.FLAG_NO_DESC | model.FLAG_PAIRING,   90,  model.START_RUNNING, 0),
        (0,                                         200, model.START_RUNNING, 150),
        (model.FLAG_NO_DESC,                        60,  model.START_RUNNING, 0),
        (model.FLAG_NO_DESC | model.FLAG_PAIRING,   40,  model.START_RUNNING, 0),
        (0,                                         180, model.START_RUNNING, 0),
        (0,                                         140, model.START_SEED, 0),
    )
    for number, (flags, pairs, start, max_pairs) in enumerate(plan):
        desc = model.pack_desc(0x70 + number, start=start, zone=20, coarse=-1, max_pairs=max_pairs)
        case.add(track, pairs, 6 + 3 * number, desc, flags=flags)
    return case


def case_ahb():
    case = Case("ahb")
    track = Track(801, ppm=2200, delay=-3.9)
    case.config = registers(eq0=(30, 2, 0), eq1=(30, 2, 0), slicer=36) + seed(1, 0x0800, fr_of(2200), -1.5)
    case.config += state(2, 0xF000, fr_of(2150), -1.1, integ=-4)
    # restore and save on the same slot, so the entry is read and rewritten
    plan = (
        (model.START_SEED,    1, 1, 400),
        (model.START_RESTORE, 2, 1, 300),
        (model.START_RESTORE, 1, 1, 350),
        (model.START_RESTORE, 2, 0, 250),
        (model.START_RESTORE, 1, 1, 300),
        (model.START_RESTORE, 1, 0, 200),
    )
    for number, (start, slot, save, pairs) in enumerate(plan):
        desc = model.pack_desc(0x90 + number, start=start, zone=1, slot=slot, save=save, coarse=-3)
        case.add(track, pairs, 20, desc)
    return case


def case_reset_core():
    case = Case("reset_core")
    track = Track(901, ppm=1500, delay=-7.0)
    case.config = registers() + seed(2, 0x4000, fr_of(1500), -0.8) + state(6, 0xC000, fr_of(1450), -1.2)
    plan = (
        (0,                  model.START_SEED,    700),
        (model.FLAG_PREFIX,  model.START_RUNNING, 700),
        (model.FLAG_RESET,   model.START_RUNNING, 1000),
        (model.FLAG_PREFIX,  model.START_RESTORE, 500),
        (model.FLAG_RESET,   model.START_SEED,    400),
        (0,                  model.START_RUNNING, 300),
    )
    for number, (flags, start, pairs) in enumerate(plan):
        desc = model.pack_desc(0xA0 + number, start=start, zone=2, slot=6, coarse=-6)
        case.add(track, pairs, 16, desc, flags=flags)
    return case


def case_reset_fabric():
    case = Case("reset_fabric")
    track = Track(1001, ppm=-1200, delay=2.2)
    case.config = registers() + seed(9, 0xE000, fr_of(-1200), 1.6) + state(11, 0x2000, fr_of(-1100), 1.9)
    plan = (
        (0,                  model.START_SEED,    0, 500),
        (0,                  model.START_RUNNING, 1, 500),
        (model.FLAG_PREFIX,  model.START_RESTORE, 0, 400),
        (model.FLAG_RESET,   model.START_RESTORE, 1, 600),
        (0,                  model.START_RUNNING, 0, 300),
    )
    for number, (flags, start, save, pairs) in enumerate(plan):
        slot = 11 if start == model.START_RESTORE else 12
        desc = model.pack_desc(0xB0 + number, start=start, zone=9, slot=slot, save=save, coarse=2)
        case.add(track, pairs, 24, desc, flags=flags)
    return case


def case_first_cycle():
    case = Case("first_cycle")
    track = Track(1101, ppm=300, delay=1.1)
    case.config = registers() + seed(33, 0x1800, fr_of(300), 0.9)
    plan = ((16, 300), (40, 400), (8, 350), (64, 500), (2, 300), (24, 450), (32, 400))
    for number, (pairs, gap) in enumerate(plan):
        start = model.START_SEED if number == 0 else model.START_RUNNING
        desc = model.pack_desc(0xC0 + number, start=start, zone=33, coarse=1)
        case.add(track, pairs, gap, desc)
    return case


# Registers at their reset values, so config.hex is empty and a fragment can
# start in the first cycle after a core reset
def case_reset_start():
    case = Case("reset_start")
    track = Track(1201, ppm=-600, delay=0.6)
    case.add(track, 24, 0, model.pack_desc(0xD0, coarse=1), flags=model.FLAG_RESET)
    case.add(track, 40, 120, model.pack_desc(0xD1, coarse=1))
    return case


# ----------------------------------------------------------------------------
# NCO at the fragment ends
# ----------------------------------------------------------------------------

NCO_SLICER = 1023
NCO_GAINS  = 7 | 14 << 4
NCO_LEVEL  = 0x30


def smooth_wave(count, start=0):
    index = np.arange(start, start + count)
    wave = 52 * np.sin(2 * np.pi * index / 23.7) + 21 * np.sin(2 * np.pi * index / 61.3 + 0.4)
    return np.round(wave).astype(int).tolist()


def end_offsets(case):
    """Start offset and step count of every aligned fragment of the case."""
    aligner = model.Aligner()
    for addr, data in case.config:
        aligner.write(addr, data)
    found = []
    for flags, gap, desc, samples0, samples1 in case.fragments:
        steps = len(aligner.run_fragment(samples0, samples1, desc))
        found.append((aligner.offset, steps))
    return found


# The slicer threshold lies above every equalized sample, so the timing loop
# never corrects and each step moves the NCO by exactly 2 * (1 + FR/65536).
# Tags 1 and 2 differ only in their last 200 pairs, which only the steps past
# L/2 reach at FR = -4,096, and tag 3 ends before L/2 steps at FR = +4,096.
# The fragments after it carry the offset through running starts at
# FR = +8,191, and those with tags 6 and 9 give no step.
def case_nco_ends():
    case = Case("nco_ends")
    case.config = registers(slicer=NCO_SLICER, gains=NCO_GAINS)
    case.config += seed(7, 0, -4096, 0.0) + seed(8, 0, 4096, 0.0)
    rng = np.random.default_rng(1301)

    pairs = 4000
    level = [NCO_LEVEL] * (2 * pairs)
    wave = smooth_wave(2 * pairs)
    changed = wave[:2 * pairs - 400] + [model.signed(sample ^ 0x5A, 8) for sample in wave[2 * pairs - 400:]]
    drawn = rng.integers(20, 101, 2 * pairs).tolist()
    case.add_samples(wave, level, 20, model.pack_desc(0x01, start=model.START_SEED, zone=7))
    case.add_samples(changed, level, 30, model.pack_desc(0x02, start=model.START_SEED, zone=7))
    case.add_samples(drawn, level, 30, model.pack_desc(0x03, start=model.START_SEED, zone=8))

    # Offsets 1 and 2 from two running starts, then a fragment of one pair.
    # The phase of zone 9 and the length of the fragment with tag 5 are picked
    # for these offsets, and the asserts below hold them.
    phase = 0x4400
    middle = 157
    case.config += seed(9, phase, model.FR_MAX, 0.0)

    # Alignment runs about 300 cycles behind the stream after tag 3, so the
    # long gap lets it finish before four short fragments fill the queue.
    case.add_samples(smooth_wave(600), smooth_wave(600, 7), 600,
                     model.pack_desc(0x04, start=model.START_SEED, zone=9, coarse=3))
    case.add_samples(smooth_wave(2 * middle, 600), smooth_wave(2 * middle, 607), 24,
                     model.pack_desc(0x05, coarse=3))
    case.add_samples(smooth_wave(2, 900), smooth_wave(2, 907), 24, model.pack_desc(0x06, coarse=3))
    case.add_samples(smooth_wave(240, 1000), smooth_wave(240, 1007), 24, model.pack_desc(0x07, coarse=3))

    # Tag 9 gives no step and stands alone. Tag 8 leaves it offset 2, its
    # alignment ends well inside the 300 idle cycles before it, and tag 10
    # starts 400 cycles after it, later than the 256 cycles past its pairs
    # for which the bench leaves the align gate free.
    case.add_samples(smooth_wave(48, 1300), smooth_wave(48, 1307), 24, model.pack_desc(0x08, coarse=3))
    case.add_samples(smooth_wave(2, 1400), smooth_wave(2, 1407), 300, model.pack_desc(0x09, coarse=3))
    case.add_samples(smooth_wave(80, 1500), smooth_wave(80, 1507), 400, model.pack_desc(0x0A, coarse=3))

    found = end_offsets(case)
    assert [offset for offset, _ in found[3:]] == [0, 1, 2, 0, 0, 2, 0], "start offsets %s" % found
    assert [index for index, (_, steps) in enumerate(found) if steps == 0] == [5, 8]
    return case


CASES = (
    case_workload, case_idle, case_split, case_split_skew, case_seeds, case_skew_ends, case_overrun,
    case_backpressure, case_ahb, case_reset_core, case_reset_fabric, case_first_cycle,
    case_reset_start, case_nco_ends,
)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, digits, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_case(case, expect, folder):
    os.makedirs(folder, exist_ok=True)

    config = [len(case.config)] + [(addr << 32) | data for addr, data in case.config]
    write_lines(os.path.join(folder, "config.hex"), 12, config)

    frags = [len(case.fragments)]
    for flags, gap, desc, samples0, samples1 in case.fragments:
        pairs = len(samples0) // 2
        frags.append((flags << 80) | (gap << 64) | (pairs << 48) | desc)
        for pair in range(pairs):
            fe0 = (samples0[2 * pair] & 0xFF) | (samples0[2 * pair + 1] & 0xFF) << 8
            fe1 = (samples1[2 * pair] & 0xFF) | (samples1[2 * pair + 1] & 0xFF) << 8
            frags.append((fe1 << 16) | fe0)
    write_lines(os.path.join(folder, "frags.hex"), 22, frags)

    lines = [len(expect)]
    for index, tag, first, last, sample1, sample0 in expect:
        lines.append((index << 52) | (tag << 44) | (first << 41) | (last << 40) | (sample1 << 16) | sample0)
    write_lines(os.path.join(folder, "expect.hex"), 16, lines)


# ----------------------------------------------------------------------------
# Lock measurement
# ----------------------------------------------------------------------------

def lock_trace(case, depth=None):
    """Per step of every aligned fragment: phase error and skew error in samples."""
    records = {}

    def trace(index):
        if case.truth[index] is None:
            return None
        track, first = case.truth[index]
        coarse = model.unpack_desc(case.fragments[index][2])["coarse"]
        rows = records.setdefault(index, [])

        def emit(advance, regs):
            stage = regs["A"]
            if not stage:
                return
            position = stage["position"] / 65536.0 + stage["offset"]
            time = (position + first) * track.rho + track.start
            phase = (time + 0.5) % 1.0 - 0.5
            skew = (stage["skew"] / 4096.0 + coarse - track.delay) * track.rho
            rows.append((phase, skew, stage["frequency"], stage["skew"]))
        return emit

    model.run_case(case.config, case.fragments, depth, trace)
    return {index: np.array(rows) for index, rows in records.items()}


def settle_step(errors, limit, window=64):
    """First step from which every window of steps has an rms error under limit."""
    rms = np.sqrt(np.convolve(errors ** 2, np.ones(window) / window, mode="valid"))
    bad = np.nonzero(rms >= limit)[0]
    if len(bad) == 0:
        return 0
    if bad[-1] + 1 >= len(rms):
        return None
    return int(bad[-1] + window)


def lock_report(case, depth=None):
    lines = []
    for index, rows in sorted(lock_trace(case, depth).items()):
        phase = rows[:, 0]
        skew = rows[:, 1]
        tail = slice(len(rows) // 2, None)
        lines.append("%-12s frag %2d steps %5d  phase settle %5s rms %.3f  skew settle %5s rms %.3f  FR %5d F %8.3f" % (
            case.name, index, len(rows), settle_step(phase, 0.15), np.sqrt(np.mean(phase[tail] ** 2)),
            settle_step(skew, 0.2), np.sqrt(np.mean(skew[tail] ** 2)), rows[-1, 2], rows[-1, 3] / 4096.0))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    import argparse
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--depth", type=int, default=None)
    parser.add_argument("--lock", action="store_true", help="print phase and skew settling per fragment")
    args = parser.parse_args()

    total = 0
    for builder in CASES:
        case = builder()
        if args.names and case.name not in args.names:
            continue
        expect, _ = model.run_case(case.config, case.fragments, args.depth)
        write_case(case, expect, os.path.join(args.out, case.name))
        cycles = sum(gap + len(samples0) // 2 for _, gap, _, samples0, _ in case.fragments)
        total += cycles
        print("%-12s fragments %3d  steps %6d  stream cycles %6d" % (case.name, len(case.fragments), len(expect), cycles))
        if args.lock:
            for line in lock_report(case, args.depth):
                print("  " + line)
    print("total stream cycles %d" % total)


if __name__ == "__main__":
    main()
