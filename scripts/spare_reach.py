#!/usr/bin/env python3
"""Spare groups of a routed DEF against the groups, cells and tie nets that the spare ECO laid,
and the flops that each group reaches against the release that the ECO was laid on."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW",
                "MYR90": "FE"}
GROUP_ROW = re.compile(r"^(g\d+) (\S+) (\S+) (\d+) (\d+) (\d+)$")
WORST = re.compile(r"^worst (\S+): ([0-9.]+) um from (g\d+)$")


def fail(message):
    sys.exit(f"spare reach: {message}")


def rows(path, columns, header=None):
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    if header is not None:
        if not lines or lines[0] != header:
            fail(f"{path} has the header {lines[0] if lines else 'none'}, not {header}")
        lines = lines[1:]
    for number, line in enumerate(lines, start=2 if header else 1):
        if len(line) != columns:
            fail(f"{path} line {number} unparsed: {' '.join(line)}")
    return lines


def read_check(path):
    found = {}
    worst = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"^g\d+ ", line):
                match = GROUP_ROW.match(line)
                if not match:
                    fail(f"{path}: unparsed group row: {line}")
                found[match.group(1)] = match.groups()[1:]
            elif WORST.match(line):
                worst = WORST.match(line).groups()
    if not found or worst is None:
        fail(f"{path}: no group table or worst reach")
    return found, worst


def flops_of(path, macros, flop_masters):
    level = spare_check.read_def(path, macros, flop_masters)
    flops = {name: component for name, component in level["components"].items()
             if component is not None and component["flop"] and not spare_check.SPARE.match(name)}
    for name, flop in flops.items():
        if flop["place"] is None:
            fail(f"{path}: the flop {name} is not placed")
    return flops


# A resized cell keeps its origin, which is the right edge of a cell turned S or FN, so its
# outline must lie within the sites of the released cell, in the same row and orientation.
def in_place(flop, release):
    if flop["master"] == release["master"]:
        return flop["place"] == release["place"]
    left, bottom = flop["corner"]
    right = 2 * flop["centre"][0] - left
    released_left = release["corner"][0]
    released_right = 2 * release["centre"][0] - released_left
    return (flop["place"][1:] == release["place"][1:] and left >= released_left - 1e-6
            and right <= released_right + 1e-6 and bottom == release["corner"][1])


def within(centre, group, reach):
    return abs(centre[0] - group[0]) + abs(centre[1] - group[1]) <= reach + 1e-9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", help="spare_check.txt of the routed DEF")
    parser.add_argument("listing", help="spare_list.tsv of the routed DEF")
    parser.add_argument("reports", help="folder with the ECO's spare_groups.tsv, spare_cells.tsv and spare_nets.txt")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--release-def", required=True, help="routed DEF of the release that the ECO was laid on")
    parser.add_argument("--settings", required=True, help="the level's spare settings (flow/spares_LEVEL.tcl)")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of every master in both DEFs")
    arguments = parser.parse_args()

    found, worst = read_check(arguments.check)
    problems = []

    # groups, cells and tie nets as laid
    laid = rows(f"{arguments.reports}/spare_groups.tsv", 4, ["group", "centre_x", "centre_y", "flops_reached"])
    for group, cx, cy, _ in laid:
        if group not in found:
            problems.append(f"group {group}: laid, but not found")
        elif (found[group][0], found[group][1]) != (cx, cy):
            problems.append(f"group {group}: centre {found[group][0]} {found[group][1]} um, laid at {cx} {cy}")
    for group in sorted(set(found) - {row[0] for row in laid}):
        problems.append(f"group {group}: found, but never laid")

    listing = {row[0]: row for row in rows(arguments.listing, 8, ["instance", "cell", "role", "group", "x", "y",
                                                                   "orientation", "tie_net"])}
    spare_cells = rows(f"{arguments.reports}/spare_cells.tsv", 5)
    for name, master, x, y, orientation in spare_cells:
        if name not in listing:
            problems.append(f"cell {name}: laid, but not in the spare list")
            continue
        now = listing[name]
        if (now[1], now[4], now[5], now[6]) != (master, x, y, ORIENTATIONS.get(orientation, orientation)):
            problems.append(f"cell {name}: {now[1]} at {now[4]} {now[5]} {now[6]}, laid as {master} at {x} {y} "
                            f"{orientation}")
    for name in sorted(set(listing) - {row[0] for row in spare_cells}):
        problems.append(f"cell {name}: in the spare list, but never laid")

    with open(f"{arguments.reports}/spare_nets.txt") as handle:
        laid_nets = {line.strip() for line in handle if line.strip()}
    tie_nets = {row[7] for row in listing.values() if row[7] != "open"}
    for net in sorted(laid_nets ^ tie_nets):
        problems.append(f"tie net {net}: {'laid, but not found' if net in laid_nets else 'found, but never laid'}")

    # The flops are those of the release, each in its own sites. The centre of a resized flop,
    # and with it the flops that a group reaches, may move by half the change of width, so the
    # counts must differ from the laid ones by those flops alone.
    _, _, reach, flop_masters = spare_check.spare_settings(arguments.settings)
    macros = spare_check.read_lefs(arguments.lefs)
    flops = flops_of(arguments.def_file, macros, flop_masters)
    released = flops_of(arguments.release_def, macros, flop_masters)
    for name in sorted(set(released) - set(flops))[:20]:
        problems.append(f"flop {name}: in the release, but not in {arguments.def_file}")
    for name in sorted(set(flops) - set(released))[:20]:
        problems.append(f"flop {name}: in {arguments.def_file}, but not in the release")
    moved = sorted(name for name in set(flops) & set(released) if not in_place(flops[name], released[name]))
    for name in moved[:20]:
        problems.append(f"flop {name}: {flops[name]['master']} at {flops[name]['place']}, {released[name]['master']} "
                        f"at {released[name]['place']} in the release")
    if len(moved) > 20:
        problems.append(f"flop: and {len(moved) - 20} more moved")

    resized = sorted(name for name in set(flops) & set(released) if flops[name]["master"] != released[name]["master"])
    notes = []
    for group, cx, cy, reached in laid:
        if group not in found:
            continue
        centre = (float(cx), float(cy))
        shifted = []
        for name in resized:
            change = within(flops[name]["centre"], centre, reach) - within(released[name]["centre"], centre, reach)
            if change:
                shifted.append((change, name))
        expected = int(reached) + sum(change for change, _ in shifted)
        if int(found[group][3]) != expected:
            problems.append(f"group {group}: reaches {found[group][3]} flops, {reached} when laid"
                            + (f" and {expected} after the resized flops" if shifted else ""))
        elif shifted:
            names = ", ".join(f"{'+' if change > 0 else '-'}{name}" for change, name in shifted)
            notes.append(f"group {group}: reaches {found[group][3]} flops, {reached} when laid, by resized flops "
                         f"({names})")

    print(f"{arguments.check}: {len(found)} groups of {len(listing)} cells on {len(tie_nets)} tie nets, "
          f"{len(flops)} flops of the release in their own sites, {len(resized)} resized, reach {reach:g} um, "
          f"worst {worst[1]} um ({worst[0]} from {worst[2]})")
    for note in notes:
        print(note)
    for problem in problems[:40]:
        print(f"FAIL reach {problem}")
    if len(problems) > 40:
        print(f"FAIL reach and {len(problems) - 40} more")
    print(f"result: {'FAIL' if problems else 'PASS'}, {'not ' if problems else ''}as laid by the spare ECO")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
