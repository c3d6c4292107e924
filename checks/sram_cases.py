#!/usr/bin/env python3
# ============================================================================
# sram_cases.py -- SRAM wrapper and sequencer cases on RTL and mutants
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
from gatesim import CheckError, ROOT
import root_gates
from root_gates import read_mutations

PASS = "SRAM CASES PASS"
FAIL = "SRAM CASES FAIL"

MUTATIONS = os.path.join(ROOT, "tests", "cases", "sram_cases")
CHECKERS = os.path.join(ROOT, "checks", "sram_checkers.sv")
MODELS = [os.path.join(ROOT, "tb", "models", name)
          for name in ("ICGx1_ASAP7_75t_L.v", "fakeram7_128x64.sv", "fakeram_256x64.sv")]
COMPILE_SECONDS = 60
RUN_SECONDS = 60

# Bench, its RTL sources, and the case lines it must print
WRAPPERS = ["fal_sram_128x64", "fal_sram_256x64"]
BENCHES = [
    ("sram_wrapper_tb", ["fal_sram_128x64.sv", "fal_sram_256x64.sv", "fal_clock_gate.sv"],
     [(case, unit) for case in ("reset", "adjacent", "scan") for unit in WRAPPERS]),
    ("sram_seq_tb", ["fal_seq.sv", "fal_sram_128x64.sv", "fal_clock_gate.sv"],
     [(case, unit) for case in ("save_read", "save_write", "seed_fetch")
      for unit in ("u_state_mem", "u_seed_mem", "fal_seq")]),
]
EPISODES = {"sram_wrapper_tb": 12, "sram_seq_tb": 0}

# Wrapper module behind each unit, so that a mutation of a wrapper must fail
# a case of that wrapper
MODULE = {"fal_sram_128x64": "fal_sram_128x64", "fal_sram_256x64": "fal_sram_256x64",
          "u_state_mem": "fal_sram_128x64", "u_seed_mem": "fal_sram_128x64", "fal_seq": None}

CASE = re.compile(r"^case (\S+) (\S+): (.+), (\d+) errors: (pass|fail)$")
EPISODE = re.compile(r"^episode low (\d+) (write|read) first (\S+): (\S+) \(want (\S+)\)$")
MISMATCH = re.compile(r"^mismatch (\S+) cycle (\d+): (.+)$")
FAILED = re.compile(r"^failed (\S+) (\S+): (.+)$")
NOTE = re.compile(r"^note (\S+): (.+)$")
SEED = re.compile(r"^seed (\d+)$")
SUMMARY = re.compile(r"^bench (\S+): (\d+) cases, (\d+) failed, (\d+) cycles$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")


def arguments():
    parser = argparse.ArgumentParser(
        description="Run the SRAM wrapper and sequencer cases on the RTL, and require every "
                    "mutation of the wrappers to fail them.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "sram_cases"))
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random burst")
    parser.add_argument("--mutations", default=MUTATIONS, metavar="FOLDER",
                        help="folder of wrapper mutations (default tests/cases/sram_cases)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="folder of the RTL sources (default rtl)")
    options = parser.parse_args()
    options.rtl = os.path.abspath(options.rtl)
    options.build = os.path.abspath(options.build)
    options.mutations = os.path.abspath(options.mutations)
    return options


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:

    def __init__(self, target, bench, log):
        self.target = target
        self.bench = bench
        self.cases = {}
        self.order = []
        self.episodes = []
        self.notes = []
        self.first_failure = None
        self.problems = []
        summary = None
        finished = False
        unparsed = []
        with open(log) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            case = CASE.match(line)
            episode = EPISODE.match(line)
            if case:
                key = (case.group(1), case.group(2))
                if key in self.cases:
                    self.problems.append("case %s %s printed twice" % key)
                self.cases[key] = (case.group(3), int(case.group(4)), case.group(5))
                self.order.append(key)
                if case.group(5) == "pass" and int(case.group(4)) != 0:
                    self.problems.append("case %s %s passes with errors" % key)
            elif episode:
                self.episodes.append(episode.groups())
            elif MISMATCH.match(line) or FAILED.match(line):
                if self.first_failure is None:
                    self.first_failure = line
            elif NOTE.match(line):
                self.notes.append(line[len("note "):])
            elif SUMMARY.match(line):
                summary = SUMMARY.match(line)
            elif FINISH.match(line):
                finished = True
            elif line.strip() and not SEED.match(line):
                unparsed.append(line)

        if unparsed:
            self.problems.append("%d unparsed lines, first: %s" % (len(unparsed), unparsed[0]))
        if summary is None or not finished:
            self.problems.append("run ended without its summary line")
            return
        if summary.group(1) != bench:
            self.problems.append("summary of bench %s" % summary.group(1))
        failed = sum(1 for entry in self.cases.values() if entry[2] == "fail")
        if int(summary.group(2)) != len(self.cases) or int(summary.group(3)) != failed:
            self.problems.append("summary counts %s cases, %s failed, lines show %d and %d"
                                 % (summary.group(2), summary.group(3), len(self.cases), failed))
        self.cycles = int(summary.group(4))

    def check_cases(self, expected):
        missing = [key for key in expected if key not in self.cases]
        unknown = [key for key in self.cases if key not in expected]
        if missing:
            self.problems.append("case lines missing: " + ", ".join("%s %s" % key for key in missing))
        if unknown:
            self.problems.append("unknown case lines: " + ", ".join("%s %s" % key for key in unknown))
        if len(self.episodes) != EPISODES[self.bench]:
            self.problems.append("%d reset episodes, want %d"
                                 % (len(self.episodes), EPISODES[self.bench]))

    def failed_cases(self):
        return [key for key in self.order if self.cases[key][2] == "fail"]


def simulate(target, folder, rtl, bench, sources, expected, seed):
    paths = [os.path.join(rtl, name) for name in sources]
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("RTL source not found: " + path)
    image = os.path.join(folder, bench + ".vvp")
    testbench = os.path.join(ROOT, "checks", bench + ".sv")
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", bench, testbench, CHECKERS]
                + paths + MODELS, os.path.join(folder, bench + ".compile.log"), COMPILE_SECONDS)
    log = os.path.join(folder, bench + ".log")
    command = ["vvp", "-n", image, "+seed=%d" % seed]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS, cwd=folder)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out after %d s" % RUN_SECONDS
    run = Run(target, bench, log)
    if status != 0:
        run.problems.insert(0, "vvp ended with %s" % status)
    run.check_cases(expected)
    run.log = os.path.relpath(log, ROOT) if log.startswith(ROOT + os.sep) else log
    return run


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A mutant run lists only its failed cases and the reset episodes that
# differ from the rule
def print_run(run, full):
    print("  %s, %s" % (run.bench, run.log))
    for key in run.order:
        counts, errors, verdict = run.cases[key]
        if full or verdict == "fail":
            print("    %-11s %-16s %s, %d errors  %s" % (key[0], key[1], counts, errors, verdict))
    episodes = [entry for entry in run.episodes if full or entry[3] != entry[4]]
    if episodes:
        print("    reset episodes, one access per cycle from three cycles before core_rst_n "
              "falls (c completed, d dropped)")
        for low, first, unit, outcome, want in episodes:
            mark = "" if outcome == want else "  want " + want
            print("      low %s, %-5s first  %-16s %s%s" % (low, first, unit, outcome, mark))
    if full:
        for note in run.notes:
            print("    " + note)
    for problem in run.problems:
        print("    problem: " + problem)
    if run.failed_cases() and run.first_failure:
        print("    first failing line: " + run.first_failure)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    started = time.time()
    gatesim.require("iverilog", "vvp")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    print(version.splitlines()[0] if version else "iverilog gave no version")
    os.makedirs(options.build, exist_ok=True)

    mutations = read_mutations(options.mutations, "sram")
    names = [mutation.name for mutation in mutations]
    for name in names:
        if names.count(name) > 1 or name == "rtl":
            raise CheckError("mutation name %s is not unique" % name)
    root_gates.RTL_FOLDER = options.rtl
    targets = [("rtl", options.rtl, None)]
    for mutation in mutations:
        folder = os.path.join(options.build, mutation.name)
        os.makedirs(folder, exist_ok=True)
        targets.append((mutation.name, mutation.apply(folder), mutation))

    work = []
    for name, rtl, _ in targets:
        folder = os.path.join(options.build, name)
        os.makedirs(folder, exist_ok=True)
        for bench, sources, expected in BENCHES:
            work.append((name, folder, rtl, bench, sources, expected))
    print("%d simulations, %d at once, seed %d" % (len(work), max(1, options.jobs), options.seed))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(simulate, *item, options.seed) for item in work]
        runs = [future.result() for future in futures]
    by_target = {}
    for run in runs:
        by_target.setdefault(run.target, []).append(run)

    # RTL: every case passes
    failures = []
    print()
    print("RTL")
    rtl_cases = 0
    rtl_cycles = 0
    for run in by_target["rtl"]:
        print_run(run, True)
        for problem in run.problems:
            failures.append("RTL %s: %s" % (run.bench, problem))
        for key in run.failed_cases():
            failures.append("RTL case %s %s failed" % key)
        rtl_cases += len(run.cases)
        rtl_cycles += getattr(run, "cycles", 0)

    # Mutations: complete runs, and a failed case of every wrapper edited
    print()
    print("mutations, each to fail a case of every wrapper it edits")
    caught = 0
    for mutation in mutations:
        edited = sorted({os.path.splitext(os.path.basename(target))[0]
                         for target, _, _ in mutation.edits})
        print()
        print("%s: %s" % (mutation.name, ", ".join(edited)))
        failed_units = set()
        complete = True
        first = None
        total = 0
        failed = 0
        for run in by_target[mutation.name]:
            print_run(run, False)
            if run.problems:
                complete = False
                for problem in run.problems:
                    failures.append("%s %s: %s" % (mutation.name, run.bench, problem))
            total += len(run.cases)
            failed += len(run.failed_cases())
            failed_units.update(MODULE[unit] for _, unit in run.failed_cases())
            if first is None and run.failed_cases():
                first = run.first_failure
        wanted = [name for name in edited if name in WRAPPERS] or [None]
        missed = [name for name in wanted
                  if (name is None and not failed) or (name is not None and name not in failed_units)]
        if complete and not missed:
            caught += 1
            print("  failed %d of %d cases as required, first failing line: %s"
                  % (failed, total, first))
        else:
            named = [name for name in missed if name]
            failures.append("mutation %s not caught%s"
                            % (mutation.name, " in " + ", ".join(named) if named else ""))
            print("  NOT CAUGHT: %d of %d cases failed" % (failed, total))

    seconds = time.time() - started
    print()
    if failures:
        for failure in failures:
            print("failed: " + failure)
        print("%s: %s, %.0f s" % (FAIL, "; ".join(failures[:4])
                                  + ("; %d more" % (len(failures) - 4) if len(failures) > 4 else ""),
                                  seconds))
        return 1
    print("%s: %d cases on RTL over %d cycles, %d of %d mutations failed as required, %.0f s"
          % (PASS, rtl_cases, rtl_cycles, caught, len(mutations), seconds))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("error: " + str(error))
        print("%s: %s" % (FAIL, error))
        sys.exit(1)
