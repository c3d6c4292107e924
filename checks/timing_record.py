#!/usr/bin/env python3
# ============================================================================
# timing_record.py -- timing excerpt of a sign-off run for its record
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
GROUPS = {"setup.rpt": ("core_clk", "fabric_clk", "path delay"),
          "hold.rpt":  ("core_clk", "fabric_clk")}
SETUP_STAGES = 8
HOLD_STAGES = 3
WORST_ENDPOINTS = 10


class RecordError(Exception):
    pass


def ps(value):
    return "%.1f" % (value * 1000.0)


def signed_ps(value):
    return "%+.1f" % (value * 1000.0)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise RecordError("cannot read %s (%s)" % (path, error.strerror))


# ============================================================================
# sta.tsv
# ============================================================================

def read_slacks(path):
    slacks = {"max": [], "min": []}
    derates = {}
    worst = {}
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise RecordError("%s does not end with its 'end' line (truncated?)" % path)

    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks or not NUMBER.match(fields[4]):
                raise RecordError("%s:%d: slack line does not parse: %s" % (path, number, line[:120]))
            slacks[fields[1]].append((float(fields[4]), fields[5], fields[6], fields[2]))
        elif fields[0] == "sdc" and len(fields) > 2 and fields[1] == "set_timing_derate":
            target = fields[-1].split(":", 1)[-1].split("/")[-1] if ":" in fields[-1] else "design"
            setting = fields[2:-1] if ":" in fields[-1] else fields[2:]
            setting = ["%g" % float(word) if NUMBER.match(word) else word for word in setting]
            derates.setdefault(target, []).append(" ".join(setting))
        elif fields[0] == "worst":
            if len(fields) != 3 or not NUMBER.match(fields[2]):
                raise RecordError("%s:%d: worst line does not parse: %s" % (path, number, line[:120]))
            worst[fields[1]] = float(fields[2])

    for kind in ("max", "min"):
        if not slacks[kind]:
            raise RecordError("%s has no %s slack lines" % (path, kind))
        if kind not in worst:
            raise RecordError("%s has no 'worst %s' line" % (path, kind))
        slacks[kind].sort()

        # The tool's own worst figure must match the smallest endpoint slack
        if abs(slacks[kind][0][0] - worst[kind]) > 1e-6:
            raise RecordError("%s: worst %s %.6f ns differs from the smallest slack line %.6f ns"
                              % (path, kind, worst[kind], slacks[kind][0][0]))
    slacks["derates"] = derates
    return slacks


# ============================================================================
# setup.rpt and hold.rpt
# ============================================================================

class Row:
    def __init__(self, delay, time, pin=None, cell=None, label=None):
        self.delay = delay
        self.time = time
        self.pin = pin
        self.cell = cell
        self.label = label


class Path:
    def __init__(self, start, start_text):
        self.start = start
        self.start_text = start_text
        self.end = None
        self.end_text = ""
        self.group = None
        self.kind = None
        self.rows = []
        self.slack = None


def parse_row(tokens):
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        if len(numbers) == 2 and len(tokens) > 1:
            return Row(numbers[0], numbers[1], label=" ".join(tokens[1:]))
        if len(numbers) not in (3, 5) or len(tokens) < 2:
            return None
        cell = " ".join(tokens[2:]).strip("()") or None
        return Row(numbers[-2], numbers[-1], pin=tokens[1], cell=cell)
    if not tokens or len(numbers) not in (1, 2):
        return None
    delay = numbers[0] if len(numbers) == 2 else None
    return Row(delay, numbers[-1], label=" ".join(tokens))


def read_report(path):
    paths = []
    current = None
    heading = None
    lines = read_lines(path)

    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = "%s:%d" % (path, number)
        if text.startswith("Startpoint:"):
            if current is not None and current.slack is None:
                raise RecordError("%s: path from %s ends without a slack line" % (where, current.start))
            words = text.split(None, 2)
            if len(words) < 2:
                raise RecordError("%s: startpoint does not parse" % where)
            current = Path(words[1], " ".join(words[2:]))
            paths.append(current)
            heading = "start"
            continue
        if current is None or current.slack is not None:
            if text and not text.startswith("[WARNING"):
                raise RecordError("%s: line outside a path: %s" % (where, text[:100]))
            continue

        if text.startswith("Endpoint:"):
            words = text.split(None, 2)
            if len(words) < 2:
                raise RecordError("%s: endpoint does not parse" % where)
            current.end = words[1]
            current.end_text = " ".join(words[2:])
            heading = "end"
        elif text.startswith("(") and heading in ("start", "end"):
            if heading == "start":
                current.start_text += " " + text
            else:
                current.end_text += " " + text
        elif text.startswith("Path Group:"):
            current.group = text.split(":", 1)[1].strip()
            heading = None
        elif text.startswith("Path Type:"):
            current.kind = text.split(":", 1)[1].strip()
        elif not text or text.startswith("Fanout") or set(text) == {"-"}:
            heading = None
        else:
            row = parse_row(text.split())
            if row is None:
                raise RecordError("%s: path line does not parse: %s" % (where, text[:100]))
            if row.label and row.label.startswith("slack"):
                current.slack = row.time
            current.rows.append(row)

    if not paths:
        raise RecordError("%s holds no paths" % path)
    if current.slack is None:
        raise RecordError("%s: last path (from %s) ends without a slack line (truncated?)"
                          % (path, current.start))
    for item in paths:
        if item.end is None or item.group is None or item.kind is None:
            raise RecordError("%s: path from %s lacks its endpoint, group or type"
                              % (path, item.start))
    found = {item.group for item in paths}
    missing = [group for group in GROUPS[os.path.basename(path)] if group not in found]
    if missing:
        raise RecordError("%s has no section for path group %s" % (path, ", ".join(missing)))
    return paths


def find_path(paths, slack, endpoint, startpoint, source):
    for item in paths:
        if (item.end == instance(endpoint) and item.start == instance(startpoint)
                and abs(item.slack - slack) < 0.00006):
            return item
    raise RecordError("%s has no path from %s to %s with slack %.4f ns, the worst of sta.tsv"
                      % (source, startpoint, endpoint, slack))


def clock_of(text):
    match = re.search(r"clocked by (\S+?)\)", text)
    return match.group(1) if match else None


# ============================================================================
# Path breakdown
# ============================================================================

def split_path(path, source):
    labels = [row.label for row in path.rows]
    for needed in ("data arrival time", "data required time"):
        if needed not in labels:
            raise RecordError("%s: path to %s has no '%s' line" % (source, path.end, needed))
    arrival_at = labels.index("data arrival time")
    required_at = labels.index("data required time")
    if required_at < arrival_at:
        raise RecordError("%s: path to %s lists required before arrival time" % (source, path.end))
    return path.rows[:arrival_at + 1], path.rows[arrival_at + 1:required_at + 1]


def clock_lines(rows):
    lines = []
    pins = []
    before = 0.0

    def flush():
        if pins:
            cells = sum(1 for row in pins[:-1] if row.cell not in (None, "in", "out"))
            lines.append(("clock network latency to %s (%d clock cells)" % (pins[-1].pin, cells),
                          pins[-1].time - before, pins[-1].time))
            del pins[:]

    for row in rows:
        if row.pin:
            pins.append(row)
            continue
        flush()
        lines.append((row.label, row.delay, row.time))
        before = row.time
    flush()
    return lines


def others(count):
    return "  %d other stage%s" % (count, "" if count == 1 else "s")


def breakdown(path, source, stages_shown):
    launch, capture = split_path(path, source)

    # Launch clock and startpoint
    start_index = None
    for index, row in enumerate(launch):
        if row.pin and (row.pin == path.start or row.pin.startswith(path.start + "/")):
            start_index = index
            break
    if start_index is None:
        raise RecordError("%s: path to %s never reaches its startpoint %s"
                          % (source, path.end, path.start))
    start_row = launch[start_index]
    if start_row.pin == path.start:
        lines = clock_lines(launch[:start_index])
        lines.append(("input port %s" % start_row.pin, start_row.delay, start_row.time))
    else:
        lines = clock_lines(launch[:start_index + 1])

    # Data path
    data = [row for row in launch[start_index + 1:] if row.pin]
    if not data:
        raise RecordError("%s: path to %s has no data path rows" % (source, path.end))
    if data[0].pin.startswith(path.start + "/"):
        lines.append(("clock-to-Q %s (%s)" % (data[0].pin, data[0].cell), data[0].delay, data[0].time))
        data = data[1:]
    largest = sorted(range(len(data)), key=lambda index: -data[index].delay)[:stages_shown]
    hidden_count = 0
    hidden_delay = 0.0
    for index, row in enumerate(data):
        if index in largest:
            if hidden_count:
                lines.append((others(hidden_count), hidden_delay, None))
                hidden_count, hidden_delay = 0, 0.0
            name = row.pin + (" (%s)" % row.cell if row.cell else "")
            if index == len(data) - 1:
                name = "wire to " + name
            lines.append(("  " + name, row.delay, row.time))
        else:
            hidden_count += 1
            hidden_delay += row.delay
    if hidden_count:
        lines.append((others(hidden_count), hidden_delay, None))
    lines.append(("data arrival time (%d cells)" % (len(data) - 1), None, launch[-1].time))

    # Capture clock and checks
    lines += clock_lines(capture[:-1])
    lines.append(("data required time", None, capture[-1].time))

    # Slack must follow from the two times
    if path.kind == "max":
        computed = capture[-1].time - launch[-1].time
    else:
        computed = launch[-1].time - capture[-1].time
    if abs(computed - path.slack) > 0.00015:
        raise RecordError("%s: path to %s gives slack %.4f ns, its times %.4f ns"
                          % (source, path.end, path.slack, computed))
    lines.append(("slack", None, path.slack))
    return lines


def print_breakdown(lines):
    width = max(len(label) for label, _, _ in lines)
    print("    %-*s %10s %10s" % (width, "", "delay ps", "time ps"))
    for label, delay, time in lines:
        print(("    %-*s %10s %10s" % (width, label, "" if delay is None else ps(delay),
                                        "" if time is None else ps(time))).rstrip())


def print_path(title, path, slack, source, stages_shown, derates):
    print(title)
    print("  start   %s (%s)" % (path.start, clock_of(path.start_text) or path.start_text))
    print("  end     %s (%s)" % (path.end, clock_of(path.end_text) or path.end_text))
    print("  group   %s" % path.group)
    print("  slack   %s ps (sta.tsv %.6f ns)" % (signed_ps(slack), slack))
    lines = breakdown(path, source, stages_shown)

    # The report gives derates no line of their own, so the SDC's are listed
    if not any("derate" in label for label, _, _ in lines):
        if not derates:
            print("  derate  none in the report or in sta.tsv")
        for target in sorted(derates):
            print("  derate  %s %s" % (target, " ".join(derates[target])))
    print_breakdown(lines)
    print()


# ============================================================================
# RTL units
# ============================================================================

def read_units(rtl):
    top = os.path.join(rtl, "fal.sv")
    text = re.sub(r"//[^\n]*", "", "\n".join(read_lines(top)))
    files = {}
    for name in sorted(os.listdir(rtl)):
        if name.endswith(".sv"):
            for module in re.findall(r"^\s*module\s+(\w+)", "\n".join(read_lines(os.path.join(rtl, name))),
                                     re.M):
                files[module] = name
    units = {}
    pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\("
    for module, name in re.findall(pattern, text):
        if module not in files:
            raise RecordError("%s: instance %s is of module %s, found in no file of %s"
                              % (top, name, module, rtl))
        units[name] = files[module]
    if not units:
        raise RecordError("%s: no unit instances found" % top)
    return units


def unit_of(endpoint, units, ports):
    if endpoint in ports:
        return "(port)", "fal.sv"
    first = endpoint.split(".", 1)[0] if "." in endpoint else None
    if first is None:
        return "(top)", "fal.sv"
    if first not in units:
        raise RecordError("endpoint %s: unit %s is not instantiated in rtl/fal.sv" % (endpoint, first))
    return first, units[first]


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Timing excerpt of a sign-off output folder.")
    parser.add_argument("folder", help="sign-off output folder holding timing/")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL units")
    return parser.parse_args()


def main():
    options = arguments()
    timing = os.path.join(options.folder, "timing")
    if not os.path.isdir(timing):
        raise RecordError("%s has no timing/ folder" % options.folder)

    def file(mode, corner, name):
        return os.path.join(timing, mode, corner, name)

    func_ss = read_slacks(file("func", "SS", "sta.tsv"))
    func_ff = read_slacks(file("func", "FF", "sta.tsv"))
    shift_ss = read_slacks(file("shift", "SS", "sta.tsv"))
    shift_ff = read_slacks(file("shift", "FF", "sta.tsv"))
    units = read_units(options.rtl)

    print("Timing of %s" % os.path.abspath(options.folder))
    print("Worst paths are taken from sta.tsv and broken down from setup.rpt and hold.rpt.")
    print("Times are in ps, and a stage's delay is that of its cell and the wire into it.")
    print("The delays include the derates, which have no line in the reports and are listed")
    print("from the set_timing_derate lines of sta.tsv.")
    print()

    # Worst setup, func at SS
    slack, endpoint, startpoint, _ = func_ss["max"][0]
    source = file("func", "SS", "setup.rpt")
    path = find_path(read_report(source), slack, endpoint, startpoint, source)
    print_path("Worst setup path, func, SS", path, slack, source, SETUP_STAGES, func_ss["derates"])

    # Worst hold, func at FF
    slack, endpoint, startpoint, _ = func_ff["min"][0]
    source = file("func", "FF", "hold.rpt")
    path = find_path(read_report(source), slack, endpoint, startpoint, source)
    print_path("Worst hold path, func, FF", path, slack, source, HOLD_STAGES, func_ff["derates"])

    # Shift mode
    print("Worst paths, shift")
    for check, corner, slacks, report in (("setup", "SS", shift_ss["max"], "setup.rpt"),
                                          ("hold", "FF", shift_ff["min"], "hold.rpt")):
        slack, endpoint, startpoint, _ = slacks[0]
        source = file("shift", corner, report)
        path = find_path(read_report(source), slack, endpoint, startpoint, source)
        print("  %-5s %s  %10s ps  %s -> %s (%s)" % (check, corner, signed_ps(slack), startpoint,
                                                   endpoint, path.group))
    print()

    # Worst setup endpoints, func at SS
    endpoints = func_ss["max"]
    ports = {name for _, name, _, kind in endpoints if kind.startswith("output")}
    print("Worst %d setup endpoints, func, SS" % WORST_ENDPOINTS)
    print("All %d setup endpoints of sta.tsv are ranked, %d of them output ports, in every path"
          % (len(endpoints), len(ports)))
    print("group (core_clk, fabric_clk and path delay, the set_max_delay crossings). None is excluded.")
    print("  %10s  %-40s %-12s %s" % ("slack ps", "endpoint", "unit", "RTL file"))
    for slack, endpoint, _, _ in endpoints[:WORST_ENDPOINTS]:
        unit, rtl_file = unit_of(endpoint, units, ports)
        print("  %10s  %-40s %-12s rtl/%s" % (signed_ps(slack), endpoint, unit, rtl_file))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RecordError as error:
        print("timing_record: error: %s" % error, file=sys.stderr)
        sys.exit(1)
