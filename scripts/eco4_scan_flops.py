#!/usr/bin/env python3
"""Scan flops of a netlist against the chain lengths and the spare flops, which no chain holds."""
import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7\S*)(?:\s+(\S+))?")
SPARE_FLOP = re.compile(r"spare_g(\d+)_flop[01]")
SPARE = re.compile(r"^\s*\S+\s+spare_g(\d+)_\w+\s*\(")
CHAIN = re.compile(r"chain (\d+): (\d+) flops")
REASON = ("# spare flops, outside every scan chain: CLK, D, SE and SI are tied low, so the chain lengths "
          "given to the tester and the clock tree's sinks stay as released")


def fail(message):
    sys.exit(f"eco4 scan flops: {message}")


def read_chains(paths):
    chains = {}
    for path in paths:
        with open(path) as handle:
            for index, length in CHAIN.findall(handle.read()):
                if index in chains:
                    fail(f"chain {index} is reported twice ({path})")
                chains[index] = int(length)
    if not chains:
        fail(f"no chain lengths in {' '.join(paths)}")
    return chains


def read_netlist(path):
    flops = []
    groups = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = FLOP.match(line)
            if match:
                if not match.group(2):
                    fail(f"{path} line {number}: a scan flop without an instance name")
                flops.append(match.group(2))
            spare = SPARE.match(line)
            if spare:
                groups.add(spare.group(1))
    return flops, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", nargs="+", help="reports holding lines 'chain N: M flops'")
    parser.add_argument("--list", required=True, help="spare flop list to write")
    parser.add_argument("--least", type=int, default=2, help="fewest spare flops the netlist must hold")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    flops, groups = read_netlist(arguments.netlist)
    spares = sorted(name for name in flops if SPARE_FLOP.fullmatch(name))
    with open(arguments.list, "w") as handle:
        print(REASON, file=handle)
        for name in spares:
            print(name, file=handle)

    in_chains = sum(chains.values())
    lengths = " + ".join(f"{chains[index]}" for index in sorted(chains, key=int))
    if len(flops) != in_chains + len(spares):
        fail(f"{len(flops)} scan flops in the netlist {arguments.netlist}, {in_chains} flops in the chains "
             f"and {len(spares)} listed spare flops")
    if len(spares) < arguments.least:
        fail(f"{len(spares)} spare flops in {arguments.netlist}, at least {arguments.least} expected")
    if len(spares) != 2 * len(groups):
        fail(f"{len(spares)} spare flops in {len(groups)} spare groups, two a group expected")
    print(f"{arguments.netlist}: {len(flops)} scan flops, {in_chains} in the chains ({lengths}) "
          f"and {len(spares)} spare flops of {len(groups)} groups listed in {arguments.list}")


if __name__ == "__main__":
    main()
