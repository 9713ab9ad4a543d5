#!/usr/bin/env python3
"""Hold-buffer classes of one level before and after power recovery, against the recovery's changes."""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_summary import read_table  # noqa: E402

KINDS = {"removed", "delay", "size", "vt", "clock_size", "clock_vt"}


def fail(message):
    sys.exit(f"hold classes: {message}")


def read_corners(entries):
    corners = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not CORNER=TABLE")
        corners[corner] = read_table(path)
    heads = set.intersection(*(set(rows) for rows in corners.values()))
    if any(set(rows) != heads for rows in corners.values()):
        fail(f"the corners' tables in {' '.join(entries)} hold different chains")
    return corners


# the class of a chain is that of the path that lacks most without it, as in the summary
def classes_of(corners, margin):
    chains = {}
    for head in next(iter(corners.values())):
        asked = None
        for rows in corners.values():
            row = rows[head]
            if row["scene"] == "none":
                continue
            lacking = row["delay"] - row["slack"] + margin
            if asked is None or lacking > asked[0]:
                asked = (lacking, row)
        if asked is None:
            key = "unconstrained"
        else:
            key = f"{asked[1]['start_kind']} to {asked[1]['end_kind']}"
        chains[head] = (key, next(iter(corners.values()))[head]["buffers"])
    return chains


def read_changes(path):
    removed = set()
    delay_cells = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "change", "from", "to"]:
            fail(f"{path} has columns {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or not row[0] or not set(row[1].split("+")) <= KINDS:
                fail(f"{path} line {number} unparsed: {' '.join(row)}")
            instance, change, from_cell, to_cell = row
            if change == "removed":
                if to_cell or not instance.startswith("hold"):
                    fail(f"{path} line {number}: {instance} removed, but not a hold buffer without a successor")
                removed.add(instance)
            elif instance.startswith("hold") and to_cell.startswith("HB") and not from_cell.startswith("HB"):
                delay_cells += 1
    return removed, delay_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--before", nargs="+", required=True, help="CORNER=TABLE.tsv of the release before")
    parser.add_argument("--after", nargs="+", required=True, help="CORNER=TABLE.tsv after recovery")
    parser.add_argument("--changes", required=True, help="power_changes.tsv of the recovery")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of repair, ps")
    arguments = parser.parse_args()

    before = classes_of(read_corners(arguments.before), arguments.margin)
    after = classes_of(read_corners(arguments.after), arguments.margin)
    removed, delay_cells = read_changes(arguments.changes)

    # chains come out whole, so every chain left keeps its head and its length
    problems = []
    for head, (_, size) in sorted(after.items()):
        if head not in before:
            problems.append(f"{head} heads a chain after recovery but none before")
        elif before[head][1] != size:
            problems.append(f"the chain of {head} holds {before[head][1]} buffers before and {size} after")
    gone = {head for head in before if head not in after}
    for head in sorted(gone - removed):
        problems.append(f"the chain of {head} is gone, but its head is not among the removed buffers")
    for head in sorted(removed & set(after)):
        problems.append(f"{head} is removed, but still heads a chain")
    total_before = sum(size for _, size in before.values())
    total_after = sum(size for _, size in after.values())
    if total_before - len(removed) != total_after:
        problems.append(f"{total_before} hold buffers before less {len(removed)} removed are not the "
                        f"{total_after} found after")

    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for index, chains in ((0, before), (2, after)):
        for key, size in chains.values():
            rows[key][index] += size
            rows[key][index + 1] += 1
    print(f"{arguments.level}: {total_before} hold buffers in {len(before)} chains before, {total_after} in "
          f"{len(after)} after; {len(removed)} removed, {delay_cells} made delay cells")
    print()
    width = max(len("class"), *(len(key) for key in rows))
    rule = f"{'=' * width} ======= ====== ======= ======"
    print(rule)
    print(f"{'':<{width}} before         after")
    print(f"{'class':<{width}} buffers chains buffers chains")
    print(rule)
    for key, values in sorted(rows.items(), key=lambda item: (-item[1][0], item[0])):
        print(f"{key:<{width}} {values[0]:>7} {values[1]:>6} {values[2]:>7} {values[3]:>6}")
    print(rule)
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"result: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
