#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- scan shift simulation of the gate netlist
# ============================================================================

import argparse
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gatesim
from gatesim import CheckError, ROOT

PASS = "SCAN SHIFT PASS"
FAIL = "SCAN SHIFT FAIL"


def arguments():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gatesim", "scan_shift"))
    parser.add_argument("--margin", type=int, default=100,
                        help="cycles beyond the longest chain (default 100)")
    parser.add_argument("--snapshots", type=int, default=16,
                        help="final cycles in which every flop is read (default 16)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap-chain", type=int, metavar="CHAIN",
                        help="swap two flops in the middle of CHAIN in a copy of the list")
    parser.add_argument("--shorten-chain", type=int, metavar="CHAIN",
                        help="drop the last flop of CHAIN in a copy of the list")
    return parser.parse_args()


def mutate(chains, options):
    notes = []
    for chosen in (options.swap_chain, options.shorten_chain):
        if chosen is not None and not 0 <= chosen < len(chains):
            raise CheckError("no chain %d" % chosen)
    if options.swap_chain is not None:
        chain = chains[options.swap_chain]
        middle = chain.length // 2
        chain.flops[middle - 1], chain.flops[middle] = chain.flops[middle], chain.flops[middle - 1]
        notes.append("chain %d positions %d and %d swapped" % (chain.index, middle, middle + 1))
    if options.shorten_chain is not None:
        chain = chains[options.shorten_chain]
        chain.flops.pop()
        chain.length -= 1
        notes.append("chain %d shortened to %d" % (chain.index, chain.length))
    return notes


def check_names(chains, netlist):
    for chain in chains:
        for flop in chain.flops:
            entry = netlist.instances.get(flop)
            if entry is None:
                raise CheckError("chain %d: flop %s not in the netlist" % (chain.index, flop))
            if "SI" not in entry[1] or "QN" not in entry[1]:
                raise CheckError("chain %d: %s is a %s, not a scan flop"
                                 % (chain.index, flop, entry[0]))
    listed = sum(chain.length for chain in chains)
    present = len(netlist.flops())
    if listed != present:
        print("warning: %d flops in the chains, %d in the netlist" % (listed, present))


def read_log(path):
    outputs = {"core": {}, "fabric": {}}
    flops = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in outputs:
                outputs[words[0]][int(words[1])] = words[2]
            elif words[0] == "flop":
                flops[(int(words[1]), int(words[2]))] = words[3]
            elif words[0] == "end":
                complete = True
    if not complete:
        raise CheckError("simulation log incomplete: " + os.path.relpath(path, ROOT))
    return outputs, flops


def scan_out_bit(outputs, chain, cycle):
    if chain.index < 8:
        value = outputs["core"][cycle]
        return value[7 - chain.index]
    return outputs["fabric"][cycle]


def short_list(values, limit=8):
    text = ", ".join(str(value) for value in values[:limit])
    if len(values) > limit:
        text += ", ... (%d in all)" % len(values)
    return text


def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.build, exist_ok=True)

    # Inputs
    netlist = gatesim.Netlist(options.netlist)
    netlist.check_ports()
    chains = gatesim.read_chains(options.chains)
    if len(chains) != 9:
        raise CheckError("expected 9 chains, list has %d" % len(chains))
    for chain in chains:
        clock = "core_clk" if chain.index < 8 else "fabric_clk"
        if chain.clock != clock:
            raise CheckError("chain %d on %s, expected %s" % (chain.index, chain.clock, clock))
    notes = mutate(chains, options)
    if notes:
        mutated = os.path.join(options.build, "chains_mutated.txt")
        gatesim.write_chains(chains, mutated, "chain list with a deliberate fault")
        print("mutated chain list %s: %s" % (os.path.relpath(mutated, ROOT), ", ".join(notes)))
    check_names(chains, netlist)

    # Pattern
    longest = max(chain.length for chain in chains)
    cycles = longest + options.margin
    if not 0 < options.snapshots <= options.margin:
        raise CheckError("--snapshots must lie between 1 and the margin")
    generator = random.Random(options.seed)
    pattern = [generator.getrandbits(9) for _ in range(cycles)]
    pattern_path = os.path.join(options.build, "pattern.hex")
    with open(pattern_path, "w") as handle:
        handle.write("".join("%03x\n" % word for word in pattern))

    # Simulation
    models, _ = gatesim.write_stubs(netlist, gatesim.write_cell_models(options.build),
                                    options.build)
    flops = [(chain, position) for chain in chains for position in range(1, chain.length + 1)]
    probes = {"write_core": [], "write_fabric": []}
    for index, (chain, position) in enumerate(flops):
        task = "write_core" if chain.index < 8 else "write_fabric"
        probes[task].append(("flop", index, chain.flops[position - 1], "QN"))
    gatesim.write_probes(os.path.join(options.build, "gatesim_flops.svh"), probes)
    log_path = os.path.join(options.build, "shift.log")
    testbench = os.path.join(ROOT, "checks", "scan_shift_tb.sv")
    gatesim.simulate(options.build, "scan_shift_tb",
                     [testbench, options.netlist] + models,
                     ["pattern=" + pattern_path, "log=" + log_path, "cycles=%d" % cycles,
                      "snapshots=%d" % options.snapshots])
    outputs, values = read_log(log_path)

    # Flops in the final cycles
    # A flop's state is inverted at even positions and QN inverts it again,
    # so QN shows the applied bit inverted at odd positions
    flop_errors = {chain.index: [] for chain in chains}
    for index, (chain, position) in enumerate(flops):
        for cycle in range(cycles - options.snapshots + 1, cycles + 1):
            bit = (pattern[cycle - position] >> chain.index) & 1
            expected = bit ^ (position % 2)
            value = values.get((cycle, index), "missing")
            if value != str(expected):
                flop_errors[chain.index].append((position, chain.flops[position - 1], cycle,
                                                 expected, value))
                break

    # Scan out, every cycle once the chain is full
    failed = False
    print("%-6s %-11s %7s %9s %11s %8s %11s" % ("chain", "clock", "length", "compared",
                                                "mismatches", "x on out", "flop errors"))
    for chain in chains:
        compared = 0
        mismatches = []
        unknown = []
        for cycle in range(chain.length, cycles + 1):
            bit = (pattern[cycle - chain.length] >> chain.index) & 1
            expected = str(bit ^ (chain.length % 2))
            value = scan_out_bit(outputs, chain, cycle)
            compared += 1
            if value not in "01":
                unknown.append(cycle)
            elif value != expected:
                mismatches.append(cycle)
        errors = flop_errors[chain.index]
        print("%-6d %-11s %7d %9d %11d %8d %11d" % (chain.index, chain.clock, chain.length,
                                                    compared, len(mismatches), len(unknown),
                                                    len(errors)))
        if mismatches or unknown or errors:
            failed = True
        if mismatches:
            print("       scan_out mismatch in cycles %s" % short_list(mismatches))
        if unknown:
            print("       scan_out unknown in cycles %s" % short_list(unknown))
        for position, flop, cycle, expected, value in errors[:5]:
            print("       position %d %s: QN %s in cycle %d, expected %d"
                  % (position, flop, value, cycle, expected))
        if len(errors) > 5:
            print("       ... %d more flop errors" % (len(errors) - 5))

    print("%d cycles per clock, flops read in the last %d, seed %d, %.0f s"
          % (cycles, options.snapshots, options.seed, time.time() - started))
    print(FAIL if failed else PASS)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        gatesim.fail(error, FAIL)
