#!/usr/bin/env python3
# ============================================================================
# measure.py -- clock tree, gating, threshold and utilization limits
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("ss", "ff", "tt")
PORT_CORNERS = ("ss", "ff")
CORE_CLOCK = "core_clk"
CLOCKS = ("core_clk", "fabric_clk")
HALO = 2.0

LIMITS = {
    "skew_ps": 80.0,
    "port_ps": 30.0,
    "gated_pct": 92.0,
    "slvt_pct": 35.0,
    "utilization_pct": 46.0,
    "utilization_band_pct": 1.0,
}

FAULTS = ("slvt", "ungated", "no_flops")


class Unmeasured(Exception):
    pass


# ============================================================================
# Tool runs
# ============================================================================

def openroad(script, environment, log):
    command = ["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(CHECKS, script)]
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.update(environment)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_data(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["complete"]:
        return None
    return lines


def run_all(args, out):
    runs = {}
    for corner in CORNERS:
        data = os.path.join(out, f"clock_{corner}.txt")
        environment = {
            "MEASURE_CORNER": corner,
            "MEASURE_ODB": args.odb,
            "MEASURE_SPEF": args.spef or "",
            "MEASURE_DATA": data,
        }
        runs[f"clock_{corner}"] = ("clock_tree.tcl", environment)
    for name, database in (("final", args.odb), ("placed", args.placed)):
        data = os.path.join(out, f"shares_{name}.txt")
        runs[f"shares_{name}"] = ("shares.tcl", {"MEASURE_ODB": database, "MEASURE_DATA": data})

    results = {}
    for name, (script, environment) in runs.items():
        data = environment["MEASURE_DATA"]
        if not args.reuse:
            if os.path.exists(data):
                os.remove(data)
            print(f"running {name}", flush=True)
            code = openroad(script, environment, os.path.join(out, f"{name}.log"))
            if code:
                print(f"  {name} exited with {code}, see {name}.log", flush=True)
        results[name] = read_data(data)
    return results


# ============================================================================
# Clock tree
# ============================================================================

def clock_figures(lines, corner):
    if lines is None:
        raise Unmeasured(f"corner {corner} did not report")
    flops = []
    srams = []
    registers = {clock: {} for clock in CLOCKS}
    sram_times = {clock: {} for clock in CLOCKS}
    ports = {}
    unannotated = None
    bare_clock = []
    for words in lines:
        kind = words[0]
        if kind == "flop":
            flops.append(words[1])
        elif kind == "sram_pin":
            srams.append(words[1])
        elif kind == "register" and words[1] in registers:
            registers[words[1]][words[2]] = float(words[3])
        elif kind == "sram" and words[1] in sram_times:
            sram_times[words[1]][words[2]] = float(words[3])
        elif kind == "port_register":
            ports.setdefault(words[1], []).append(words[2])
        elif kind == "unannotated":
            unannotated = int(words[1])
        elif kind == "unannotated_clock":
            bare_clock.append(words[1])

    if not flops:
        raise Unmeasured(f"corner {corner}: no flops found")
    if bare_clock:
        raise Unmeasured(f"corner {corner}: {len(bare_clock)} clock drivers without parasitics "
                         f"in the SPEF, first {bare_clock[0]}")
    clocked = set().union(*registers.values())
    unclocked = [pin for pin in flops if pin not in clocked]
    if unclocked:
        raise Unmeasured(f"corner {corner}: {len(unclocked)} flops without a clock arrival, "
                         f"first {unclocked[0]}")
    sram_clocked = set().union(*sram_times.values())
    stray = [pin for pin in srams if pin not in sram_clocked]
    if stray:
        raise Unmeasured(f"corner {corner}: SRAM clock pin {stray[0]} has no clock arrival")

    core = registers[CORE_CLOCK]
    core_srams = sram_times[CORE_CLOCK]
    if not core:
        raise Unmeasured(f"corner {corner}: no flop on {CORE_CLOCK}")
    sinks = dict(core)
    sinks.update(core_srams)
    earliest = min(sinks, key=sinks.get)
    latest = max(sinks, key=sinks.get)
    mean = sum(core.values()) / len(core)

    port_pins = [pin for pin in ports if pin in core]
    if not port_pins:
        raise Unmeasured(f"corner {corner}: no port register on {CORE_CLOCK}")
    worst = max(port_pins, key=lambda pin: abs(core[pin] - mean))
    return {
        "flops": len(core),
        "srams": len(core_srams),
        "ports": len(port_pins),
        "mean": mean,
        "min": sinks[earliest],
        "max": sinks[latest],
        "earliest": earliest,
        "latest": latest,
        "skew": sinks[latest] - sinks[earliest],
        "sram_offset": max((abs(time - mean) for time in core_srams.values()), default=0.0),
        "port_offset": core[worst] - mean,
        "port_worst": worst,
        "port_names": ports.get(worst, []),
        "unannotated": unannotated,
    }


# ============================================================================
# Gating, thresholds and area
# ============================================================================

def standard_cell(kind):
    return kind.startswith("CORE") and kind not in ("CORE_WELLTAP", "CORE_SPACER")


def share_figures(lines, label):
    if lines is None:
        raise Unmeasured(f"{label} database did not report")
    flops = []
    masters = []
    macros = []
    core = None
    tied = 0
    for words in lines:
        if words[0] == "flop":
            flops.append((words[1], words[3], int(words[4])))
        elif words[0] == "master":
            masters.append((words[1], words[2], int(words[3]), float(words[4]), float(words[5])))
        elif words[0] == "macro":
            macros.append(tuple(float(value) for value in words[2:6]))
        elif words[0] == "core":
            core = tuple(float(value) for value in words[1:5])
        elif words[0] == "scan_inputs_tied":
            tied = int(words[1])

    flavours = {"L": 0, "SL": 0, "R": 0, "other": 0}
    cell_area = 0.0
    for name, kind, count, width, height in masters:
        if not standard_cell(kind):
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", name)
        flavours[match.group(1) if match else "other"] += count
        cell_area += count * width * height

    return {
        "flops": flops,
        "flavours": flavours,
        "cells": sum(flavours.values()),
        "cell_area": cell_area,
        "core": core,
        "macros": macros,
        "tied": tied,
    }


def gating(figures):
    flops = figures["flops"]
    if not flops:
        raise Unmeasured("final database: no flops found")
    strays = [name for name, origin, gates in flops if origin not in CLOCKS]
    if strays:
        raise Unmeasured(f"final database: {len(strays)} flop clocks reach no clock port, "
                         f"first {strays[0]}")
    by_clock = {}
    ungated_units = {}
    for name, origin, gates in flops:
        total, gated = by_clock.get(origin, (0, 0))
        by_clock[origin] = (total + 1, gated + (gates > 0))
        if not gates:
            unit = name.split(".")[0]
            ungated_units[unit] = ungated_units.get(unit, 0) + 1
    gated = sum(entry[1] for entry in by_clock.values())
    return gated, len(flops), by_clock, ungated_units


# Area of the union of boxes, clipped to a window
def union_area(boxes, window):
    x0, y0, x1, y1 = window
    clipped = []
    for a, b, c, d in boxes:
        box = (max(a, x0), max(b, y0), min(c, x1), min(d, y1))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def utilization(figures):
    if figures["core"] is None:
        raise Unmeasured("placed database: no core area")
    if figures["tied"]:
        raise Unmeasured(f"placed database: {figures['tied']} scan inputs on a tie cell, not stitched")
    x0, y0, x1, y1 = figures["core"]
    core_area = (x1 - x0) * (y1 - y0)
    haloed = [(a - HALO, b - HALO, c + HALO, d + HALO) for a, b, c, d in figures["macros"]]
    blocked = union_area(haloed, figures["core"])
    free = core_area - blocked
    return 100.0 * figures["cell_area"] / free, core_area, blocked, free


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []
        self.errors = []

    def say(self, text=""):
        self.lines.append(text)

    def judge(self, name, measured, limit, passed):
        self.verdicts.append((name, measured, limit, passed))

    def text(self):
        lines = list(self.lines)
        lines.append("")
        lines.append(f"{'limit':<30} {'measured':>12}   {'required':<16} result")
        for name, measured, limit, passed in self.verdicts:
            lines.append(f"{name:<30} {measured:>12}   {limit:<16} {'pass' if passed else 'FAIL'}")
        for error in self.errors:
            lines.append(f"not measured: {error}")
        failed = self.errors or not all(entry[3] for entry in self.verdicts)
        lines.append("")
        lines.append("MEASURE FAIL" if failed else "MEASURE PASS")
        return "\n".join(lines) + "\n", not failed


def clock_section(report, results, limits):
    figures = {}
    for corner in CORNERS:
        try:
            figures[corner] = clock_figures(results[f"clock_{corner}"], corner)
        except Unmeasured as error:
            report.errors.append(str(error))
    if not figures:
        return
    first = next(iter(figures.values()))
    report.say(f"Clock tree of {CORE_CLOCK}: {first['flops']} flops, {first['srams']} SRAMs, "
               f"{first['ports']} port registers (arrivals in ps, midway between early and late)")
    report.say(f"  {'corner':<7}{'mean':>8}{'min':>8}{'max':>8}{'skew':>8}{'SRAM':>8}{'port':>8}  worst port register")
    for corner, entry in figures.items():
        report.say(f"  {corner:<7}{entry['mean']:8.1f}{entry['min']:8.1f}{entry['max']:8.1f}"
                   f"{entry['skew']:8.1f}{entry['sram_offset']:8.1f}{entry['port_offset']:+8.1f}  "
                   f"{entry['port_worst']} ({', '.join(entry['port_names'][:2])})")
    report.say("  Skew runs over flops and SRAM clock pins, the mean over flops only.")
    for corner, entry in figures.items():
        if entry["unannotated"] is not None:
            report.say(f"  {corner}: {entry['unannotated']} loaded nets without parasitics in the SPEF")
    for corner, entry in figures.items():
        report.say(f"  {corner}: earliest {entry['earliest']}, latest {entry['latest']}")

    for corner in CORNERS:
        if corner not in figures:
            continue
        skew = figures[corner]["skew"]
        report.judge(f"skew {CORE_CLOCK} {corner}", f"{skew:.1f} ps", f"<= {limits['skew_ps']:g} ps",
                     skew <= limits["skew_ps"])
    for corner in PORT_CORNERS:
        if corner not in figures:
            continue
        offset = figures[corner]["port_offset"]
        report.judge(f"port registers to mean {corner}", f"{abs(offset):.1f} ps",
                     f"<= {limits['port_ps']:g} ps", abs(offset) <= limits["port_ps"])


def share_section(report, results, limits):
    try:
        final = share_figures(results["shares_final"], "final")
        gated, total, by_clock, ungated_units = gating(final)
    except Unmeasured as error:
        report.errors.append(str(error))
        final = None
    if final:
        share = 100.0 * gated / total
        report.say("")
        report.say(f"Flops behind a clock gate: {gated} of {total}")
        for clock, (count, behind) in sorted(by_clock.items()):
            report.say(f"  {clock:<12}{behind:>6} of {count:>6}")
        listed = sorted(ungated_units.items(), key=lambda item: -item[1])
        report.say("  ungated by unit: " + ", ".join(f"{unit} {count}" for unit, count in listed))
        report.judge("gated flops", f"{share:.1f} %", f">= {limits['gated_pct']:g} %",
                     share >= limits["gated_pct"])

        flavours = final["flavours"]
        cells = final["cells"]
        report.say("")
        report.say(f"Standard cells by threshold (taps, fillers and SRAMs apart): {cells}")
        for flavour in ("L", "SL", "R", "other"):
            report.say(f"  {flavour:<6}{flavours[flavour]:>7}")
        slvt = 100.0 * flavours["SL"] / cells if cells else 0.0
        if cells:
            report.judge("SLVT share", f"{slvt:.2f} %", f"<= {limits['slvt_pct']:g} %",
                         slvt <= limits["slvt_pct"])
        else:
            report.errors.append("final database: no standard cells")

    try:
        placed = share_figures(results["shares_placed"], "placed")
        value, core_area, blocked, free = utilization(placed)
    except Unmeasured as error:
        report.errors.append(str(error))
        return
    report.say("")
    report.say("Starting utilization of the placed database")
    report.say(f"  {'standard-cell area':<30}{placed['cell_area']:>10.1f} um2")
    report.say(f"  {'core area':<30}{core_area:>10.1f} um2")
    report.say(f"  {'SRAMs with 2 um halos':<30}{blocked:>10.1f} um2")
    report.say(f"  {'area left for cells':<30}{free:>10.1f} um2")
    target = limits["utilization_pct"]
    band = limits["utilization_band_pct"]
    report.judge("starting utilization", f"{value:.2f} %", f"{target:g} +- {band:g} %",
                 abs(value - target) <= band)


# ============================================================================
# Main
# ============================================================================

def parse_limits(entries):
    limits = dict(LIMITS)
    for entry in entries:
        name, _, value = entry.partition("=")
        if name not in limits or not value:
            sys.exit(f"measure.py: unknown limit '{entry}', known: {', '.join(limits)}")
        limits[name] = float(value)
    return limits


def faulty_copy(args, out):
    faulty = os.path.abspath(os.path.join(out, f"fault_{args.fault}.odb"))
    if args.reuse:
        return faulty
    environment = {"MEASURE_ODB": args.odb, "MEASURE_FAULT": args.fault, "MEASURE_FAULTY": faulty}
    if openroad("measure_faults.tcl", environment, os.path.join(out, "fault.log")):
        return None
    return faulty


def main():
    parser = argparse.ArgumentParser(description="Measure the clock tree and cell limits of fal.")
    parser.add_argument("--odb", required=True, help="database with the clock tree (routed)")
    parser.add_argument("--spef", help="parasitics of that database; estimated when left out")
    parser.add_argument("--placed", required=True, help="stitched placement before the tree")
    parser.add_argument("--out", required=True, help="folder for data, logs and report")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a limit: " + ", ".join(LIMITS))
    parser.add_argument("--fault", choices=FAULTS, help="measure a faulty copy of --odb")
    parser.add_argument("--reuse", action="store_true", help="judge the data of an earlier run")
    args = parser.parse_args()
    limits = parse_limits(args.limit)

    os.makedirs(args.out, exist_ok=True)
    report = Report()
    inputs = [args.odb, args.placed] + ([args.spef] if args.spef else [])
    for path in inputs:
        if not os.path.isfile(path):
            report.errors.append(f"missing input {path}")

    # An earlier run's data is judged again only for the same inputs
    stamp = os.path.join(args.out, "inputs.txt")
    if not report.errors:
        identity = "".join(f"{os.path.abspath(path)} {os.path.getsize(path)} {os.path.getmtime(path)}\n"
                           for path in inputs) + f"fault {args.fault}\n"
        if args.reuse and (not os.path.exists(stamp) or open(stamp).read() != identity):
            report.errors.append("--reuse: the data in the folder came from other inputs")

    if not report.errors:
        args.odb = os.path.abspath(args.odb)
        args.placed = os.path.abspath(args.placed)
        args.spef = os.path.abspath(args.spef) if args.spef else None
        if args.fault:
            args.odb = faulty_copy(args, args.out)
            if args.odb is None:
                report.errors.append(f"fault {args.fault} could not be written, see fault.log")
    if not report.errors:
        if not args.reuse:
            with open(stamp, "w") as handle:
                handle.write(identity)
        results = run_all(args, args.out)
        report.say(f"Database {args.odb}")
        report.say(f"Parasitics {args.spef or 'estimated from placement'}")
        report.say(f"Placement {args.placed}")
        report.say("")
        clock_section(report, results, limits)
        share_section(report, results, limits)

    text, passed = report.text()
    with open(os.path.join(args.out, "measure.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
