#!/usr/bin/env python3
# ============================================================================
# reset_x.py -- four-state reset simulation of the gate netlist
# ============================================================================

import argparse
import glob
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
import root_gates
from gatesim import CheckError, ROOT

PASS = "RESET X PASS"
FAIL = "RESET X FAIL"

OUTPUTS = {
    "core":   ["desc_ready", "aln_valid", "aln_first", "aln_last"],
    "fabric": ["ahb_hreadyout", "ahb_hresp", "ahb_irq"],
}
CLOCKS = {"core_clk": "core", "fabric_clk": "fabric"}
RESET_PORTS = {"core_rst_n": "core_clk", "fabric_rst_n": "fabric_clk"}

# Outputs fixed in every cycle of a reset and in the first cycle after it
IN_RESET = {
    "core":   {"desc_ready": "0", "aln_valid": "0"},
    "fabric": {"ahb_hreadyout": "1", "ahb_hresp": "0", "ahb_irq": "0"},
}
AFTER_RESET = {
    "core":   {"desc_ready": "1", "aln_valid": "0"},
    "fabric": {},
}
PHASES = ("reset_1", "idle_1", "reset_2", "idle_2", "read")
RESET_PHASES = ("reset_1", "reset_2")
CHECKED_PHASES = ("idle_1", "idle_2", "read")
DUMPS = {"reset_1": "idle_1", "idle_1": "idle_1", "reset_2": "idle_2", "idle_2": "idle_2",
         "read": "read"}


def arguments():
    parser = argparse.ArgumentParser(
        description="Check the control outputs in and after resets, from power-up and after "
                    "a shift.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gatesim", "reset_x"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-reset", metavar="FLOP",
                        help="simulate a copy of the netlist in which FLOP holds its state")
    parser.add_argument("--mutation", metavar="FILE",
                        help="synthesize rtl/ with this mutation applied and simulate that netlist")
    options = parser.parse_args()
    if bool(options.netlist) == bool(options.mutation):
        parser.error("give either a netlist or --mutation")
    if options.mutation and options.chains:
        parser.error("--mutation takes no chain list")
    return options


def unknown(value):
    return re.search(r"[xXzZ]", value) is not None


def ranges(cycles):
    parts = []
    for cycle in cycles:
        if parts and cycle == parts[-1][1] + 1:
            parts[-1][1] = cycle
        else:
            parts.append([cycle, cycle])
    return ", ".join(str(low) if low == high else "%d-%d" % (low, high) for low, high in parts)


def names(items, limit=6):
    items = sorted(items)
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += ", ... (%d in all)" % len(items)
    return text


# ----------------------------------------------------------------------------
# Netlist fault
# ----------------------------------------------------------------------------

def cut_reset(netlist, flop, folder):
    entry = netlist.instances.get(flop)
    if entry is None or "D" not in entry[1] or "QN" not in entry[1]:
        raise CheckError("--cut-reset: %s is not a flop of the netlist" % flop)
    output = entry[1]["QN"][0]
    with open(netlist.path) as handle:
        text = handle.read()

    # The flop loads its own state, so no reset or enable reaches it
    start = text.rfind("\n", 0, text.find(" \\%s " % flop)) + 1
    end = text.find(";", start)
    if start <= 0 or end < 0:
        raise CheckError("--cut-reset: instance %s not found in the text" % flop)
    statement = re.sub(r"\.D\(([^()]*)\)", ".D(gatesim_cut_state)", text[start:end], count=1)
    hold = " wire gatesim_cut_state;\n assign gatesim_cut_state = ~%s;\n" % verilog_name(output)
    text = text[:start] + hold + statement + text[end:]
    path = os.path.join(folder, "netlist_cut.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def verilog_name(net):
    if re.match(r"^[A-Za-z_]\w*$", net):
        return net
    return "\\%s " % net


# The mutant is synthesized by the flow's own script, so that its clock
# gates are inferred as in the block
def synthesize(mutation_path, folder):
    gatesim.require("yosys")
    mutation = root_gates.Mutation(mutation_path, "reset")
    rtl = mutation.apply(folder)
    netlist = os.path.join(folder, "1_synth.v")
    sources = " ".join(sorted(glob.glob(os.path.join(rtl, "*.sv"))))
    gatesim.run(["env", "BUILD=" + folder, "NETLIST=" + netlist, "SOURCES=" + sources,
                 "yosys", "-c", os.path.join(ROOT, "flow", "fal", "synth.tcl")],
                os.path.join(folder, "synth.log"), timeout=1800)
    return netlist


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

class Record:

    def __init__(self):
        self.unknown = {}
        self.wrong = {}
        self.cycles = {}
        self.edges = {}
        self.unknown_edges = {}
        self.closed_roots = {}
        self.reads = []
        self.transfer = []
        self.dumps = {}


def read_log(path, gate_domains):
    record = Record()
    phase = None
    dump = None
    state = {}
    last = {}
    in_reset = set()
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "phase":
                phase = words[1]
                dump = None
                if phase not in RESET_PHASES:
                    in_reset = set()

            # Outputs of one cycle. A domain is in reset in a cycle whose
            # opening edge sampled its reset low, and it is checked for
            # unknowns from the first cycle after that reset.
            elif kind in OUTPUTS:
                domain = kind
                cycle = int(words[1])
                previous = state.get(domain, (None, None))[1]
                current = None
                fixed = {}
                if phase in RESET_PHASES and words[2] != "1":
                    in_reset.add(domain)
                    current = "reset"
                    fixed = IN_RESET[domain]
                elif phase in CHECKED_PHASES or domain in in_reset:
                    current = "checked"
                    if previous == "reset":
                        fixed = AFTER_RESET[domain]
                state[domain] = (phase, current)
                last[domain] = cycle
                if current is None:
                    continue
                record.cycles.setdefault((phase, domain, current), []).append(cycle)
                for name, value in zip(OUTPUTS[domain], words[3:]):
                    key = (phase, domain, current, name)
                    if name in fixed and value != fixed[name]:
                        record.wrong.setdefault(key, []).append((cycle, value))
                    elif unknown(value):
                        record.unknown.setdefault(key, []).append(cycle)

            # A gate edge closes the cycle of the last output line of its
            # domain, cycle 0 before the first line
            elif kind in ("xclock", "root"):
                gate = int(words[1])
                domain = gate_domains.get(gate)
                value = words[2] if kind == "root" else "x"
                record.edges.setdefault((domain, last.get(domain, 0)), {})[gate] = value
                closed, current = state.get(domain, (None, None))
                if current is None:
                    continue
                if unknown(value):
                    key = (closed, current)
                    record.unknown_edges.setdefault(key, []).append((last[domain], gate))
                if kind == "root" and current == "reset" and value != "1":
                    record.closed_roots.setdefault(closed, []).append((last[domain], gate, value))

            elif kind == "ahb":
                record.transfer.append(words[1:])
            elif kind == "read":
                record.reads.append(words[1:])
            elif kind == "dump":
                dump = record.dumps.setdefault(words[1], {})
            elif kind in ("flop", "macro", "gate") and dump is not None:
                dump[(kind, int(words[2]))] = words[3]
            elif kind == "end":
                complete = True
    if not complete:
        raise CheckError("simulation log incomplete: " + os.path.relpath(path, ROOT))
    return record


# ----------------------------------------------------------------------------
# Unknown cones
# ----------------------------------------------------------------------------

class Cones:

    def __init__(self, netlist, directions, driven, groups, positions):
        self.netlist = netlist
        self.directions = directions
        self.driven = driven
        self.index = {}
        for kind, members in groups.items():
            for number, name in enumerate(members):
                self.index[name] = (kind, number)
        self.positions = positions
        self.cache = {}

    def fanin(self, net):
        if net not in self.cache:
            self.cache[net] = self.netlist.fanin_flops(net, self.driven, self.directions)[0]
        return self.cache[net]

    def value(self, dump, name):
        key = self.index.get(name)
        return dump.get(key, "?") if key else "?"

    def label(self, name):
        if name in self.positions:
            return "%s (chain %d position %d)" % ((name,) + self.positions[name])
        return name

    def sources(self, flop, dump):
        if gatesim.MACRO.match(self.netlist.instances[flop][0]):
            return set()
        found = set()
        for net in self.netlist.data_nets(flop):
            found |= self.fanin(net)
        return {name for name in found if unknown(self.value(dump, name))}

    def clock(self, flop, dump):
        if gatesim.MACRO.match(self.netlist.instances[flop][0]):
            return "macro output"
        source = self.netlist.clock_source(flop, self.driven, self.directions)
        if source in self.index:
            return "clock gate %s enable %s" % (source, self.value(dump, source))
        return "clock %s" % source

    def explain(self, output, dump, depth=3, limit=8):
        lines = []
        level = {name for name in self.fanin(output) if unknown(self.value(dump, name))}
        if not level:
            lines.append("no unknown flop behind it at the end of the phase")
            return lines

        # Unknown flops level by level back from the output; those whose data
        # inputs are all known took no clock edge since the unknown arrived
        seen = set(level)
        origins = []
        for step in range(1, depth + 1):
            listed = sorted(level)
            text = ", ".join(self.label(name) for name in listed[:limit])
            if len(listed) > limit:
                text += ", ... (%d in all)" % len(listed)
            lines.append("level %d: %s" % (step, text))
            following = set()
            for name in listed:
                sources = self.sources(name, dump)
                if not sources:
                    origins.append(name)
                following |= sources - seen
            seen |= following
            level = following
            if not level:
                break
        if origins:
            lines.append("unknown with known data inputs:")
            for name in sorted(origins)[:limit]:
                lines.append("  %s, %s" % (self.label(name), self.clock(name, dump)))
            if len(origins) > limit:
                lines.append("  ... %d more" % (len(origins) - limit))
        elif not level:
            lines.append("every one takes the unknown from another, so it circulates among them")
        return lines


# ----------------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------------

def wrong_text(name, found, fixed):
    by_value = {}
    for cycle, value in found:
        by_value.setdefault(value, []).append(cycle)
    parts = ["%s in %s" % (value, ranges(cycles)) for value, cycles in sorted(by_value.items())]
    return "%s %s (must be %s)" % (name, ", ".join(parts), fixed[name])


def clock_path(netlist, driven, directions, flop, gate_index, edge):
    parts = []
    source = netlist.clock_source(flop, driven, directions)
    while source in gate_index:
        value = edge.get(gate_index[source], "known")
        parts.append("%s (enable %s)" % (source, value))
        source = netlist.clock_source(source, driven, directions)
    text = "%s, clock %s" % (flop, source)
    if parts:
        text += " through " + ", ".join(parts) + " at the edge opening the cycle"
    return text


# A flop that takes a reset port must see the edge that first samples the
# port low, so no clock gate may stand between it and the clock port. No
# gate enable may depend on a reset port either.
def port_rules(netlist, driven, directions, flops, gates):
    problems = []
    taking = {port: [] for port in RESET_PORTS}
    for flop in flops:
        inputs = set()
        for net in netlist.data_nets(flop):
            inputs |= netlist.fanin_flops(net, driven, directions)[1]
        for port, clock in RESET_PORTS.items():
            if port not in inputs:
                continue
            taking[port].append(flop)
            source = netlist.clock_source(flop, driven, directions)
            if source != clock:
                problems.append("%s takes %s but is clocked by %s" % (flop, port, source))
    for gate in gates:
        inputs = set()
        for net in netlist.instances[gate][1].get("ENA", []):
            inputs |= netlist.fanin_flops(net, driven, directions)[1]
        for port in RESET_PORTS:
            if port in inputs:
                problems.append("clock gate %s has %s in its enable" % (gate, port))
    return problems, taking


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.build, exist_ok=True)

    # Inputs
    if options.mutation:
        options.netlist = synthesize(options.mutation, os.path.abspath(options.build))
        print("netlist %s: rtl/ with %s" % (os.path.relpath(options.netlist, ROOT),
                                           os.path.relpath(options.mutation, ROOT)))
    netlist = gatesim.Netlist(options.netlist)
    netlist.check_ports()
    positions = {}
    if options.chains:
        for chain in gatesim.read_chains(options.chains):
            for position, flop in enumerate(chain.flops, 1):
                if flop not in netlist.instances:
                    raise CheckError("chain %d: flop %s not in the netlist" % (chain.index, flop))
                positions[flop] = (chain.index, position)
    netlist_path = options.netlist
    if options.cut_reset:
        netlist_path = cut_reset(netlist, options.cut_reset, options.build)
        print("netlist copy %s: %s holds its state" % (os.path.relpath(netlist_path, ROOT),
                                                       options.cut_reset))

    # Flops, macros and clock gates
    models, directions = gatesim.write_stubs(netlist, gatesim.write_cell_models(options.build),
                                             options.build)
    driven = netlist.drivers(directions)
    flops = netlist.flops()
    macros = sorted(name for name, (cell, _) in netlist.instances.items()
                    if gatesim.MACRO.match(cell))
    gates = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("ICG"))
    sources = {gate: netlist.clock_source(gate, driven, directions) for gate in gates}
    roots = set(sources.values()) & set(gates)
    gate_domains = {}
    for index, gate in enumerate(gates):
        source = gate
        while source in sources:
            source = sources[source]
        gate_domains[index] = CLOCKS.get(source)

    # Simulation
    probes = ([("flop", index, name, "QN") for index, name in enumerate(flops)]
              + [("macro", index, name, "rd_out") for index, name in enumerate(macros)]
              + [("gate", index, name, "ENA") for index, name in enumerate(gates)])
    gatesim.write_probes(os.path.join(options.build, "gatesim_flops.svh"),
                         {"write_state": probes})
    gatesim.write_gate_monitors(os.path.join(options.build, "gatesim_gates.svh"), gates, roots)
    gatesim.check_flop_models(netlist, models)
    gatesim.write_unknown_edges(os.path.join(options.build, "gatesim_edges.svh"), flops, macros)
    log_path = os.path.join(options.build, "reset.log")
    testbench = os.path.join(ROOT, "checks", "reset_x_tb.sv")
    gatesim.simulate(options.build, "reset_x_tb", [testbench, netlist_path] + models,
                     ["log=" + log_path, "seed=%d" % options.seed])
    record = read_log(log_path, gate_domains)
    failed = False

    # Control outputs by phase
    print("%-8s %-7s %-8s %-10s %s" % ("phase", "domain", "state", "cycles", "result"))
    for phase in PHASES:
        for domain in OUTPUTS:
            for state in ("reset", "checked"):
                where = record.cycles.get((phase, domain, state))
                if not where:
                    continue
                bad = []
                free = []
                fixed = (IN_RESET if state == "reset" else AFTER_RESET)[domain]
                for name in OUTPUTS[domain]:
                    key = (phase, domain, state, name)
                    if key in record.wrong:
                        bad.append(wrong_text(name, record.wrong[key], fixed))
                    cycles = record.unknown.get(key)
                    if cycles and state == "checked":
                        bad.append("%s X in %s" % (name, ranges(cycles)))
                    elif cycles:
                        free.append("%s X in %s" % (name, ranges(cycles)))
                failed |= bool(bad)
                result = "; ".join(bad) if bad else "ok"
                if free:
                    result += "; %s (not fixed in reset)" % ", ".join(free)
                print("%-8s %-7s %-8s %-10s %s" % (phase, domain, state,
                                                   "%d-%d" % (where[0], where[-1]), result))

    # Flops behind the outputs that a reset left wrong, at the first miss
    gate_index = {name: index for index, name in enumerate(gates)}
    firsts = {}
    for (phase, domain, _, name), found in record.wrong.items():
        cycle, value = found[0]
        miss = (PHASES.index(phase), cycle, name, phase, domain, value)
        if name not in firsts or miss < firsts[name]:
            firsts[name] = miss
    for _, cycle, name, phase, domain, value in sorted(firsts.values()):
        print("%s in %s cycle %d is %s:" % (name, phase, cycle, value))
        for flop in sorted(netlist.fanin_flops(name, driven, directions)[0]):
            print("  %s" % clock_path(netlist, driven, directions, flop, gate_index,
                                      record.edges.get((domain, cycle - 1), {})))

    # Flops that take a reset port, and clock gate enables
    problems, taking = port_rules(netlist, driven, directions, flops, gates)
    failed |= bool(problems)
    print("ports    %s" % ", ".join("%d flops take %s" % (len(taking[port]), port)
                                   for port in RESET_PORTS))
    for line in problems:
        print("ports    " + line)

    # Clock gates: root gates open in reset, and no edge with an unknown
    # enable after it
    print("clock    root gates: %s" % names(roots))
    for phase in PHASES:
        for cycle, gate, value in record.closed_roots.get(phase, []):
            failed = True
            print("%-8s root gate %s enable %s at the edge closing reset cycle %d"
                  % (phase, gates[gate], value, cycle))
        for state in ("reset", "checked"):
            edges = record.unknown_edges.get((phase, state))
            if not edges:
                continue
            by_cycle = {}
            for cycle, gate in edges:
                by_cycle.setdefault(cycle, set()).add(gates[gate])
            if state == "checked":
                failed = True
                every = set().union(*by_cycle.values())
                print("%-8s unknown gate enables at edges closing cycles %s: %s"
                      % (phase, ranges(sorted(by_cycle)), names(every)))
            else:
                counts = ", ".join("%d in cycle %d" % (len(by_cycle[cycle]), cycle)
                                   for cycle in sorted(by_cycle))
                print("%-8s unknown gate enables at edges closing reset cycles: %s"
                      % (phase, counts))
                print("%-8s   last ones: %s" % ("", names(by_cycle[max(by_cycle)])))

    # Register read after the second reset
    if not record.reads:
        failed = True
        print("read     no AHB read was made")
    for words in record.reads:
        print("read     attempt %s: %s" % (words[0], " ".join(words[1:])))
    final = record.reads[-1] if record.reads else None
    if final is None or final[1] != "OKAY":
        failed = True
        print("read     did not end with OKAY")
    elif unknown(final[2]):
        failed = True
        print("read     ahb_hrdata unknown at the end of the read")
    for words in record.transfer:
        if unknown(words[2]) or unknown(words[3]):
            failed = True
            print("read     fabric cycle %s: hreadyout %s hresp %s"
                  % (words[0], words[2], words[3]))

    # Unknown state left after each phase
    for name, dump in record.dumps.items():
        counts = {}
        for (kind, _), value in dump.items():
            total, bad = counts.get(kind, (0, 0))
            counts[kind] = (total + 1, bad + unknown(value))
        print("state    end of %-7s %d of %d flops unknown, %d of %d macro outputs unknown"
              % (name, counts["flop"][1], counts["flop"][0], counts["macro"][1],
                 counts["macro"][0]))

    # Flops behind the unknown outputs
    checked = [key for key in record.unknown if key[2] == "checked"]
    if checked:
        cones = Cones(netlist, directions, driven,
                      {"flop": flops, "macro": macros, "gate": gates}, positions)
        for phase, domain, state, name in checked:
            print("%s in %s:" % (name, phase))
            for line in cones.explain(name, record.dumps.get(DUMPS[phase], {})):
                print("  " + line)

    print("%d flops, %d clock gates, %d macros, seed %d, %.0f s"
          % (len(flops), len(gates), len(macros), options.seed, time.time() - started))
    print(FAIL if failed else PASS)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        gatesim.fail(error, FAIL)
