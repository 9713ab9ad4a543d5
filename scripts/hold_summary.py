#!/usr/bin/env python3
"""Classes of hold buffers from the chain tables of scripts/hold_buffers.tcl."""
import argparse
import csv
import statistics
import sys

COLUMNS = ["head", "buffers", "scene", "slack", "delay", "capture", "start", "end",
           "start_kind", "end_kind"]


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"hold summary: {path} has columns {reader.fieldnames}, not {COLUMNS}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            try:
                row["buffers"] = int(row["buffers"])
                if row["scene"] != "none":
                    row["slack"] = float(row["slack"])
                    row["delay"] = float(row["delay"])
                    row["capture"] = float(row["capture"])
            except ValueError as error:
                sys.exit(f"hold summary: {path} line {number}: {error}")
            rows[row["head"]] = row
    if not rows:
        sys.exit(f"hold summary: {path} has no chains")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CORNER=TABLE.tsv, one for each corner")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of repair, ps")
    arguments = parser.parse_args()

    corners = {}
    for entry in arguments.tables:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"hold summary: {entry} is not CORNER=TABLE")
        corners[corner] = read_table(path)
    heads = set.intersection(*(set(rows) for rows in corners.values()))
    if any(set(rows) != heads for rows in corners.values()):
        sys.exit("hold summary: the corners' tables hold different chains")

    classes = {}
    for head in heads:
        # the chain serves the corner and mode where the path lacks most without it
        asked = None
        for corner, rows in corners.items():
            row = rows[head]
            if row["scene"] == "none":
                continue
            lacking = row["delay"] - row["slack"] + arguments.margin
            if asked is None or lacking > asked[0]:
                asked = (lacking, corner, row)
        if asked is None:
            row = next(iter(corners.values()))[head]
            key = ("unconstrained", "unconstrained")
            entry = classes.setdefault(key, {"buffers": 0, "chains": 0, "asked": {}, "lacking": [],
                                             "capture": []})
            entry["buffers"] += row["buffers"]
            entry["chains"] += 1
            continue
        lacking, corner, row = asked
        key = (row["start_kind"], row["end_kind"])
        entry = classes.setdefault(key, {"buffers": 0, "chains": 0, "asked": {}, "lacking": [],
                                         "capture": []})
        entry["buffers"] += row["buffers"]
        entry["chains"] += 1
        scene = f"{row['scene']} {corner}" if lacking > 0 else "none"
        entry["asked"][scene] = entry["asked"].get(scene, 0) + 1
        entry["lacking"].append(lacking)
        entry["capture"].append(row["capture"])

    total = sum(entry["buffers"] for entry in classes.values())
    print(f"{total} hold buffers in {len(heads)} chains")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for title in ["from", "to", "buffers", "chains", "asked by", "lacking, median (ps)",
                  "capture clock, median (ps)"]:
        print(f"   {'*' if title == 'from' else ' '} - {title}")
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        asked = ", ".join(f"{scene} ({count})" for scene, count in
                          sorted(entry["asked"].items(), key=lambda item: -item[1])) or "none"
        lacking = f"{statistics.median(entry['lacking']):.1f}" if entry["lacking"] else ""
        capture = f"{statistics.median(entry['capture']):.1f}" if entry["capture"] else ""
        values = [key[0], key[1], str(entry["buffers"]), str(entry["chains"]), asked, lacking, capture]
        for index, value in enumerate(values):
            print(f"   {'*' if index == 0 else ' '} - {value}")


if __name__ == "__main__":
    main()
