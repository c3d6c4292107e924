#!/usr/bin/env python3
# ============================================================================
# power.py -- idle against sustained standard-cell power at TT
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tb" / "models"
SCOPE = "power_harness/bench/dut/core"
LIMIT = 0.15
UNANNOTATED_LIMIT = 0.01
SIM_TIMEOUT = 900
CORE_PERIOD_NS = 0.941


class Unmeasurable(Exception):
    pass


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        raise Unmeasurable(f"{command[0]} failed, see {log}")
    return Path(log).read_text(errors="replace")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# ============================================================================
# Gate-level model
# ============================================================================

def liberty_files(out):
    script = out / "liberty_list.tcl"
    script.write_text(f"source {ROOT / 'flow/fal/setup.tcl'}\n"
                      "foreach vt $vt_flavours { foreach file [liberty_files TT $vt] { puts $file } }\n")
    env = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    text = run(["tclsh", str(script)], out / "liberty_list.log", env=env)
    files = text.split()
    for file in files:
        if not Path(file).is_file():
            raise Unmeasurable(f"Liberty file {file} missing")
    return files


# Functional cell models straight from Liberty. The clock gate has no
# function there, so its model comes from the testbench models.
def cell_models(out, libraries):
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {file}" for file in libraries]
    lines.append(f"write_verilog -noattr {out / 'cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(out / "cells.log"), "-s", str(script)], out / "cells.stdout")

    # Trace only the cell pins, which is all the power analysis reads
    lines = []
    ports = set()
    for line in (out / "cells.v").read_text().splitlines():
        header = re.match(r"^module \S+\((.*)\);$", line)
        if header:
            ports = {name.strip() for name in header.group(1).split(",")}
        local = re.match(r"^\s*(wire|reg)\s+(?:\[[^\]]*\]\s*)?(\S+);$", line)
        if local and local.group(2) not in ports:
            line = f"  /*verilator tracing_off*/ {line.strip()} /*verilator tracing_on*/"
        lines.append(line)
    (out / "cells.v").write_text("\n".join(lines) + "\n")
    return out / "cells.v"


def port_bits(declaration):
    match = re.match(r"\\?([A-Za-z_]\w*)\[(\d+)\]$", declaration)
    if match:
        return match.group(1), int(match.group(2))
    return declaration.lstrip("\\"), None


# The netlist top is renamed fal_netlist and wrapped in a module fal with the
# vector ports of the testbench, because the flow writes every port bit as
# its own escaped scalar.
def wrap_netlist(netlist, out):
    text = netlist.read_text()
    header = re.search(r"^module\s+fal\s*\(", text, re.M)
    if not header:
        raise Unmeasurable(f"{netlist} has no module fal")
    (out / "netlist.v").write_text(text[:header.start()] + "module fal_netlist (" + text[header.end():])

    module = text[header.start():text.index("endmodule", header.start())]
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", module, re.M):
        base, bit = port_bits(name)
        entry = ports.setdefault(base, {"direction": direction, "bits": set(), "range": width.strip()})
        if bit is not None:
            entry["bits"].add(bit)
    if not ports:
        raise Unmeasurable(f"{netlist} declares no ports")

    declarations = []
    connections = []
    for base, entry in ports.items():
        if entry["bits"]:
            declarations.append(f"  {entry['direction']:6} wire [{max(entry['bits'])}:0] {base}")
            connections += [f"    .\\{base}[{bit}] ({base}[{bit}])" for bit in sorted(entry["bits"])]
        else:
            declarations.append(f"  {entry['direction']:6} wire {entry['range'] + ' ' if entry['range'] else ''}{base}")
            connections.append(f"    .{base} ({base})")
    # Tap, fill and decap cells have no function and no signal pins
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    defined |= set(re.findall(r"^module\s+(\w+)", (out / "cells.v").read_text(), re.M))
    defined |= {path.stem for path in MODELS.iterdir()}
    physical = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\);", text, re.M)) - defined
    (out / "physical.v").write_text("// physical.v -- generated by checks/power.py, empty physical cells\n" +
                                    "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))

    wrapper = ["// fal_ports.sv -- generated by checks/power.py from the netlist ports",
               "module fal (", ",\n".join(declarations), ");", "",
               "  fal_netlist core (", ",\n".join(connections), "  );", "", "endmodule", ""]
    (out / "fal_ports.sv").write_text("\n".join(wrapper))
    return [out / "physical.v", out / "netlist.v", out / "fal_ports.sv"]


def build_model(out, sources):
    binary = out / "obj" / "power_sim"
    config = out / "tracing.vlt"
    config.write_text("`verilator_config\n"
                      'tracing_off -scope "power_harness" -levels 1\n'
                      'tracing_off -scope "power_harness.bench" -levels 1\n'
                      'tracing_off -scope "power_harness.bench.dut" -levels 1\n')
    sources = [config] + sources
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-underscore",
               "--top-module", "power_harness", "-Mdir", str(out / "obj"), "-o", "power_sim"]
    command += [str(source) for source in sources]
    stamp = out / "obj" / "power.stamp"
    signature = digest(sources, " ".join(command))
    if binary.exists() and stamp.exists() and stamp.read_text() == signature:
        print("model: up to date")
        return binary
    print("model: building with Verilator")
    run(command, out / "verilator.log")
    stamp.write_text(signature)
    return binary


# ============================================================================
# Simulation
# ============================================================================

def simulate(binary, test, log, extra=()):
    command = [str(binary), f"+test={test}"] + list(extra)
    return run(command, log, timeout=SIM_TIMEOUT)


def trace(binary, test, activity, start, stop):
    log = simulate(binary, test, activity.with_suffix(".log"),
                   [f"+power_start_ns={start:.3f}", f"+power_stop_ns={stop:.3f}", f"+power_saif={activity}"])
    if "POWER window_close_ns" not in log or "MISS" in log:
        raise Unmeasurable(f"trace of run {test} did not reach {stop} ns cleanly")


def figures(text):
    found = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    span = re.search(r"^POWER output_span_ns (\S+) (\S+)$", text, re.M)
    if span:
        found["output_first_ns"] = float(span.group(1))
        found["output_last_ns"] = float(span.group(2))
    return found


def bench_passed(text):
    return re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text


# The idle run has its quiet stretch marked by the testbench. Any other run
# is measured from its first to its last aligned output, which leaves out
# configuration, pipeline fill and the drain after the last fragment.
def window(test, found):
    if test == "idle":
        keys = ("idle_start_ns", "idle_end_ns")
    else:
        keys = ("output_first_ns", "output_last_ns")
    if not all(key in found for key in keys):
        raise Unmeasurable(f"run {test} printed no window ({' '.join(keys)})")
    start, stop = (found[key] for key in keys)
    if start < 0 or stop - start < 500.0:
        raise Unmeasurable(f"run {test} has no usable window ({start} to {stop} ns)")
    return start, stop


# ============================================================================
# Activity
# ============================================================================

LINE_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


# Tree of instances under the scope, each with its nets as name: (T1, TC)
def read_saif(path):
    duration = None
    timescale = None
    stack = []
    kinds = []
    root = {"nets": {}, "children": {}}
    nodes = [root]
    prefix = SCOPE.split("/")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE"):
                timescale = stripped[len("(TIMESCALE"):].strip(" )")
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped[len("(INSTANCE "):])
                kinds.append("instance")
                if len(stack) > len(prefix) and stack[:len(prefix)] == prefix:
                    parent = nodes[-1]
                    node = parent["children"].setdefault(stack[-1], {"nets": {}, "children": {}})
                    nodes.append(node)
            elif stripped == "(NET":
                kinds.append("net")
            elif stripped == ")":
                if kinds and kinds.pop() == "instance":
                    if len(stack) > len(prefix) and stack[:len(prefix)] == prefix:
                        nodes.pop()
                    stack.pop()
            else:
                match = LINE_NET.match(line)
                if match and stack[:len(prefix)] == prefix:
                    nodes[-1]["nets"][match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if duration is None or timescale != "1ps":
        raise Unmeasurable(f"{path} has no duration or a timescale other than 1ps")
    if count_pins(root) == 0:
        raise Unmeasurable(f"{path} holds nothing under {SCOPE}")
    return duration, root


# The trace counts a toggle for every bit that is 1 when it opens. A second
# trace opened and closed at the same instant holds exactly those toggles,
# so the window is the difference of the two.
def subtract(window_tree, opening_tree):
    result = {"nets": {}, "children": {}}
    for name, (high, toggles) in window_tree["nets"].items():
        base_high, base_toggles = opening_tree["nets"].get(name, (0, 0))
        if toggles < base_toggles or high < base_high:
            raise Unmeasurable(f"activity of {name} shrinks across the window")
        result["nets"][name] = (high - base_high, toggles - base_toggles)
    for name, child in window_tree["children"].items():
        result["children"][name] = subtract(child, opening_tree["children"].get(name, {"nets": {}, "children": {}}))
    return result


def write_saif(path, tree, duration):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             '(PROGRAM_NAME "checks/power.py")', "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})"]

    def emit(name, node, depth):
        indent = " " * depth
        lines.append(f"{indent}(INSTANCE {name}")
        if node["nets"]:
            lines.append(f"{indent} (NET")
            for net, (high, toggles) in node["nets"].items():
                lines.append(f"{indent}  ({net} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
            lines.append(f"{indent} )")
        for child, grandchild in node["children"].items():
            emit(child, grandchild, depth + 1)
        lines.append(f"{indent})")

    scope = SCOPE.split("/")
    for depth, name in enumerate(scope[:-1]):
        lines.append(" " * depth + f"(INSTANCE {name}")
    emit(scope[-1], tree, len(scope) - 1)
    for depth in reversed(range(len(scope) - 1)):
        lines.append(" " * depth + ")")
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def count_pins(tree):
    return len(tree["nets"]) + sum(count_pins(child) for child in tree["children"].values())


# ============================================================================
# One run of the testbench
# ============================================================================

def measure_run(binary, test, label, out):
    full_log = out / f"{label}_bench.log"
    text = simulate(binary, test, full_log)
    if not bench_passed(text):
        raise Unmeasurable(f"run {test} did not end with BENCH PASS, see {full_log}")
    found = figures(text)
    start, stop = window(test, found)

    opening = out / f"{label}_opening.saif"
    closing = out / f"{label}_window.saif"
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        traces = [pool.submit(trace, binary, test, opening, start, start),
                  pool.submit(trace, binary, test, closing, start, stop)]
        for job in traces:
            job.result()

    opening_duration, opening_tree = read_saif(opening)
    window_duration, window_tree = read_saif(closing)
    duration = window_duration - opening_duration
    if abs(duration - round((stop - start) * 1000)) > 1:
        raise Unmeasurable(f"window of {test} lasted {duration} ps, expected {(stop - start) * 1000:.0f} ps")
    activity = out / f"{label}.saif"
    write_saif(activity, subtract(window_tree, opening_tree), duration)
    return {"test": test, "start_ns": start, "stop_ns": stop, "cycles": (stop - start) / CORE_PERIOD_NS,
            "saif": activity, "signals": count_pins(window_tree),
            "cell_pins": count_pins(window_tree) - len(window_tree["nets"])}


# ============================================================================
# Power
# ============================================================================

def analyse(args, out, runs):
    env = dict(os.environ,
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
               POWER_OUT=str(out),
               POWER_NETLIST=str(args.netlist),
               POWER_ODB=str(args.odb) if args.odb else "",
               POWER_SPEF=str(args.spef) if args.spef else "",
               POWER_SCOPE=SCOPE,
               POWER_ACTIVITY=" ".join(f"{label} {result['saif']}" for label, result in runs.items()))
    text = run(["openroad", "-no_init", "-threads", "4", "-exit", str(ROOT / "checks" / "power.tcl")],
               out / "openroad.log", env=env)
    parasitics = re.search(r"^POWER parasitics (.*)$", text, re.M)
    results = {}
    for label in runs:
        if f"POWER reported {label}" not in text:
            raise Unmeasurable(f"no power report for {label}, see {out / 'openroad.log'}")
        groups = json.loads((out / f"{label}_power.json").read_text())
        annotation = (out / f"{label}_annotation.txt").read_text()
        counts = {kind: int(number) for kind, number in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
        total = groups["Total"]
        macro = groups["Macro"]
        cells = {kind: total[kind] - macro[kind] for kind in ("internal", "switching", "leakage", "total")}
        results[label] = {"groups": groups, "cells": cells, "annotation": counts}
    return results, parasitics.group(1) if parasitics else "unknown"


# Pins of the design without activity, and cell pins of the trace that name
# nothing in the design. The trace also holds the clock gate model's latch.
def unannotated_share(counts):
    pins = sum(counts.values())
    return counts.get("unannotated", 0) / pins if pins else 1.0


def unmatched_share(counts, cell_pins):
    return max(0.0, 1.0 - counts.get("saif", 0) / cell_pins) if cell_pins else 1.0


def report(args, out, runs, results, parasitics):
    idle = results["idle"]["cells"]
    busy = results["workload"]["cells"]
    ratio = idle["total"] / busy["total"] if busy["total"] > 0 else float("inf")

    lines = [f"netlist      {args.netlist}",
             f"database     {args.odb or '-'}",
             f"parasitics   {parasitics}",
             f"limit        idle at most {args.limit:.1%} of sustained", ""]
    lines.append(f"{'run':10} {'test':9} {'window ns':>21} {'cycles':>8} {'unannotated':>12} {'unmatched':>10}")
    for label, result in runs.items():
        counts = results[label]["annotation"]
        lines.append(f"{label:10} {result['test']:9} {result['start_ns']:10.1f} {result['stop_ns']:10.1f} "
                     f"{result['cycles']:8.0f} {unannotated_share(counts):12.2%} "
                     f"{unmatched_share(counts, result['cell_pins']):10.2%}")
    lines.append("")
    lines.append(f"{'standard cells (mW)':22} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for label in runs:
        cells = results[label]["cells"]
        lines.append(f"{label:22} " + " ".join(f"{cells[kind] * 1e3:10.4f}"
                                                for kind in ("internal", "switching", "leakage", "total")))
    lines.append("")
    lines.append(f"{'by group, total (mW)':22} " + " ".join(f"{group:>13}" for group in
                                                          ("Sequential", "Combinational", "Clock", "Macro")))
    for label in runs:
        groups = results[label]["groups"]
        lines.append(f"{label:22} " + " ".join(f"{groups[group]['total'] * 1e3:13.4f}" for group in
                                               ("Sequential", "Combinational", "Clock", "Macro")))
    lines.append("")
    lines.append(f"ratio        idle / sustained = {ratio:.2%}")
    (out / "power_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return ratio


def main():
    parser = argparse.ArgumentParser(description="Idle against sustained standard-cell power at TT")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--idle-run", default="idle", help="testbench run taken as idle")
    parser.add_argument("--workload-run", default="workload", help="testbench run taken as sustained")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.odb, args.spef):
            if path is not None and not path.is_file():
                raise Unmeasurable(f"{path} missing")
        args.netlist = args.netlist.resolve()
        args.odb = args.odb.resolve() if args.odb else None
        args.spef = args.spef.resolve() if args.spef else None
        out = args.out.resolve()
        (out / "model").mkdir(parents=True, exist_ok=True)

        model = out / "model"
        cells = cell_models(model, liberty_files(model))
        sources = [cells, MODELS / "ICGx1_ASAP7_75t_L.v", MODELS / "fakeram_256x64.sv",
                   MODELS / "fakeram7_128x64.sv"]
        sources += wrap_netlist(args.netlist, model)
        sources += [ROOT / "tb" / "fal_tb.sv", ROOT / "checks" / "power_harness.sv"]
        binary = build_model(model, sources)

        plan = {"idle": args.idle_run, "workload": args.workload_run}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {label: pool.submit(measure_run, binary, test, label, out) for label, test in plan.items()}
            runs = {label: future.result() for label, future in futures.items()}
        for label, result in runs.items():
            print(f"activity: {label} from run {result['test']}, {result['start_ns']:.1f} to "
                  f"{result['stop_ns']:.1f} ns, {result['signals']} traced signals")

        results, parasitics = analyse(args, out, runs)
        ratio = report(args, out, runs, results, parasitics)
        for label, result in runs.items():
            counts = results[label]["annotation"]
            if unannotated_share(counts) > UNANNOTATED_LIMIT:
                raise Unmeasurable(f"{unannotated_share(counts):.1%} of pins have no activity in {label}, see "
                                   f"{out / (label + '_unannotated.txt')}")
            if unmatched_share(counts, result["cell_pins"]) > UNANNOTATED_LIMIT:
                raise Unmeasurable(f"{unmatched_share(counts, result['cell_pins']):.1%} of traced cell pins "
                                   f"of {label} are not in the design")
    except (Unmeasurable, subprocess.TimeoutExpired, OSError, json.JSONDecodeError, KeyError) as problem:
        print(f"cannot measure: {problem}")
        print("POWER FAIL")
        return 1

    if ratio <= args.limit:
        print("POWER PASS")
        return 0
    print(f"idle power is {ratio:.1%} of sustained, above {args.limit:.0%}")
    print("POWER FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
