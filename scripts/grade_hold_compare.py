#!/usr/bin/env python3
"""Hold buffers by class of release 1.5 against the 1.12 GHz grade, from the class tables that
scripts/hold_summary.py writes (hold_summary.rst), as one reStructuredText list table."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"hold compare: {message}")


def read_summary(path):
    """Return the total line's counts and {(from, to): (buffers, chains)} of one class table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    total = re.fullmatch(r"(\d+) hold buffers in (\d+) chains", lines[0])
    if not total:
        fail(f"{path} line 1: unparsed total: {lines[0]}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"   ([* ]) - (.*)", line)
        if match:
            if match.group(1) == "*":
                rows.append([])
            if not rows:
                fail(f"{path} line {number}: a cell before the first row")
            rows[-1].append(match.group(2))
        elif line.strip() and not line.startswith(".. list-table::") and line.strip() != ":header-rows: 1":
            fail(f"{path} line {number}: unparsed line: {line}")
    if not rows or rows[0][:4] != ["from", "to", "buffers", "chains"]:
        fail(f"{path}: no header row of from, to, buffers and chains")
    classes = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            fail(f"{path}: a row of {len(row)} cells: {row}")
        try:
            classes[(row[0], row[1])] = (int(row[2]), int(row[3]))
        except ValueError:
            fail(f"{path}: unparsed counts in {row}")
    buffers, chains = int(total.group(1)), int(total.group(2))
    if sum(value[0] for value in classes.values()) != buffers:
        fail(f"{path}: the classes do not add up to {buffers} buffers")
    if sum(value[1] for value in classes.values()) != chains:
        fail(f"{path}: the classes do not add up to {chains} chains")
    return buffers, chains, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "RELEASE_1_5", "GRADE"),
                        help="a level's name and its class tables of 1.5 and of the grade")
    parser.add_argument("--top", type=int, default=8, help="classes listed by name at each level")
    arguments = parser.parse_args()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, title in enumerate(["level", "from", "to", "1.5 buffers (chains)", "2.0 buffers (chains)"]):
        print(f"   {'*' if index == 0 else ' '} - {title}")

    def row(values):
        for index, value in enumerate(values):
            print(f"   {'*' if index == 0 else ' '} - {value}")

    for name, before_path, after_path in arguments.level:
        before_buffers, before_chains, before = read_summary(before_path)
        after_buffers, after_chains, after = read_summary(after_path)
        keys = sorted(set(before) | set(after),
                      key=lambda key: -max(before.get(key, (0, 0))[0], after.get(key, (0, 0))[0]))
        rest_before = [0, 0]
        rest_after = [0, 0]
        for position, key in enumerate(keys):
            old = before.get(key, (0, 0))
            new = after.get(key, (0, 0))
            if position < arguments.top:
                row([f"``{name}``", key[0], key[1], f"{old[0]:,} ({old[1]:,})", f"{new[0]:,} ({new[1]:,})"])
            else:
                rest_before = [rest_before[0] + old[0], rest_before[1] + old[1]]
                rest_after = [rest_after[0] + new[0], rest_after[1] + new[1]]
        if len(keys) > arguments.top:
            row([f"``{name}``", f"{len(keys) - arguments.top} other classes", "",
                 f"{rest_before[0]:,} ({rest_before[1]:,})", f"{rest_after[0]:,} ({rest_after[1]:,})"])
        row([f"``{name}``", "all", "", f"{before_buffers:,} ({before_chains:,})",
             f"{after_buffers:,} ({after_chains:,})"])


if __name__ == "__main__":
    main()
