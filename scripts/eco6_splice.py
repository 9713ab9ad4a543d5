#!/usr/bin/env python3
"""The changed nets' entries of a routed DEF put in place of theirs in another DEF of the same design."""
import argparse
import bisect
import sys


def fail(message):
    sys.exit(f"eco6_splice: {message}")


def net_entries(path):
    """Lines before NETS, the entries of NETS by name in order, and the lines after."""
    head, entries, tail = [], {}, []
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines) and not lines[index].startswith("NETS "):
        head.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path} has no NETS section")
    count = int(lines[index].split()[1])
    index += 1
    current = None
    while index < len(lines) and not lines[index].startswith("END NETS"):
        line = lines[index]
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in entries:
                fail(f"{path}: net {current} is listed twice")
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: line {index + 1} is outside a net")
        entries[current].append(line)
        index += 1
    if index == len(lines):
        fail(f"{path}: NETS has no END")
    if len(entries) != count:
        fail(f"{path}: NETS says {count} nets and {len(entries)} were read")
    tail = lines[index:]
    return head, order, entries, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose other nets are kept")
    parser.add_argument("routed", help="DEF that holds the changed nets routed")
    parser.add_argument("nets", help="the changed nets, one a line, name first")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.split("\t")[0].strip() for line in handle if line.strip()]
    head, order, entries, tail = net_entries(arguments.base)
    _, _, routed, _ = net_entries(arguments.routed)
    added = 0
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in routed else escaped
        if key not in routed:
            fail(f"{name} is not among the routed nets of {arguments.routed}")
        if key not in entries:
            # the DEF writer lists nets by name, so a new net goes to its place by name
            if order != sorted(order):
                fail(f"{arguments.base} does not list its nets by name, so {name} has no place")
            bisect.insort(order, key)
            added += 1
        entries[key] = routed[key]
    with open(arguments.output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"eco6_splice: {len(changed)} of {len(order)} nets taken from {arguments.routed}, {added} of them new")


if __name__ == "__main__":
    main()
