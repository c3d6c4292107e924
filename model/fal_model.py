#!/usr/bin/env python3
# ============================================================================
# fal_model.py -- bit-exact step model of the aligner
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coef_table import COEF

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Register map and power-on values
# ----------------------------------------------------------------------------

ADDR_STATUS     = 0x000
ADDR_IRQ_ENABLE = 0x004
ADDR_EQ0        = 0x008
ADDR_EQ1        = 0x00C
ADDR_SLICER     = 0x010
ADDR_GAINS      = 0x014
ADDR_SEED       = 0x400
ADDR_STATE      = 0x800

RESET_EQ0    = 0x000020
RESET_EQ1    = 0x000020
RESET_SLICER = 40
RESET_GAINS  = 0x000003E7

ENTRIES     = 128
TIMING_LOOP = 10
SKEW_LOOP   = 6
DRAIN       = 9

START_RUNNING = 0
START_SEED    = 1
START_RESTORE = 2

FR_MIN   = -8192
FR_MAX   = 8191
IS_MIN   = -2048
IS_MAX   = 2047
PROP_MIN = -65536
PROP_MAX = 65535

OFFSET_MIN = -9
OFFSET_MAX = 12


def default_depth():
    path = os.path.join(ROOT, "rtl", "fal.sv")
    if os.path.exists(path):
        with open(path) as handle:
            match = re.search(r"parameter\s+int\s+DEPTH\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    return 64


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def interpolate(taps, phase):
    coef = COEF[phase]
    acc = coef[0] * taps[0] + coef[1] * taps[1] + coef[2] * taps[2] + coef[3] * taps[3]
    return saturate((acc + 128) >> 8, -128, 127)


def slicer(z, threshold):
    if z > threshold:
        return 1
    if z < -threshold:
        return -1
    return 0


def sign(value):
    return 1 if value >= 0 else -1


def f_limit(depth):
    return (depth // 2 - 3) * 4096


# ----------------------------------------------------------------------------
# Descriptor and state entries
# ----------------------------------------------------------------------------

def pack_desc(tag, start=0, save=0, zone=0, slot=0, coarse=0, max_pairs=0):
    return ((tag & 0xFF)
            | (start & 3) << 8
            | (save & 1) << 10
            | (zone & 0x7F) << 11
            | (slot & 0x7F) << 18
            | (coarse & 0x3FF) << 25
            | (max_pairs & 0x1FFF) << 35)


def unpack_desc(desc):
    max_pairs = (desc >> 35) & 0x1FFF
    return {
        "tag": desc & 0xFF,
        "start": (desc >> 8) & 3,
        "save": (desc >> 10) & 1,
        "zone": (desc >> 11) & 0x7F,
        "slot": (desc >> 18) & 0x7F,
        "coarse": signed(desc >> 25, 10),
        "max_pairs": max_pairs if max_pairs else 8192,
    }


def pack_entry(phase, fr, f, integ):
    return ((phase & 0xFFFF)
            | (fr & 0x3FFF) << 16
            | (f & 0x7FFFF) << 30
            | (integ & 0xFFF) << 49)


def unpack_entry(entry):
    return (entry & 0xFFFF,
            signed(entry >> 16, 14),
            signed(entry >> 30, 19),
            signed(entry >> 49, 12))


# ----------------------------------------------------------------------------
# Aligner
# ----------------------------------------------------------------------------

class Aligner:

    def __init__(self, depth=None):
        self.depth = depth if depth else default_depth()
        self.seed_mem = [0] * ENTRIES
        self.state_mem = [0] * ENTRIES
        self.hold_write = 0
        self.reset()

    # core reset: registers and loop state, memories keep their contents
    def reset(self):
        self.write(ADDR_EQ0, RESET_EQ0)
        self.write(ADDR_EQ1, RESET_EQ1)
        self.write(ADDR_SLICER, RESET_SLICER)
        self.write(ADDR_GAINS, RESET_GAINS)
        self.position = 0
        self.frequency = 0
        self.skew = 0
        self.skew_integ = 0
        self.offset = 0
        self.end = 0

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == ADDR_EQ0:
            self.g0 = [signed(data >> (8 * i), 8) for i in range(3)]
        elif addr == ADDR_EQ1:
            self.g1 = [signed(data >> (8 * i), 8) for i in range(3)]
        elif addr == ADDR_SLICER:
            self.threshold = data & 0x3FF
        elif addr == ADDR_GAINS:
            self.kp = data & 0xF
            self.ki = (data >> 4) & 0xF
            self.skp = (data >> 8) & 0x7
            self.ski = (data >> 12) & 0x7
        elif ADDR_SEED <= addr < ADDR_SEED + 8 * ENTRIES or ADDR_STATE <= addr < ADDR_STATE + 8 * ENTRIES:
            memory = self.seed_mem if addr < ADDR_STATE else self.state_mem
            index = (addr & 0x3FF) >> 3
            if addr & 4:
                memory[index] = (data << 32) | self.hold_write
            else:
                self.hold_write = data

    def saturate_skew(self, value):
        limit = f_limit(self.depth)
        return saturate(value, -limit, limit - 1)

    # Fragment start state. A running start counts the position reached from
    # the first sample past the previous fragment, so its integer part becomes
    # the new offset N and P keeps the fraction.
    def load(self, desc):
        if desc["start"] == START_RUNNING:
            self.offset = (self.position >> 16) - self.end
            self.position &= 0xFFFF
            assert OFFSET_MIN <= self.offset <= OFFSET_MAX, "start offset %d out of range" % self.offset
            return
        self.offset = 0
        if desc["start"] == START_RESTORE:
            entry = self.state_mem[desc["slot"]]
        else:
            entry = self.seed_mem[desc["zone"]]
        phase, self.frequency, skew, self.skew_integ = unpack_entry(entry)
        self.position = phase
        self.skew = self.saturate_skew(skew)

    def save(self, desc):
        self.state_mem[desc["slot"]] = pack_entry(self.position, self.frequency, self.skew, self.skew_integ)

    def run_fragment(self, samples0, samples1, desc, trace=None):
        """Align one accepted fragment; return (y0a, y0b, y1a, y1b, first, last) per step."""
        if isinstance(desc, int):
            desc = unpack_desc(desc)
        length = min(len(samples0), 2 * desc["max_pairs"])
        coarse = desc["coarse"]
        self.load(desc)
        offset = self.offset
        self.end = length - offset

        def tap(reader, coordinate):
            index = coordinate + offset
            if reader:
                index += coarse
                source = samples1
            else:
                source = samples0
            if 0 <= index < length:
                return source[index]
            return 0

        stage_a = stage_w1 = stage_i2 = stage_i3 = None
        stage_e4 = stage_e5 = stage_d6 = stage_t7 = stage_p8 = stage_x4 = None
        y_history = (0, 0, 0, 0)
        z_history = (0, 0)
        outputs = []
        limit = f_limit(self.depth)

        # A step issues while output a of reader 0 lies inside the stored
        # samples. The count is known only at the first step that fails, so the
        # step then in stage A is marked last.
        steps = None
        advance = 0
        while steps is None or advance < steps + DRAIN:
            p_now = self.position
            issue = steps is None and (p_now >> 16) < self.end
            if steps is None and not issue:
                steps = advance
                if stage_a:
                    stage_a["last"] = True
            fr_now = self.frequency
            f_now = self.skew
            is_now = self.skew_integ

            # A: addresses and phases from the NCO
            next_a = None
            if issue:
                pa0 = p_now
                pb0 = p_now + 65536 + fr_now
                pa1 = p_now + (f_now << 4)
                pb1 = pb0 + (f_now << 4)
                next_a = {
                    "step": advance,
                    "position": p_now,
                    "offset": offset,
                    "frequency": fr_now,
                    "skew": f_now,
                    "first": advance == 0,
                    "last": False,
                    "base": ((pa0 >> 16) - 1, (pa1 >> 16) - 1),
                    "d": ((pb0 >> 16) - (pa0 >> 16), (pb1 >> 16) - (pa1 >> 16)),
                    "phase_a": ((pa0 >> 10) & 63, (pa1 >> 10) & 63),
                    "phase_b": ((pb0 >> 10) & 63, (pb1 >> 10) & 63),
                }

            # W1: window taps of the six ports
            next_w1 = None
            if stage_a:
                next_w1 = dict(stage_a)
                next_w1["taps"] = tuple([tap(r, stage_a["base"][r] + i) for i in range(6)] for r in (0, 1))

            # I2: tap alignment of output b
            next_i2 = None
            if stage_w1:
                next_i2 = dict(stage_w1)
                next_i2["taps_a"] = tuple(stage_w1["taps"][r][0:4] for r in (0, 1))
                next_i2["taps_b"] = tuple(stage_w1["taps"][r][stage_w1["d"][r]:stage_w1["d"][r] + 4] for r in (0, 1))

            # I3: interpolated samples
            next_i3 = None
            if stage_i2:
                next_i3 = {key: stage_i2[key] for key in ("step", "first", "last")}
                next_i3["y"] = tuple(
                    value
                    for r in (0, 1)
                    for value in (interpolate(stage_i2["taps_a"][r], stage_i2["phase_a"][r]),
                                  interpolate(stage_i2["taps_b"][r], stage_i2["phase_b"][r])))
                outputs.append((*next_i3["y"], next_i3["first"], next_i3["last"]))

            # E4 and X4: equalizer and skew detector on the new samples
            next_e4 = next_x4 = None
            if stage_i3:
                y0a, y0b, y1a, y1b = stage_i3["y"]
                h0a, h0b, h1a, h1b = (0, 0, 0, 0) if stage_i3["first"] else y_history
                g0 = self.g0
                g1 = self.g1
                sum_a = g0[0] * y0a + g0[1] * h0b + g0[2] * h0a + g1[0] * y1a + g1[1] * h1b + g1[2] * h1a
                sum_b = g0[0] * y0b + g0[1] * y0a + g0[2] * h0b + g1[0] * y1b + g1[1] * y1a + g1[2] * h1b
                next_e4 = {"step": stage_i3["step"], "first": stage_i3["first"], "sum": (sum_a, sum_b)}
                s = (sign(h0b) * (sign(y1a) - sign(h1a))
                     + sign(y0a) * (sign(y1b) - sign(h1b)))
                next_x4 = {"step": stage_i3["step"], "s": s}
                y_history = stage_i3["y"]

            # E5: equalized samples
            next_e5 = None
            if stage_e4:
                next_e5 = {"step": stage_e4["step"], "first": stage_e4["first"],
                           "z": tuple(value >> 6 for value in stage_e4["sum"])}

            # D6: ternary decisions
            next_d6 = None
            if stage_e5:
                next_d6 = dict(stage_e5)
                next_d6["a"] = tuple(slicer(value, self.threshold) for value in stage_e5["z"])

            # T7: Mueller-Muller error over both symbols
            next_t7 = None
            if stage_d6:
                z0, z1 = stage_d6["z"]
                a0, a1 = stage_d6["a"]
                zh, ah = (0, 0) if stage_d6["first"] else z_history
                error = z0 * ah - zh * a0 + z1 * a0 - z0 * a1
                next_t7 = {"step": stage_d6["step"], "e": error}
                z_history = (z1, a1)

            # P8: proportional and integral terms
            next_p8 = None
            if stage_t7:
                scaled = stage_t7["e"] << 8
                next_p8 = {"step": stage_t7["step"],
                           "prop": saturate(scaled >> self.kp, PROP_MIN, PROP_MAX),
                           "int": scaled >> self.ki}

            # N9: NCO position and frequency
            position = p_now + (2 * (65536 + fr_now) if issue else 0)
            frequency = fr_now
            if stage_p8:
                position += stage_p8["prop"]
                frequency = saturate(fr_now + stage_p8["int"], FR_MIN, FR_MAX)
            self.position = signed(position, 32)
            self.frequency = frequency

            # Q5: fine skew and its integrator
            if stage_x4:
                s = stage_x4["s"]
                self.skew = saturate(f_now + (s << self.skp) + is_now, -limit, limit - 1)
                self.skew_integ = saturate(is_now + (s << self.ski), IS_MIN, IS_MAX)

            stage_a, stage_w1, stage_i2, stage_i3 = next_a, next_w1, next_i2, next_i3
            stage_e4, stage_e5, stage_d6, stage_t7, stage_p8, stage_x4 = next_e4, next_e5, next_d6, next_t7, next_p8, next_x4

            if trace:
                trace(advance, {
                    "A": stage_a, "I3": stage_i3, "X4": stage_x4, "E5": stage_e5, "D6": stage_d6,
                    "T7": stage_t7, "P8": stage_p8,
                    "P": self.position, "FR": self.frequency, "F": self.skew, "IS": self.skew_integ,
                })
            advance += 1

        if desc["save"]:
            self.save(desc)
        return outputs


# ----------------------------------------------------------------------------
# Trace printing
# ----------------------------------------------------------------------------

def print_trace(out=sys.stdout):
    def column(stage, text):
        return "%5s %s" % (stage["step"], text) if stage else "    -"

    def emit(advance, regs):
        i3 = regs["I3"]
        line = [
            "%6d" % advance,
            "A %s" % ("%5d" % regs["A"]["step"] if regs["A"] else "    -"),
            "P %10d FR %6d F %7d IS %5d" % (regs["P"], regs["FR"], regs["F"], regs["IS"]),
            "P8 %s" % column(regs["P8"], "prop %6d int %6d" % (regs["P8"]["prop"], regs["P8"]["int"]) if regs["P8"] else ""),
            "T7 %s" % column(regs["T7"], "e %6d" % regs["T7"]["e"] if regs["T7"] else ""),
            "D6 %s" % column(regs["D6"], "a %2d %2d" % regs["D6"]["a"] if regs["D6"] else ""),
            "E5 %s" % column(regs["E5"], "z %5d %5d" % regs["E5"]["z"] if regs["E5"] else ""),
            "X4 %s" % column(regs["X4"], "s %2d" % regs["X4"]["s"] if regs["X4"] else ""),
            "I3 %s" % column(i3, "y %4d %4d %4d %4d%s%s" % (*i3["y"], " F" if i3["first"] else "", " L" if i3["last"] else "") if i3 else ""),
        ]
        out.write(" | ".join(line) + "\n")
    return emit


# ----------------------------------------------------------------------------
# Case runner
# ----------------------------------------------------------------------------

FLAG_NO_DESC = 1
FLAG_PAIRING = 2
FLAG_RESET   = 4
FLAG_PREFIX  = 8


def run_case(config, fragments, depth=None, trace=None):
    """config: [(addr, data)], fragments: [(flags, gap, desc, samples0, samples1)].
    Returns [(fragment index, tag, first, last, sample1, sample0)]."""
    aligner = Aligner(depth)
    for addr, data in config:
        aligner.write(addr, data)
    expect = []
    for index, (flags, gap, desc, samples0, samples1) in enumerate(fragments):
        if flags & FLAG_RESET:
            aligner.reset()
            for addr, data in config:
                aligner.write(addr, data)
        if flags & (FLAG_NO_DESC | FLAG_PAIRING):
            continue
        fields = unpack_desc(desc)
        if trace:
            trace_frag = trace(index)
        else:
            trace_frag = None
        for y0a, y0b, y1a, y1b, first, last in aligner.run_fragment(samples0, samples1, fields, trace_frag):
            expect.append((index, fields["tag"], int(first), int(last),
                           ((y1b & 0xFF) << 8) | (y1a & 0xFF),
                           ((y0b & 0xFF) << 8) | (y0a & 0xFF)))
    return expect, aligner


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    config_words = read_hex(os.path.join(folder, "config.hex"))
    config = [(word >> 32, word & 0xFFFFFFFF) for word in config_words[1:1 + config_words[0]]]
    words = read_hex(os.path.join(folder, "frags.hex"))
    fragments = []
    cursor = 1
    for _ in range(words[0]):
        header = words[cursor]
        flags = (header >> 80) & 0xFF
        gap = (header >> 64) & 0xFFFF
        pairs = (header >> 48) & 0xFFFF
        desc = header & ((1 << 48) - 1)
        samples0 = []
        samples1 = []
        for word in words[cursor + 1:cursor + 1 + pairs]:
            samples0 += [signed(word, 8), signed(word >> 8, 8)]
            samples1 += [signed(word >> 16, 8), signed(word >> 24, 8)]
        fragments.append((flags, gap, desc, samples0, samples1))
        cursor += 1 + pairs
    return config, fragments


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Run the aligner model on one case folder.")
    parser.add_argument("case", help="folder with config.hex and frags.hex")
    parser.add_argument("--depth", type=int, default=None)
    parser.add_argument("--trace", action="store_true", help="print the stage registers after every advance")
    parser.add_argument("--fragment", type=int, default=None, help="trace only this fragment index")
    parser.add_argument("--check", action="store_true", help="compare with expect.hex")
    args = parser.parse_args()

    def trace(index):
        if args.fragment is not None and index != args.fragment:
            return None
        sys.stdout.write("fragment %d\n" % index)
        return print_trace()

    config, fragments = read_case(args.case)
    expect, aligner = run_case(config, fragments, args.depth, trace if args.trace else None)
    print("steps %d  final P %d FR %d F %d IS %d" % (len(expect), aligner.position, aligner.frequency,
                                                    aligner.skew, aligner.skew_integ))
    if args.check:
        words = read_hex(os.path.join(args.case, "expect.hex"))
        lines = [(w >> 52, (w >> 44) & 0xFF, (w >> 41) & 1, (w >> 40) & 1, (w >> 16) & 0xFFFF, w & 0xFFFF)
                 for w in words[1:]]
        if words[0] != len(expect) or lines != expect:
            print("MISMATCH with expect.hex")
            sys.exit(1)
        print("expect.hex matches")


if __name__ == "__main__":
    main()
