#!/usr/bin/env python3
"""Power saved by each kind of change of a power recovery, from the sign-off's power of each
instance before and after (power/instances.tsv of two runs) and the stage's list of changes
(power_changes.tsv). Cells that did not change are one line, so the lines add up to the whole
change of the standard cells. Macros, and fill, which is placed anew, are left out."""
import argparse
import csv
import sys


def read_power(path):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power levers: {path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except ValueError as error:
                sys.exit(f"power levers: {path} line {number}: {error}")
    if not power:
        sys.exit(f"power levers: {path} has no instances")
    return power


def read_changes(path):
    changes = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "change", "from", "to"]:
            sys.exit(f"power levers: {path} has columns {reader.fieldnames}")
        for row in reader:
            # the layout's names escape brackets, the power report's do not
            changes[row["instance"].replace("\\", "")] = row
    return changes


def kind_of(name, change):
    kinds = change["change"].split("+")
    if "removed" in kinds:
        return "hold chains removed"
    if kinds[0].startswith("clock_"):
        return "clock leaves"
    if "delay" in kinds:
        return "delay cells, hold buffers" if name.startswith("hold") else "delay cells, other buffers"
    if "size" in kinds:
        return "one drive down"
    return "slower threshold"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="power/instances.tsv of the release before")
    parser.add_argument("after", help="power/instances.tsv of the release after")
    parser.add_argument("changes", help="power_changes.tsv of the stage")
    parser.add_argument("--macros", default="fake,pls_part", help="cell prefixes that are macros")
    parser.add_argument("--fill", default="DECAP,FILLER,TAPCELL", help="cell prefixes of fill, placed anew")
    arguments = parser.parse_args()
    before = read_power(arguments.before)
    after = read_power(arguments.after)
    changes = read_changes(arguments.changes)
    macros = tuple(arguments.macros.split(",")) + tuple(arguments.fill.split(","))

    saved = {}
    counts = {}
    total_before = 0.0
    for name, (cell, power) in before.items():
        if cell.startswith(macros):
            continue
        total_before += power
        if name in changes:
            kind = kind_of(name, changes[name])
            if kind != "hold chains removed" and name not in after:
                sys.exit(f"power levers: {name} changed but is not in {arguments.after}")
        else:
            if name not in after:
                sys.exit(f"power levers: {name} is gone from {arguments.after} without a change")
            if after[name][0] != cell:
                sys.exit(f"power levers: {name} is {cell} before and {after[name][0]} after, "
                         "but the change list does not name it")
            kind = "unchanged cells"
        power_after = after[name][1] if name in after else 0.0
        saved[kind] = saved.get(kind, 0.0) + power - power_after
        counts[kind] = counts.get(kind, 0) + 1
    for name in after:
        if name not in before and not after[name][0].startswith(macros) and after[name][1] != 0.0:
            sys.exit(f"power levers: {name} is new in {arguments.after}")

    total = sum(saved.values())
    print(f"standard cells before {total_before:.4f} mW, saved {total:.4f} mW "
          f"({100 * total / total_before:.2f}%)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - change\n     - cells\n     - saved (mW)\n     - share of the standard cells")
    for kind in sorted(saved, key=lambda k: -saved[k]):
        print(f"   * - {kind}\n     - {counts[kind]:,}\n     - {saved[kind]:.4f}\n"
              f"     - {100 * saved[kind] / total_before:.2f}%")


if __name__ == "__main__":
    main()
