#!/usr/bin/env python3
# ============================================================================
# eco_cones.py -- patch logic of the ECO from the patched netlist
# ============================================================================
"""Writes, as Tcl lists for eco.tcl, the logic that the ECO adds to the
frozen database: the new registers and the fan-in cone of each changed
register input and clock gate enable, taken from the netlist synthesized
from the patched RTL. A cone stops at register, macro and port outputs and
at every net whose function the database already computes, proved equal
(or inverted) on its whole truth table over the register outputs and
ports it depends on."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Cones of more inputs than this are copied without a search
MAX_SUPPORT = 22


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(files):
    """Pin directions and output functions of every cell"""
    cells = {}
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.match(r"(?:(?!\bpin\s*\().)*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            cells.setdefault(match.group(1), ({}, {}))
            cells[match.group(1)][0].update(pins)
            cells[match.group(1)][1].update(functions)
    return cells


def python_function(text):
    """Liberty's !, *, + and ^ as Python's bitwise operators on integers"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# ============================================================================
# Netlists
# ============================================================================

IDENT = r"(?:\\\S+\s|[\w$]+(?:\[\d+\])?)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """The database keeps the brackets of a register name escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, file, liberty):
        text = Path(file).read_text()
        self.cells = {}
        self.ports = set()
        self.aliases = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", text, re.M):
            name = plain(match.group(4))
            if match.group(2) is None:
                self.ports.add(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
        for match in re.finditer(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|1'h[01]|1'b[01])\s*;", text, re.M):
            self.aliases[plain(match.group(1))] = plain(match.group(2))
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "wire", "input", "output", "assign", "reg"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + IDENT + r"|1'h[01]|1'b[01])?\s*\)", body):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = self.resolve(plain(pin.group(2)))
            self.cells[name] = (master, pins)
        self.liberty = liberty
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in liberty and not pins:
                continue
            if master not in liberty:
                sys.exit(f"eco_cones: no Liberty cell {master} for {name} in {file}")
            for pin, net in pins.items():
                direction = liberty[master][0].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.supports = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def start(self, net):
        """The cone start that a net is, or None for a combinational net"""
        if net in ("1'h0", "1'b0"):
            return ("const", "0")
        if net in ("1'h1", "1'b1"):
            return ("const", "1")
        if net not in self.drivers:
            if net in self.ports:
                return ("port", net)
            return ("undriven", net)
        cell, pin = self.drivers[net]
        master = self.cells[cell][0]
        if master.startswith("TIEHI"):
            return ("const", "1")
        if master.startswith("TIELO"):
            return ("const", "0")
        if master.startswith(("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL")):
            return ("pin", cell, pin)
        return None

    def inputs(self, net):
        cell, pin = self.drivers[net]
        master, pins = self.cells[cell]
        return [pins[name] for name, direction in self.liberty[master][0].items()
                if direction != "output" and name in pins]

    def support(self, net):
        """Cone starts of a net, or None beyond MAX_SUPPORT"""
        if net in self.supports:
            return self.supports[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.supports:
                continue
            start = self.start(current)
            if start is not None:
                self.supports[current] = frozenset([start])
                continue
            inputs = self.inputs(current)
            if not expanded:
                stack.append((current, True))
                stack.extend((name, False) for name in inputs if name not in self.supports)
                continue
            result = set()
            for name in inputs:
                part = self.supports.get(name)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > MAX_SUPPORT:
                    result = None
                    break
            self.supports[current] = frozenset(result) if result is not None else None
        return self.supports[net]

    def table(self, net, patterns, mask, memo):
        """Truth table of a net as an integer, over the given start patterns"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            start = self.start(current)
            if start is not None:
                if start[0] == "const":
                    memo[current] = mask if start[1] == "1" else 0
                else:
                    memo[current] = patterns[start]
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            master, pins = self.cells[cell]
            missing = [pins[name] for name, direction in self.liberty[master][0].items()
                       if direction != "output" and name in pins and pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {name: memo[pins[name]] for name, direction in self.liberty[master][0].items()
                      if direction != "output" and name in pins}
            function = self.liberty[master][1].get(pin)
            if function is None:
                sys.exit(f"eco_cones: {master}/{pin} has no function")
            memo[current] = eval(python_function(function), {}, values) & mask
            stack.pop()
        return memo[net]


def patterns_for(starts):
    """One variable pattern for each start, over all 2^n assignments"""
    order = sorted(starts)
    size = 1 << len(order)
    mask = (1 << size) - 1
    patterns = {}
    for index, start in enumerate(order):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        value = 0
        for offset in range(0, size, period):
            value |= unit << offset
        patterns[start] = value & mask
    return patterns, mask


def tcl(items):
    out = []
    for item in items:
        if isinstance(item, (list, tuple)):
            out.append("{" + tcl(item) + "}")
        else:
            text = str(item)
            out.append("{" + text + "}" if re.search(r"[\s\[\]\\${}\";]", text) or not text else text)
    return " ".join(out)


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("database", help="netlist of the frozen database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="*", default=[], help="registers whose next state changed")
    parser.add_argument("--gate-of", nargs="*", default=[], help="registers whose clock gate enable changed")
    parser.add_argument("--new", nargs="*", default=[], help="registers that the change adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    patched = Netlist(args.patched, liberty)
    frozen = Netlist(args.database, liberty)

    new_registers = set(args.new)
    for name in args.register + args.gate_of + args.new:
        if name not in patched.cells:
            sys.exit(f"eco_cones: no register {name} in {args.patched}")
    for name in args.register + args.gate_of:
        if name not in frozen.cells:
            sys.exit(f"eco_cones: no register {name} in {args.database}")

    # Endpoints: the register inputs and clock gate enables fed by new cones
    endpoints = []
    for name in args.register + args.new:
        endpoints.append(("register", name, "D", patched.cells[name][1]["D"]))
    for name in args.gate_of:
        gate, pin = patched.drivers.get(patched.cells[name][1]["CLK"], (None, None))
        if gate is None or not patched.cells[gate][0].startswith("ICG"):
            sys.exit(f"eco_cones: {name} is not clocked by a clock gate")
        endpoints.append(("gate", name, "ENA", patched.cells[gate][1]["ENA"]))

    # Database nets by the starts of their cones; a register output that
    # only the patched netlist has is no start of the database
    starts_of_new = {("pin", name, "QN") for name in new_registers}
    by_support = {}
    for net in frozen.drivers:
        support = frozen.support(net)
        if support is not None and frozen.start(net) is None:
            by_support.setdefault(support, []).append(net)

    def match(net):
        """A database net equal to a patched net, or its inverse"""
        support = patched.support(net)
        if support is None or support & starts_of_new:
            return None
        candidates = by_support.get(support, [])
        if not candidates:
            return None
        patterns, mask = patterns_for(support)
        value = patched.table(net, patterns, mask, {})
        memo = {}
        for candidate in sorted(candidates):
            other = frozen.table(candidate, patterns, mask, memo)
            if other == value:
                return ("net", candidate, False)
        for candidate in sorted(candidates):
            if frozen.table(candidate, patterns, mask, memo) == value ^ mask:
                return ("net", candidate, True)
        return None

    # Backward walk: copy a cell unless its output is a start or matched
    references = {}
    copied = []
    pending = [net for *_, net in endpoints]
    while pending:
        net = pending.pop()
        if net in references:
            continue
        start = patched.start(net)
        if start is not None:
            if start[0] == "undriven":
                sys.exit(f"eco_cones: net {net} of the patched netlist has no driver")
            if start[0] == "pin":
                kind = "new" if start[1] in new_registers else "pin"
                if kind == "pin" and start[1] not in frozen.cells:
                    sys.exit(f"eco_cones: cone start {start[1]} is not in the database")
                references[net] = [kind, database_name(start[1]), start[2]]
            else:
                references[net] = list(start)
            continue
        found = match(net)
        if found is not None:
            references[net] = ["net" if not found[2] else "inverse", found[1]]
            continue
        references[net] = ["cell", net]
        copied.append(patched.drivers[net][0])
        pending.extend(patched.inputs(net))

    # A new register may feed only the copied cells
    endpoint_pins = {(name, pin) for _, name, pin, _ in endpoints}
    copied_set = set(copied)
    for name in new_registers:
        for load, pin in patched.loads.get(patched.cells[name][1]["QN"], []):
            if load not in copied_set and (load, pin) not in endpoint_pins and load != name:
                sys.exit(f"eco_cones: new register {name} feeds {load}/{pin}, outside the changed cones")

    # Registers on the clock net of each new register
    siblings = {}
    for name in new_registers:
        clock = patched.cells[name][1]["CLK"]
        siblings[name] = sorted(database_name(load) for load, pin in patched.loads.get(clock, [])
                                if pin == "CLK" and load not in new_registers and load in frozen.cells
                                and not re.fullmatch(r"_\d+_", load)
                                and patched.cells[load][0].startswith(("DFF", "SDF"))
                                and frozen.cells[load][0].startswith(("DFF", "SDF")))
        if not siblings[name]:
            sys.exit(f"eco_cones: new register {name} has no register of the database on its clock")

    # Copied cells and their output nets take the prefix eco1_
    net_names = {}
    for index, cell in enumerate(sorted(copied)):
        master, pins = patched.cells[cell]
        for pin, net in pins.items():
            if liberty[master][0][pin] == "output":
                net_names[net] = f"eco1_net_{index}"

    def reference(net):
        kind, *rest = references.get(net, [None])
        if kind == "cell":
            return ["net", net_names[net]]
        if kind == "net":
            return ["old", rest[0]]
        if kind == "inverse":
            return ["inverse", rest[0]]
        if kind is None:
            sys.exit(f"eco_cones: net {net} was not reached")
        return [kind, *rest]

    lines = [f"# Generated by flow/fal/eco_cones.py from {Path(args.patched).name} and "
             f"{Path(args.database).name}; do not edit", ""]
    rows = [[database_name(name), patched.cells[name][0], siblings[name]] for name in sorted(new_registers)]
    lines.append("set eco_new_registers {\n    " + "\n    ".join(tcl([row]) for row in rows) + "\n}")
    rows = []
    for index, cell in enumerate(sorted(copied)):
        master, pins = patched.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if liberty[master][0][pin] == "output":
                connections.append([pin, ["net", net_names[net]]])
            else:
                connections.append([pin, reference(net)])
        rows.append([f"eco1_cell_{index}", master, connections])
    lines.append("set eco_cells {\n    " + "\n    ".join(tcl([row]) for row in rows) + "\n}")
    rows = [[kind, database_name(name), pin, reference(net)] for kind, name, pin, net in endpoints]
    lines.append("set eco_endpoints {\n    " + "\n    ".join(tcl([row]) for row in rows) + "\n}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    matched = sum(1 for value in references.values() if value[0] in ("net", "inverse"))
    inverted = sum(1 for value in references.values() if value[0] == "inverse")
    print(f"eco_cones: {len(new_registers)} new registers, {len(copied)} cells copied, "
          f"{len(endpoints)} endpoints, {matched} nets matched in the database ({inverted} inverted)")


if __name__ == "__main__":
    main()
