#!/usr/bin/env python3
# ============================================================================
# test_model.py -- self-test of the aligner model
# ============================================================================

import filecmp
import os
import re
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coef_table
import fal_model as model
import make_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------

def test_coef_rows():
    for phase, row in enumerate(coef_table.COEF):
        assert sum(row) == 256, "phase %d sums to %d" % (phase, sum(row))
        assert all(-512 <= value <= 511 for value in row), "phase %d out of 10 bits" % phase
    assert coef_table.COEF[0] == [0, 256, 0, 0]
    assert coef_table.COEF[32] == [-16, 144, 144, -16]
    assert coef_table.COEF[16] == [-18, 222, 58, -6]


def test_coef_rtl_matches():
    path = os.path.join(ROOT, "rtl", "fal_coef_table.sv")
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"6'd(\d+)\s*:\s*coef = \{10'h(\w+), 10'h(\w+), 10'h(\w+), 10'h(\w+)\};", text)
    assert len(rows) == 64, "found %d rows" % len(rows)
    for phase, *fields in rows:
        values = [model.signed(int(field, 16), 10) for field in reversed(fields)]
        assert values == coef_table.COEF[int(phase)], "phase %s differs" % phase


# ----------------------------------------------------------------------------
# Interpolation arithmetic
# ----------------------------------------------------------------------------

def test_round_half_up():
    assert model.interpolate([0, 0, 64, 0], 1) == 1        # acc = 128
    assert model.interpolate([0, 0, -64, 0], 1) == 0       # acc = -128
    assert model.interpolate([1, 0, -64, 0], 1) == -1      # acc = -130
    assert model.interpolate([0, 0, 63, 0], 1) == 0        # acc = 126


def test_saturation():
    assert model.interpolate([0, 127, 127, 0], 32) == 127   # 142.9 clamps
    assert model.interpolate([0, -128, -128, 0], 32) == -128
    assert model.interpolate([-128, 127, 127, -128], 32) == 127
    assert model.saturate(70000, model.PROP_MIN, model.PROP_MAX) == 65535
    assert model.saturate(-70000, model.PROP_MIN, model.PROP_MAX) == -65536


def test_hand_interpolation():
    # 16/64: (-18*10 + 222*20 + 58*30 - 6*40) / 256 = 22.5, rounds up
    assert model.interpolate([10, 20, 30, 40], 16) == 23
    assert model.interpolate([-10, -20, -30, -40], 16) == -22


def test_first_step_and_padding():
    aligner = model.Aligner(64)
    samples0 = [5, 6, 7, 8, 9, 10]
    samples1 = [21, 22, 23, 24, 25, 26]
    out = aligner.run_fragment(samples0, samples1, model.pack_desc(1, coarse=2))
    assert out[0][:4] == (5, 6, 23, 24)
    assert out[2][:4] == (9, 10, 0, 0)                     # reader 1 beyond L pads
    aligner = model.Aligner(64)
    out = aligner.run_fragment(samples0, samples1, model.pack_desc(1, coarse=-3))
    assert out[0][:4] == (5, 6, 0, 0)
    assert out[2][:4] == (9, 10, 22, 23)
    assert [step[4:] for step in out] == [(True, False), (False, False), (False, True)]


def test_skew_load_saturation():
    aligner = model.Aligner(64)
    aligner.seed_mem[4] = model.pack_entry(0x1234, -5, 200000, -7)
    aligner.load({"start": model.START_SEED, "zone": 4, "slot": 0})
    assert (aligner.position, aligner.frequency, aligner.skew, aligner.skew_integ) == (0x1234, -5, 29 * 4096 - 1, -7)
    aligner = model.Aligner(96)
    aligner.seed_mem[4] = model.pack_entry(0, 0, -200000, 0)
    aligner.load({"start": model.START_SEED, "zone": 4, "slot": 0})
    assert aligner.skew == -45 * 4096


def test_reset_state():
    aligner = model.Aligner(64)
    assert (aligner.position, aligner.frequency, aligner.skew, aligner.skew_integ) == (0, 0, 0, 0)
    assert aligner.offset == 0
    aligner.load({"start": model.START_RUNNING})
    assert (aligner.offset, aligner.position) == (0, 0)
    assert (aligner.g0, aligner.threshold, aligner.kp, aligner.ki, aligner.skp, aligner.ski) == ([32, 0, 0], 40, 7, 14, 3, 0)


# ----------------------------------------------------------------------------
# Loop latency
# ----------------------------------------------------------------------------

def impulse_run():
    """Silent fragment with one pulse: returns per-step A values and per-step e, s, prop."""
    aligner = model.Aligner(64)
    aligner.write(model.ADDR_GAINS, 2 | 10 << 4 | 5 << 8)
    samples0 = [0] * 200
    samples1 = [0] * 200
    samples0[80] = 127
    samples0[81] = 30
    samples1[80] = 127
    samples1[84] = -100
    per_step = {}
    positions = []

    def trace(advance, regs):
        if regs["A"]:
            positions.append((regs["A"]["position"], regs["A"]["frequency"], regs["A"]["skew"]))
        for name, key in (("T7", "e"), ("X4", "s"), ("P8", "prop")):
            if regs[name]:
                per_step.setdefault(regs[name]["step"], {})[key] = regs[name][key]

    aligner.run_fragment(samples0, samples1, model.pack_desc(1), trace)
    return positions, per_step


def test_timing_loop_latency():
    positions, per_step = impulse_run()
    first = min(step for step, values in per_step.items() if values.get("e"))
    prop = per_step[first]["prop"]
    assert prop != 0
    for step in range(1, first + model.TIMING_LOOP):
        assert positions[step][0] - positions[step - 1][0] == 2 * 65536, "step %d moved early" % step
    step = first + model.TIMING_LOOP
    assert positions[step][0] - positions[step - 1][0] == 2 * 65536 + prop


def test_skew_loop_latency():
    positions, per_step = impulse_run()
    first = min(step for step, values in per_step.items() if values.get("s"))
    for step in range(first + model.SKEW_LOOP):
        assert positions[step][2] == 0, "step %d saw F early" % step
    assert positions[first + model.SKEW_LOOP][2] == per_step[first]["s"] << 5


# ----------------------------------------------------------------------------
# Step count and start offset
# ----------------------------------------------------------------------------

def quiet_aligner(phase, fr, zone=1):
    """Slicer threshold above every equalized sample, so P moves by 2 * (1 + FR) per step."""
    aligner = model.Aligner(96)
    aligner.write(model.ADDR_SLICER, 1023)
    aligner.write(model.ADDR_GAINS, 7 | 14 << 4)
    aligner.seed_mem[zone] = model.pack_entry(phase, fr, 0, 0)
    return aligner


def traced_run(aligner, samples0, samples1, desc):
    """Outputs and the stage A record of every step."""
    stages = []

    def trace(advance, regs):
        if regs["A"]:
            stages.append(regs["A"])

    outputs = aligner.run_fragment(samples0, samples1, desc, trace)
    return outputs, stages


def quiet_steps(phase, fr, length):
    """Step count of the rule when the timing loop makes no correction."""
    return -(-(length * 65536 - phase) // (2 * (65536 + fr)))


def test_nco_ends_case():
    case = make_cases.case_nco_ends()
    aligner = model.Aligner()
    for addr, data in case.config:
        aligner.write(addr, data)
    runs = []
    for flags, gap, desc, samples0, samples1 in case.fragments:
        outputs, stages = traced_run(aligner, samples0, samples1, desc)
        runs.append((len(samples0), outputs, stages))

    # B differs from A in its last 200 pairs only
    (_, outputs_a, _), (_, outputs_b, _) = runs[0], runs[1]
    assert len(outputs_a) == len(outputs_b)
    changed = [step for step in range(len(outputs_a)) if outputs_a[step][:2] != outputs_b[step][:2]]
    assert changed, "fragments with tags 1 and 2 give the same aln_sample0 in every step"
    assert changed[0] * 1.875 > 8000 - 400 - 8, "tag 2 differs at step %d" % changed[0]
    assert outputs_a[-1][:2] != outputs_b[-1][:2]

    # every step of C has a tap of output a of reader 0 inside its samples
    length, outputs_c, stages_c = runs[2]
    padded = [stage["step"] for stage in stages_c if stage["base"][0] + stage["offset"] >= length]
    assert not padded, "%d steps of tag 3 read only padding past its end, from step %d" % (len(padded), padded[0])
    assert outputs_c[-1][:2] != (0, 0)

    for (length, outputs, _), phase, fr in ((runs[0], 0, -4096), (runs[2], 0, 4096)):
        assert len(outputs) == quiet_steps(phase, fr, length)
    assert [len(outputs) for _, outputs, _ in runs[3:]] == [267, 140, 0, 107, 22, 0, 36]


def test_split_sector_positions():
    rng = np.random.default_rng(77)
    first, second = 1400, 1000
    sector0 = rng.integers(-90, 91, first + second).tolist()
    sector1 = rng.integers(-90, 91, first + second).tolist()

    # timing loop active: the second part starts where the first one ended
    aligner = model.Aligner(96)
    for addr, data in make_cases.registers():
        aligner.write(addr, data)
    aligner.seed_mem[3] = model.pack_entry(0x6000, make_cases.fr_of(-2000), 0, 0)
    traced_run(aligner, sector0[:first], sector1[:first], model.pack_desc(1, start=model.START_SEED, zone=3))
    reached = aligner.position
    outputs, stages = traced_run(aligner, sector0[first:], sector1[first:], model.pack_desc(2))
    start = stages[0]
    assert start["offset"] != 0, "the split lands on offset 0 and shows nothing"
    assert (first + start["offset"]) * 65536 + start["position"] == reached, \
        "part 2 starts at %.4f, part 1 reached %.4f" % (first + start["offset"] + start["position"] / 65536, reached / 65536)
    taps = [sector0[index] if index >= first else 0 for index in range((reached >> 16) - 1, (reached >> 16) + 3)]
    assert outputs[0][0] == model.interpolate(taps, (reached >> 10) & 63)

    # no correction: the two parts take exactly the positions of the whole sector
    def positions(runs):
        found = []
        aligner = quiet_aligner(0x2A00, -1500)
        for low, high, start in runs:
            _, stages = traced_run(aligner, sector0[low:high], sector1[low:high],
                                   model.pack_desc(1, start=start, zone=1))
            found += [(low + stage["offset"]) * 65536 + stage["position"] for stage in stages]
        return found
    whole = positions([(0, first + second, model.START_SEED)])
    split = positions([(0, first, model.START_SEED), (first, first + second, model.START_RUNNING)])
    assert split == whole, "split positions leave the whole sector's at step %d" % next(
        step for step, (one, other) in enumerate(zip(split, whole + [None] * len(split))) if one != other)


def test_zero_step_fragment():
    fr = model.FR_MAX
    step = 2 * (65536 + fr)
    # first length at which the step past the end lands two samples beyond it
    length = next(pairs * 2 for pairs in range(1, 400)
                  if (quiet_steps(0, fr, pairs * 2) * step >> 16) == pairs * 2 + 2)
    samples = make_cases.smooth_wave(length + 10)
    aligner = quiet_aligner(0, fr)
    aligner.run_fragment(samples[:length], samples[:length], model.pack_desc(1, start=model.START_SEED, zone=1))
    before = (aligner.position & 0xFFFF, aligner.frequency, aligner.skew, aligner.skew_integ)

    outputs, stages = traced_run(aligner, samples[length:length + 2], samples[length:length + 2], model.pack_desc(2))
    assert aligner.offset == 2
    assert outputs == [] and stages == [], "a fragment starting at its end gave %d steps" % len(outputs)
    assert (aligner.position, aligner.frequency, aligner.skew, aligner.skew_integ) == before

    outputs, stages = traced_run(aligner, samples[length + 2:], samples[length + 2:], model.pack_desc(3))
    assert stages[0]["offset"] == 0 and stages[0]["position"] == before[0]
    assert outputs[0][4] and len(outputs) == quiet_steps(before[0], fr, 8)


def test_full_length_steps():
    rng = np.random.default_rng(5)
    samples0 = rng.integers(-100, 101, 16384).tolist()
    samples1 = rng.integers(-100, 101, 16384).tolist()
    for fr in (655, -655):
        aligner = quiet_aligner(0x9000, fr)
        outputs, stages = traced_run(aligner, samples0, samples1, model.pack_desc(1, start=model.START_SEED, zone=1))
        want = quiet_steps(0x9000, fr, 16384)
        assert len(outputs) == want, "FR %d: %d steps, want %d" % (fr, len(outputs), want)
        assert stages[-1]["position"] >> 16 < 16384 <= (stages[-1]["position"] + 2 * (65536 + fr)) >> 16
        assert outputs[-1][5] and not any(output[5] for output in outputs[:-1])


def test_offset_range():
    aligner = model.Aligner(96)
    aligner.position = 13 << 16
    try:
        aligner.load({"start": model.START_RUNNING})
    except AssertionError:
        return
    raise AssertionError("offset 13 accepted")


# ----------------------------------------------------------------------------
# Loop lock and vectors
# ----------------------------------------------------------------------------

def test_workload_lock():
    case = make_cases.case_workload()
    records = make_cases.lock_trace(case)
    assert len(records) == 6
    for index, rows in records.items():
        phase = rows[:, 0]
        skew = rows[:, 1]
        settle = make_cases.settle_step(phase, 0.15)
        assert settle is not None and settle < 400, "fragment %d phase settles at %s" % (index, settle)
        tail = slice(len(rows) // 2, None)
        assert np.sqrt(np.mean(phase[tail] ** 2)) < 0.1, "fragment %d phase jitter" % index
        assert np.sqrt(np.mean(skew[tail] ** 2)) < 0.15, "fragment %d skew jitter" % index
        assert abs(np.mean(skew[tail])) < 0.05, "fragment %d skew offset" % index


def test_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        for builder in make_cases.CASES:
            case = builder()
            expect, _ = model.run_case(case.config, case.fragments)
            make_cases.write_case(case, expect, os.path.join(folder, case.name))
            for name in ("config.hex", "frags.hex", "expect.hex"):
                committed = os.path.join(ROOT, "tests", "cases", case.name, name)
                assert filecmp.cmp(committed, os.path.join(folder, case.name, name), shallow=False), \
                    "%s/%s is stale" % (case.name, name)


def test_case_files_read_back():
    folder = os.path.join(ROOT, "tests", "cases", "backpressure")
    config, fragments = model.read_case(folder)
    expect, _ = model.run_case(config, fragments)
    words = model.read_hex(os.path.join(folder, "expect.hex"))
    assert words[0] == len(expect)
    assert words[1] >> 52 == 0 and (words[1] >> 41) & 1 == 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
