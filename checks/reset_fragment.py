#!/usr/bin/env python3
# ============================================================================
# reset_fragment.py -- four-state fragments after core resets
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import sys
import textwrap
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
import reset_x
from gatesim import CheckError, ROOT

PASS = "RESET FRAGMENT PASS"
FAIL = "RESET FRAGMENT FAIL"

CASES = ("first_cycle", "reset_start")
RESETS = ("power_on", "idle", "fragment", "shift")
FIELDS = ("first", "last", "tag", "sample1", "sample0")
CUT_PHASE = "idle"


def arguments():
    parser = argparse.ArgumentParser(
        description="Check the aligned output of fragments that follow core resets.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv instead of a netlist")
    parser.add_argument("--case", action="append", metavar="FOLDER",
                        help="test case folder, repeatable (default: %s from tests/cases)"
                        % " and ".join(CASES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gatesim", "reset_fragment"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    parser.add_argument("--cut-reset", metavar="FLOP",
                        help="simulate a copy of the netlist in which FLOP holds its state")
    options = parser.parse_args()
    if options.rtl == bool(options.netlist):
        parser.error("give either a netlist or --rtl")
    if options.rtl and options.cut_reset:
        parser.error("--cut-reset needs a netlist")
    if not options.case:
        options.case = [os.path.join(ROOT, "tests", "cases", name) for name in CASES]
    return options


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def read_words(path):
    if not os.path.exists(path):
        raise CheckError("case file not found: " + path)
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip()]
    try:
        return [int(word, 16) for word in words]
    except ValueError:
        raise CheckError("not a hexadecimal word list: " + path)


def expected_steps(folder):
    words = read_words(os.path.join(folder, "expect.hex"))
    if not words or words[0] != len(words) - 1:
        raise CheckError("expect.hex: count %s, %d steps listed" % (words[:1], len(words) - 1))
    steps = {}
    for word in words[1:]:
        step = ((word >> 41) & 1, (word >> 40) & 1, (word >> 44) & 0xFF,
                (word >> 16) & 0xFFFF, word & 0xFFFF)
        steps.setdefault(word >> 52, []).append(step)
    return steps


# After every reset the first two fragments of the case run again, so the
# first must start from the reset state or a seed, and neither may be dropped
def check_fragments(folder):
    words = read_words(os.path.join(folder, "frags.hex"))
    headers = []
    line = 1
    while line < len(words) and len(headers) < 2:
        headers.append(words[line])
        line += 1 + ((words[line] >> 48) & 0xFFFF)
    if len(headers) < 2:
        raise CheckError("%s: fewer than two fragments" % folder)
    if (headers[0] >> 8) & 3 not in (0, 1):
        raise CheckError("%s: fragment 0 restores a state entry" % folder)
    if (headers[0] >> 80) & 3 or headers[1] >> 80:
        raise CheckError("%s: fragment 0 or 1 is dropped, or fragment 1 carries flags" % folder)


def show(step):
    texts = []
    for index, value in enumerate(step):
        if value is None:
            texts.append("x")
        else:
            texts.append("%02x" % value if index == 2 else "%04x" % value if index > 2 else str(value))
    return "first %s last %s tag %s s1 %s s0 %s" % tuple(texts)


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

class Segment:

    def __init__(self, phase, reset_end):
        self.phase = phase
        self.reset_end = reset_end
        self.lines = []
        self.fragments = []
        self.cut = None
        self.writes = []
        self.gates = []


def binary(text):
    return int(text, 2) if not reset_x.unknown(text) else None


def read_log(path):
    segments = []
    segment = None
    previous_reset = False
    phase = None
    reset_lines = []
    dumps = {}
    dump = None
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "phase":
                phase = words[1]
            elif kind == "core":
                dump = None
                cycle = int(words[1])

                # A segment opens in the first cycle after a reset and ends
                # at the next reset or at a stop line
                if words[2] != "1":
                    reset_lines.append((phase, cycle, words[4]))
                    segment = None
                    previous_reset = True
                else:
                    if segment is None and previous_reset:
                        segment = Segment(phase, cycle)
                        segments.append(segment)
                    if segment is not None:
                        segment.lines.append((cycle, words[3], words[4], words[5:]))
                    previous_reset = False
            elif kind == "hung":
                raise CheckError("cycle %s: %s never rose" % (words[1], words[2]))
            elif kind == "stop":
                segment = None
            elif kind == "frag" and segment is not None:
                segment.fragments.append((int(words[1]), int(words[2])))
            elif kind == "cut" and segment is not None:
                segment.cut = (int(words[1]), int(words[2]), int(words[3]))
            elif kind == "ahb" and segment is not None:
                segment.writes.append(words[1:])
            elif kind == "xclock" and segment is not None and segment.lines:
                segment.gates.append((segment.lines[-1][0], int(words[1])))
            elif kind == "dump":
                dump = dumps.setdefault(words[1], {})
            elif kind in ("flop", "macro", "gate") and dump is not None:
                dump[(kind, int(words[2]))] = words[3]
            elif kind == "end":
                complete = True
    if not complete:
        raise CheckError("simulation log incomplete: " + path)
    return segments, reset_lines, dumps


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def empty_includes(folder):
    note = "generated by checks/reset_fragment.py for the RTL"
    lines = gatesim.banner("gatesim_flops.svh", "no state dumps, " + note, "//")
    lines += ["task automatic write_state(input int handle, input int cycle);", "endtask", ""]
    with open(os.path.join(folder, "gatesim_flops.svh"), "w") as handle:
        handle.write("\n".join(lines))
    lines = gatesim.banner("gatesim_gates.svh", "no gate monitors, " + note, "//")
    with open(os.path.join(folder, "gatesim_gates.svh"), "w") as handle:
        handle.write("\n".join(lines))


def rtl_sources():
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    if not sources:
        raise CheckError("no RTL sources in rtl/")
    models = sorted(glob.glob(os.path.join(gatesim.MODELS, "*.v"))
                    + glob.glob(os.path.join(gatesim.MODELS, "*.sv")))
    return sources + models


class Design:

    def __init__(self, options):
        self.cones = None
        self.flops = []
        self.gates = []
        if options.rtl:
            empty_includes(options.build)
            self.sources = rtl_sources()
            return

        # Netlist, chain positions for the cone listing
        netlist = gatesim.Netlist(options.netlist)
        netlist.check_ports()
        positions = {}
        if options.chains:
            for chain in gatesim.read_chains(options.chains):
                for position, flop in enumerate(chain.flops, 1):
                    if flop not in netlist.instances:
                        raise CheckError("chain %d: flop %s not in the netlist"
                                         % (chain.index, flop))
                    positions[flop] = (chain.index, position)
        path = options.netlist
        if options.cut_reset:
            path = reset_x.cut_reset(netlist, options.cut_reset, options.build)
            print("netlist copy %s: %s holds its state" % (path, options.cut_reset))

        # Cell models, state dumps and gate monitors
        models, directions = gatesim.write_stubs(netlist, gatesim.write_cell_models(options.build),
                                                 options.build)
        driven = netlist.drivers(directions)
        self.flops = netlist.flops()
        macros = sorted(name for name, (cell, _) in netlist.instances.items()
                        if gatesim.MACRO.match(cell))
        self.gates = sorted(name for name, (cell, _) in netlist.instances.items()
                            if cell.startswith("ICG"))
        probes = ([("flop", index, name, "QN") for index, name in enumerate(self.flops)]
                  + [("macro", index, name, "rd_out") for index, name in enumerate(macros)]
                  + [("gate", index, name, "ENA") for index, name in enumerate(self.gates)])
        gatesim.write_probes(os.path.join(options.build, "gatesim_flops.svh"),
                             {"write_state": probes})
        gatesim.write_gate_monitors(os.path.join(options.build, "gatesim_gates.svh"), self.gates,
                                    set())
        self.cones = reset_x.Cones(netlist, directions, driven,
                                   {"flop": self.flops, "macro": macros, "gate": self.gates},
                                   positions)
        self.sources = [path] + models


def simulate(options, design, cases):
    gatesim.require("iverilog", "vvp")
    image = os.path.join(options.build, "reset_fragment_tb.vvp")
    testbench = os.path.join(ROOT, "checks", "reset_fragment_tb.sv")
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "reset_fragment_tb", "-I", options.build,
                 testbench] + design.sources, os.path.join(options.build, "iverilog.log"))

    def one(folder):
        name = os.path.basename(os.path.normpath(folder))
        log = os.path.join(options.build, name + ".log")
        gatesim.run(["vvp", "-n", image, "+log=" + log, "+seed=%d" % options.seed,
                     "+case=" + os.path.abspath(folder)],
                    os.path.join(options.build, name + "_vvp.log"))
        return log

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        return list(pool.map(one, cases))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:

    def __init__(self):
        self.unknown = []
        self.first_pair = []
        self.steps = 0


def check_segment(segment, expected, design, report):
    failed = False
    label = "  %-9s" % segment.phase

    # aln_valid known throughout, the held outputs from the first step on
    steps = []
    unknown_valid = []
    unknown_held = {}
    stepped = False
    for cycle, _, valid, values in segment.lines:
        if reset_x.unknown(valid):
            unknown_valid.append(cycle)
            continue
        if valid == "1":
            stepped = True
        if stepped:
            for name, value in zip(FIELDS, values):
                if reset_x.unknown(value):
                    unknown_held.setdefault(name, []).append(cycle)
        if valid == "1":
            steps.append((cycle, tuple(binary(value) for value in values)))
    if unknown_valid:
        failed = True
        report.unknown.append(("aln_valid", segment, unknown_valid))
        print("%s aln_valid unknown in cycles %s" % (label, reset_x.ranges(unknown_valid)))
    for name in FIELDS:
        if name in unknown_held:
            failed = True
            report.unknown.append(("aln_" + name, segment, unknown_held[name]))
            print("%s aln_%s unknown in cycles %s" % (label, name,
                                                     reset_x.ranges(unknown_held[name])))

    # Clock gates with an unknown enable after the reset
    if segment.gates:
        failed = True
        cycles = sorted({cycle for cycle, _ in segment.gates})
        print("%s unknown gate enables at edges closing cycles %s: %s"
              % (label, reset_x.ranges(cycles),
                 reset_x.names({design.gates[gate] for _, gate in segment.gates})))

    # Configuration writes, repeated while they end with ERROR
    for address, data, attempts, result in segment.writes:
        if result != "OKAY":
            failed = True
            print("%s write of %s to %s: %s after %s attempts" % (label, data, address, result,
                                                                  attempts))
    errors = sum(int(attempts) - 1 for _, _, attempts, result in segment.writes
                 if result == "OKAY")

    # Steps against the model, a cut fragment as a prefix
    want = []
    for fragment, _ in segment.fragments:
        want.extend((fragment, position, step)
                    for position, step in enumerate(expected.get(fragment, [])))
    misses = 0
    for index, (cycle, got) in enumerate(steps):
        if index < len(want) and got == want[index][2]:
            continue
        failed = True
        misses += 1
        if misses > 4:
            continue
        text = show(got)
        if index >= len(want):
            print("%s cycle %d: step beyond the %d expected: %s" % (label, cycle, len(want), text))
        else:
            fragment, position, step = want[index]
            print("%s cycle %d fragment %d step %d: got %s, want %s"
                  % (label, cycle, fragment, position, text, show(step)))
    if misses > 4:
        print("%s %d steps differ in all" % (label, misses))
    if segment.cut is None and len(steps) < len(want):
        failed = True
        print("%s %d of %d steps received" % (label, len(steps), len(want)))
    if segment.phase == CUT_PHASE and (segment.cut is None or not steps or
                                       len(steps) >= len(want)):
        failed = True
        print("%s the reset that follows did not fall while steps were leaving" % label)
    if not segment.fragments:
        failed = True
        print("%s no fragment followed the reset" % label)

    # Summary line
    first_pair = segment.fragments[0][1] - segment.reset_end if segment.fragments else -1
    note = ""
    if segment.cut is not None:
        note = ", fragment %d cut by the next reset at pair %d of %d" % segment.cut
    print("%s %6d %6d %6d %6d %5d %-9s %5d/%-5d %s%s"
          % (label, segment.reset_end, segment.lines[-1][0], first_pair, len(segment.writes),
             errors, ", ".join(str(fragment) for fragment, _ in segment.fragments), len(steps),
             len(want), "FAIL" if failed else "ok", note))
    report.first_pair.append(first_pair)
    report.steps += len(steps)
    return failed


def reset_cycles(reset_lines):
    bad = [cycle for _, cycle, valid in reset_lines if valid != "0"]
    if bad:
        print("  aln_valid not low in reset cycles %s" % reset_x.ranges(bad))
    return bool(bad)


# Registers of the control units left unknown by each reset, by name with
# their unknown and total bits. Descriptor and fragment starts reload them;
# the fragments checked above show whether any of them reaches a port.
CONTROL_UNITS = ("u_addr.", "u_seq.")


def register_of(flop):
    return re.sub(r"_reg.*$", "", re.sub(r"\[\d+\]", "", flop))


def state_notes(design, dumps, phases):
    for phase in phases:
        dump = dumps.get(phase)
        if not dump:
            continue
        unknown = {name for index, name in enumerate(design.flops)
                   if reset_x.unknown(dump.get(("flop", index), "x"))}
        bits = {}
        for name in design.flops:
            if name.startswith(CONTROL_UNITS):
                counts = bits.setdefault(register_of(name), [0, 0])
                counts[0] += name in unknown
                counts[1] += 1
        parts = ["%s %d/%d" % (register, bad, total)
                 for register, (bad, total) in sorted(bits.items()) if bad]
        print("  %-9s %d of %d flops unknown 8 cycles after the reset; of u_addr and u_seq:"
              % (phase, len(unknown), len(design.flops)))
        for line in textwrap.wrap(", ".join(parts) or "none", 92):
            print("    " + line)


def check_case(folder, log, design):
    name = os.path.basename(os.path.normpath(folder))
    expected = expected_steps(folder)
    segments, reset_lines, dumps = read_log(log)
    report = Report()

    print("case %s" % name)
    print("  %-9s %6s %6s %6s %6s %5s %-9s %11s" % ("reset", "first", "last", "pair", "writes",
                                                     "ERROR", "fragments", "steps"))
    failed = reset_cycles(reset_lines)
    phases = [segment.phase for segment in segments]
    for segment in segments:
        failed |= check_segment(segment, expected, design, report)
    for phase in RESETS:
        if phase not in phases:
            failed = True
            print("  %-9s no cycles after this reset" % phase)

    # Unknown state left by each reset, and the flops behind unknown outputs
    if design.cones is not None:
        state_notes(design, dumps, phases)
        for output, segment, cycles in report.unknown:
            dump = dumps.get("unknown_" + segment.phase, {})
            nets = [output]
            if output not in ("aln_valid", "aln_first", "aln_last"):
                nets = ["%s[%d]" % (output, bit) for bit in range(2)]
            print("  %s after the %s reset, first in cycle %d:" % (output, segment.phase,
                                                                   cycles[0]))
            for net in nets:
                for line in design.cones.explain(net, dump, depth=6):
                    print("    %s: %s" % (net, line))
    print("  %d steps compared, first pair %s cycles after the resets"
          % (report.steps, "/".join(str(cycles) for cycles in report.first_pair)))
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.build, exist_ok=True)
    for folder in options.case:
        check_fragments(folder)
        expected_steps(folder)
    design = Design(options)
    logs = simulate(options, design, options.case)

    failed = False
    for folder, log in zip(options.case, logs):
        failed |= check_case(folder, log, design)
    print("%s, %d cases, seed %d, %.0f s"
          % ("RTL" if options.rtl else os.path.basename(options.netlist), len(options.case),
             options.seed, time.time() - started))
    print(FAIL if failed else PASS)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        gatesim.fail(error, FAIL)
