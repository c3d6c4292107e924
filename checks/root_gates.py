#!/usr/bin/env python3
# ============================================================================
# root_gates.py -- root and SRAM clock gates on RTL and mutants
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
from gatesim import CheckError, ROOT

PASS = "CLOCK GATES PASS"
FAIL = "CLOCK GATES FAIL"

TAPS = [os.path.join(ROOT, "checks", name) for name in ("root_gate_tap.sv", "sram_gate_tap.sv")]
ROOT_MUTATIONS = os.path.join(ROOT, "tests", "cases", "root_gates")

# RTL sources and design list, which the ECO's sign-off points at its patched copy
RTL_FOLDER = os.path.join(ROOT, "rtl")
DESIGN = os.path.join(ROOT, "design.json")
SRAM_MUTATIONS = os.path.join(ROOT, "tests", "cases", "sram_gates")
CHECKED = re.compile(r"^root gates: (\d+) cycles checked, open (\d+), (\d+) and (\d+) of them "
                     r"\(reader 0, reader 1, align\), (\d+) mismatches$")
SRAM_CHECKED = re.compile(r"^sram gate (\S+): (\d+) cycles checked, (\d+) accesses, "
                          r"(\d+) macro edges, (\d+) mismatches$")
SRAM_MISS = re.compile(r"^sram gate (\S+) cycle (\d+): (.+)$")

# The bank and seed gates see accesses in every run. The state memory is
# accessed only by saves and restores, so it is required in the runs whose
# cases save or restore loop state.
SRAM_GATES = ["u_buf0.u_bank0", "u_buf0.u_bank1", "u_buf1.u_bank0", "u_buf1.u_bank1",
              "u_state_mem", "u_seed_mem"]
STATE_RUNS = ["test=split", "test=ahb", "test=reset_fabric"]

# Verilator options of the sign-off bench build
VERILATOR = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
             "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
             "--output-groups", "3", "--output-split-cfuncs", "1000"]
# Sign-off compiles the bench at -O1 and its longest functions at -O0. Here
# all of it is compiled at -O0, which takes no longer to build, because those
# functions take most of the time, and the runs still take seconds.
MAKE = ["OPT_FAST=-O0", "OPT_GLOBAL=-O1", "OBJCACHE="]
BUILD_SECONDS = 900
RUN_SECONDS = 120


def arguments():
    parser = argparse.ArgumentParser(
        description="Check the root and SRAM clock gates of the RTL, and that mutated gates fail.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "root_gates"))
    parser.add_argument("--jobs", type=int, default=3, help="builds and runs at once")
    parser.add_argument("--root-mutations", default=ROOT_MUTATIONS, metavar="FOLDER",
                        help="folder of root gate mutations (default tests/cases/root_gates)")
    parser.add_argument("--sram-mutations", default=SRAM_MUTATIONS, metavar="FOLDER",
                        help="folder of SRAM gate mutations (default tests/cases/sram_gates)")
    parser.add_argument("--design", default=DESIGN, help="design list (default design.json)")
    parser.add_argument("--rtl", default=RTL_FOLDER,
                        help="folder of the RTL sources that the design list names (default rtl)")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
    options.root_mutations = os.path.abspath(options.root_mutations)
    options.sram_mutations = os.path.abspath(options.sram_mutations)
    return options


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

class Bench:

    def __init__(self):
        path = DESIGN
        if not os.path.exists(path):
            raise CheckError("%s not found" % path)
        with open(path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        for owner, keys in ((design, ("defines",)), (bench, ("defines", "timescale"))):
            for key in keys:
                if owner.get(key):
                    raise CheckError("design.json sets %s, which this check does not pass on" % key)
        self.top = bench["top"]
        self.rtl = self.expand(design["files"])
        self.files = self.expand(bench["files"])
        self.includes = [os.path.join(ROOT, folder) for folder in design["inc"] + bench["inc"]]
        self.models = self.expand(["tb/models/*.v", "tb/models/*.sv"])
        self.plusargs = [entry.split() for entry in bench["plusargs"]]
        self.period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
        if not self.plusargs:
            raise CheckError("design.json lists no bench runs")

    @staticmethod
    def expand(patterns):
        paths = []
        for pattern in patterns:
            found = sorted(glob.glob(os.path.join(ROOT, pattern)))
            if not found:
                raise CheckError("no file matches %s" % pattern)
            paths.extend(found)
        return paths

    def name(self, plusargs):
        return ",".join(item.lstrip("+") for item in plusargs)


def build(bench, folder, rtl_folder):
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    rtl = [os.path.join(rtl_folder, os.path.relpath(path, RTL_FOLDER))
           for path in bench.rtl]
    for path in rtl:
        if not os.path.exists(path):
            raise CheckError("RTL copy lacks " + path)
    includes = [os.path.join(ROOT, "tb"), rtl_folder, ROOT] + bench.includes
    command = (["verilator"] + VERILATOR + ["--Mdir", objects, "--top-module", bench.top]
               + ["-I" + path for path in includes] + bench.models + rtl + bench.files + TAPS)
    gatesim.run(command, os.path.join(folder, "verilator.log"), BUILD_SECONDS)
    gatesim.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "1"] + MAKE,
                os.path.join(folder, "make.log"), BUILD_SECONDS)
    binary = os.path.join(objects, "bench")
    if not os.access(binary, os.X_OK):
        raise CheckError("no bench binary in " + objects)
    return binary


class Run:

    def __init__(self, name, log):
        self.name = name
        self.complete = False
        self.passed = False
        self.errors = []
        self.checked = None
        self.first_gate_miss = None
        self.other_misses = 0
        self.sram = {}
        self.first_sram_miss = None
        self.unparsed = []
        with open(log) as handle:
            lines = handle.read().splitlines()

        # The SRAM gate summaries are printed by final blocks, after the verdict
        ending = [line for line in lines if line and not line.startswith(("- ", "sram gate "))]
        for line in lines:
            match = CHECKED.match(line)
            if match:
                self.checked = tuple(int(value) for value in match.groups())
            if line.startswith("sram gate "):
                summary = SRAM_CHECKED.match(line)
                miss = SRAM_MISS.match(line)
                if summary:
                    figures = tuple(int(value) for value in summary.groups()[1:])
                    self.sram.setdefault(summary.group(1), []).append(figures)
                elif miss:
                    if self.first_sram_miss is None:
                        self.first_sram_miss = line
                else:
                    self.unparsed.append(line)
            if line.startswith("MISS") and "root gate" not in line:
                self.other_misses += 1
            elif line.startswith("MISS") and self.first_gate_miss is None:
                self.first_gate_miss = line.split(": ", 1)[-1]
            if "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line:
                self.errors.append(line)
        if ending and ending[-1] in ("BENCH PASS", "BENCH FAIL"):
            self.complete = True
            self.passed = ending[-1] == "BENCH PASS" and not self.errors

    def mismatches(self):
        return self.checked[4] if self.checked else 0

    def sram_mismatches(self):
        return sum(figures[3] for found in self.sram.values() for figures in found)

    def sram_problems(self):
        problems = ["unparsed line: " + line for line in self.unparsed[:2]]
        for gate in SRAM_GATES:
            count = len(self.sram.get(gate, []))
            if count != 1:
                problems.append("SRAM gate %s reported %d times, want once" % (gate, count))
            elif self.sram[gate][0][0] == 0:
                problems.append("SRAM gate %s checked no cycle" % gate)
        for gate in sorted(set(self.sram) - set(SRAM_GATES)):
            problems.append("unknown SRAM gate %s" % gate)
        return problems


def run_bench(bench, binary, folder, plusargs):
    name = bench.name(plusargs)
    log = os.path.join(folder, "run.%s.log" % name)
    command = [binary, "+verilator+seed+1"] + plusargs + ["+root_gates", bench.period]
    try:
        gatesim.run(command, log, RUN_SECONDS)
    except CheckError:
        return Run(name, log), "run crashed or timed out, log %s" % os.path.relpath(log, ROOT)
    run = Run(name, log)
    if not run.complete:
        return run, "run ended without a verdict, log %s" % os.path.relpath(log, ROOT)
    if run.checked is None:
        return run, "run printed no root gate summary, log %s" % os.path.relpath(log, ROOT)
    problems = run.sram_problems()
    if problems:
        return run, "%s, log %s" % ("; ".join(problems), os.path.relpath(log, ROOT))
    return run, None


# ----------------------------------------------------------------------------
# Mutations
# ----------------------------------------------------------------------------

class Mutation:

    def __init__(self, path, kind):
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.kind = kind
        self.edits = []
        target = None
        pending = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.rstrip("\n")
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
                parts = text.split(None, 1)
                keyword = parts[0]
                value = parts[1].rstrip() if len(parts) > 1 else ""
                where = "%s:%d" % (os.path.relpath(path, ROOT), number)
                if keyword == "file":
                    target = value
                elif keyword == "replace" and target and pending is None and value:
                    pending = value
                elif keyword == "with" and pending is not None:
                    if value == pending:
                        raise CheckError("%s: replacement equals the original text" % where)
                    self.edits.append((target, pending, value))
                    pending = None
                else:
                    raise CheckError("%s: unexpected line: %s" % (where, text))
        if pending is not None or not self.edits:
            raise CheckError("%s: no complete replace and with pair" % os.path.relpath(path, ROOT))
        for target, _, _ in self.edits:
            if not target.startswith("rtl/") or not os.path.exists(os.path.join(ROOT, target)):
                raise CheckError("%s: file %s is not an RTL source" % (self.name, target))

    # The original text must occur exactly once, so an edited source can
    # never leave a mutation silently unapplied
    def apply(self, folder):
        copy = os.path.join(folder, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(RTL_FOLDER, copy)
        for target, original, replacement in self.edits:
            path = os.path.join(folder, target)
            with open(path) as handle:
                text = handle.read()
            count = text.count(original)
            if count != 1:
                raise CheckError("%s: text found %d times in %s: %s"
                                 % (self.name, count, target, original))
            with open(path, "w") as handle:
                handle.write(text.replace(original, replacement))
        return copy


def read_mutations(folder, kind):
    paths = sorted(glob.glob(os.path.join(folder, "*.txt")))
    if not paths:
        raise CheckError("no mutation files in " + folder)
    return [Mutation(path, kind) for path in paths]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global DESIGN, RTL_FOLDER
    options = arguments()
    DESIGN = os.path.abspath(options.design)
    RTL_FOLDER = os.path.abspath(options.rtl)
    started = time.time()
    jobs = max(1, options.jobs)
    gatesim.require("verilator", "make")
    os.makedirs(options.build, exist_ok=True)
    version = os.path.join(options.build, "verilator_version.log")
    gatesim.run(["verilator", "--version"], version)
    with open(version) as handle:
        print(handle.read().splitlines()[-1])
    bench = Bench()
    mutations = (read_mutations(options.root_mutations, "root")
                 + read_mutations(options.sram_mutations, "sram"))
    names = [mutation.name for mutation in mutations]
    for name in sorted(set(names)):
        if names.count(name) > 1 or name == "rtl":
            raise CheckError("mutation name %s is not unique" % name)

    # Builds, side by side with one compiler each, because one long file
    # takes most of each build's time
    targets = [("rtl", None)] + [(mutation.name, mutation) for mutation in mutations]
    folders = {}
    for name, mutation in targets:
        folder = os.path.join(options.build, name)
        os.makedirs(folder, exist_ok=True)
        rtl = mutation.apply(folder) if mutation else RTL_FOLDER
        folders[name] = (folder, rtl)
    print("building %d benches, %d at once" % (len(targets), jobs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(build, bench, folders[name][0], folders[name][1])
                   for name, _ in targets}
        binaries = {}
        errors = []
        for name, _ in targets:
            try:
                binaries[name] = futures[name].result()
            except CheckError as error:
                errors.append("%s: %s" % (name, error))
    if errors:
        raise CheckError("build failed: " + "; ".join(errors))
    print("built in %.0f s" % (time.time() - started))

    # Every run on each build
    work = [(name, plusargs) for name, _ in targets for plusargs in bench.plusargs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run_bench(bench, binaries[item[0]],
                                                       folders[item[0]][0], item[1]), work))
    outcomes = {}
    for (name, _), result in zip(work, results):
        outcomes.setdefault(name, []).append(result)

    # Root gates on the RTL
    failures = []
    print()
    print("RTL, root gates in every run with +root_gates")
    print("  %-18s %7s %7s %7s %7s %10s  %s" % ("run", "cycles", "open r0", "open r1", "align",
                                               "mismatches", "verdict"))
    total = 0
    good = []
    for run, problem in outcomes["rtl"]:
        if problem:
            failures.append("RTL %s: %s" % (run.name, problem))
            print("  %-18s %s" % (run.name, problem))
            continue
        good.append(run)
        cycles, reader0, reader1, align, mismatches = run.checked
        total += cycles
        verdict = "pass" if run.passed else "FAIL"
        print("  %-18s %7d %7d %7d %7d %10d  %s" % (run.name, cycles, reader0, reader1, align,
                                                   mismatches, verdict))
        if not run.passed:
            failures.append("RTL %s failed" % run.name)
            for line in run.errors[:4]:
                print("    " + line)
    print("  %d cycles checked in %d runs" % (total, len(bench.plusargs)))

    # SRAM gates on the RTL
    print()
    print("RTL, accesses at each SRAM gate, each to be met by one macro clock edge")
    columns = ["buf0.bank0", "buf0.bank1", "buf1.bank0", "buf1.bank1", "state", "seed"]
    print("  %-18s %7s %s %10s" % ("run", "cycles", " ".join("%10s" % column for column in columns),
                                   "mismatches"))
    sram_total = 0
    for run in good:
        figures = [run.sram[gate][0] for gate in SRAM_GATES]
        cycles = min(entry[0] for entry in figures)
        sram_total += cycles
        print("  %-18s %7d %s %10d" % (run.name, cycles,
                                       " ".join("%10d" % entry[1] for entry in figures),
                                       sum(entry[3] for entry in figures)))
        for gate, entry in zip(SRAM_GATES, figures):
            wanted = gate != "u_state_mem" or run.name in STATE_RUNS
            if entry[1] == 0 and wanted:
                failures.append("RTL %s: no access at SRAM gate %s" % (run.name, gate))
        if run.sram_mismatches():
            failures.append("RTL %s: %d SRAM gate mismatches" % (run.name, run.sram_mismatches()))
            print("    " + run.first_sram_miss)
    print()
    print("RTL, SRAM gates over all runs")
    print("  %-18s %5s %8s %9s %12s %10s" % ("gate", "runs", "cycles", "accesses", "macro edges",
                                            "mismatches"))
    for gate in SRAM_GATES:
        figures = [run.sram[gate][0] for run in good]
        sums = [sum(entry[index] for entry in figures) for index in range(4)]
        used = sum(1 for entry in figures if entry[1] > 0)
        print("  %-18s %5d %8d %9d %12d %10d" % (gate, used, sums[0], sums[1], sums[2], sums[3]))
        if good and sums[1] == 0:
            failures.append("SRAM gate %s saw no access in any run" % gate)
    print("  runs counts the runs with accesses at the gate")

    # A root gate mutation is caught by a run that fails on root gate
    # mismatches, an SRAM gate mutation by a run with SRAM gate mismatches
    print()
    print("mutations, each caught by a run with mismatches at its own kind of gate")
    passed = []
    for mutation in mutations:
        caught = []
        other = []
        for run, problem in outcomes[mutation.name]:
            if problem:
                failures.append("%s %s: %s" % (mutation.name, run.name, problem))
            elif mutation.kind == "root" and not run.passed and run.mismatches() > 0:
                caught.append(run)
            elif mutation.kind == "sram" and run.sram_mismatches() > 0:
                caught.append(run)
            if not problem and run.other_misses:
                other.append(run.name)
        runs = len(bench.plusargs)
        names = "" if len(caught) in (0, runs) else ": " + ", ".join(run.name for run in caught)
        kind = "root gates" if mutation.kind == "root" else "SRAM gates"
        print("  %-18s %-10s caught by %d of %d runs%s"
              % (mutation.name, kind, len(caught), runs, names))
        if caught and mutation.kind == "root":
            example = caught[0]
            print("    %s: %s" % (example.name, example.first_gate_miss
                                  or "%d mismatches" % example.mismatches()))
        elif caught:
            example = caught[0]
            print("    %s: %s" % (example.name, example.first_sram_miss
                                  or "%d mismatches" % example.sram_mismatches()))
        if other:
            print("    bench misses other than the root gates in %d runs: %s"
                  % (len(other), ", ".join(other)))
        if not caught:
            passed.append(mutation.name)
    if passed:
        failures.append("mutations not caught: " + ", ".join(passed))

    seconds = time.time() - started
    print()
    if failures:
        for failure in failures:
            print("failed: " + failure)
        print("%s: %s, %.0f s" % (FAIL, "; ".join(failures), seconds))
        return 1
    print("%s: %d runs on RTL, %d cycles at the root gates and at least %d at each of %d SRAM gates, "
          "%d of %d mutations caught, %.0f s"
          % (PASS, len(bench.plusargs), total, sram_total, len(SRAM_GATES), len(mutations),
             len(mutations), seconds))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("error: " + str(error))
        print("%s: %s" % (FAIL, error))
        sys.exit(1)
