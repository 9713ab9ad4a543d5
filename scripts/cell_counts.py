#!/usr/bin/env python3
"""Cell counts of a netlist by kind and threshold flavour."""
import argparse
import collections
import re

flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
kinds = [
    ("registers", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("inverters", r"^INV"),
    ("ties", r"^TIE"),
]


def count(path):
    cells = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    cells = count(parser.parse_args().netlist)
    total = sum(cells.values())
    by_kind = collections.Counter()
    by_flavour = collections.Counter()
    for name, number in cells.items():
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", name)
        if not match:
            by_kind["macros and blocks"] += number
            continue
        by_flavour[flavours[match.group(1)]] += number
        for kind, pattern in kinds:
            if re.match(pattern, name):
                by_kind[kind] += number
                break
        else:
            by_kind["logic"] += number
    print(f"cells {total}")
    for kind in ["logic", "registers", "clock gates", "buffers", "inverters", "ties", "macros and blocks"]:
        print(f"{kind} {by_kind[kind]}")
    kit_cells = sum(by_flavour.values())
    for flavour in ["RVT", "LVT", "SLVT"]:
        share = 100.0 * by_flavour[flavour] / kit_cells if kit_cells else 0.0
        print(f"{flavour} {by_flavour[flavour]} ({share:.1f}%)")


if __name__ == "__main__":
    main()
