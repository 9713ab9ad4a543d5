#!/usr/bin/env python3
"""Hold buffers of one level from the chain tables of its trace: every chain traced to a path at
every corner, and the level's count under its limit."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_summary import read_table  # noqa: E402


def fail(message):
    sys.exit(f"hold check: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER=TABLE.tsv, one for each corner")
    parser.add_argument("--level", required=True, help="the level's name, for the report")
    parser.add_argument("--below", type=int, help="the count of hold buffers must stay under this")
    arguments = parser.parse_args()

    corners = {}
    for entry in arguments.tables:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not CORNER=TABLE")
        corners[corner] = read_table(path)
    heads = set.intersection(*(set(rows) for rows in corners.values()))
    if any(set(rows) != heads for rows in corners.values()):
        fail("the corners' tables hold different chains")

    problems = []
    counts = {corner: sum(rows[head]["buffers"] for head in heads) for corner, rows in corners.items()}
    if len(set(counts.values())) != 1:
        fail(f"the corners' tables count different buffers: {counts}")
    total = next(iter(counts.values()))
    for corner, rows in corners.items():
        untraced = sorted(head for head in heads if rows[head]["scene"] == "none")
        if untraced:
            chains = "chain" if len(untraced) == 1 else "chains"
            problems.append(f"{len(untraced)} {chains} with no path at {corner}, first {', '.join(untraced[:5])}")
    if arguments.below is not None and total >= arguments.below:
        problems.append(f"{total} hold buffers, where fewer than {arguments.below} are allowed")

    limit = f", limit below {arguments.below}" if arguments.below is not None else ""
    print(f"{arguments.level}: {total} hold buffers in {len(heads)} chains at {' and '.join(corners)}{limit}")
    for problem in problems:
        print(f"FAIL hold {arguments.level}: {problem}")
    if not problems:
        print(f"PASS hold {arguments.level}: every chain traced to the path that it serves at every corner")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
