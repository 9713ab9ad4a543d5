#!/usr/bin/env python3
"""Share of super-low-threshold cells among the standard cells of a routed DEF."""
import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STATEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")


def fail(message):
    sys.exit(f"slvt share: {message}")


def read_components(path):
    masters = {}
    declared = None
    statement = ""
    start = 0
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    if declared is not None:
                        fail(f"{path} line {number}: a second COMPONENTS section")
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                if statement:
                    fail(f"{path} line {start}: unparsed component statement: {statement[:80]}")
                inside = False
                continue
            if not text:
                continue
            if not statement:
                start = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = STATEMENT.match(statement)
            if not match or not re.search(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2} ", statement + " "):
                fail(f"{path} line {start}: unparsed component statement: {statement[:80]}")
            name, master = match.group(1), match.group(2)
            if name in masters:
                fail(f"{path} line {start}: {name} is listed twice")
            masters[name] = master
            statement = ""
        if inside:
            fail(f"{path}: no END COMPONENTS")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path}: COMPONENTS {declared} declared, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of one level")
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells, percent")
    arguments = parser.parse_args()

    masters = read_components(arguments.def_file)
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters.values():
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{arguments.def_file}: no standard cell")
    share = 100.0 * flavours["SL"] / cells
    blocks = ", ".join(f"{number} {master}" for master, number in sorted(others.items())) or "none"
    print(f"{arguments.def_file}: {cells} standard cells, {flavours['R']} RVT, {flavours['L']} LVT, "
          f"{flavours['SL']} SLVT; {physical} fill, decap and tap cells and the blocks ({blocks}) not counted")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} slvt share {share:.3f}% (at most {arguments.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
