#!/usr/bin/env python3
"""Outline and pins of a routed DEF against those of a reference DEF: DIEAREA and every PIN equal."""
import argparse
import os
import re
import sys

POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
LAYER = re.compile(r"LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? \( (-?\d+) (-?\d+) \) "
                   r"\( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"(FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
HEAD = re.compile(r"- (\S+)")


def fail(message):
    sys.exit(f"grade outline: {message}")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;$", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    dies = re.findall(r"^DIEAREA (.*) ;$", text, re.M)
    if not design or not units or len(dies) != 1:
        fail(f"{path} lacks DESIGN or UNITS, or has not one DIEAREA")
    die = dies[0]
    corners = [(int(x), int(y)) for x, y in POINT.findall(die)]
    if not corners or POINT.sub("", die).strip():
        fail(f"{path}: unparsed DIEAREA {die[:80]}")
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no PINS section")
    pins = read_pins(path, match.group(2))
    if len(pins) != int(match.group(1)):
        fail(f"{path}: PINS says {match.group(1)} pins and {len(pins)} were read")
    return design.group(1), int(units.group(1)), corners, pins


# each pin as its net, flags and ports, a port as its shapes and its placement
def read_pins(path, body):
    statements = body.split(";")
    if statements[-1].strip():
        fail(f"{path}: unparsed end of the PINS section: {statements[-1].strip()[:60]}")
    pins = {}
    for statement in statements[:-1]:
        parts = [" ".join(part.split()) for part in statement.split("+")]
        head = HEAD.fullmatch(parts[0])
        if not head:
            fail(f"{path}: unparsed pin statement: {' '.join(statement.split())[:80]}")
        name = head.group(1)
        if name in pins:
            fail(f"{path}: pin {name} is listed twice")
        pin = {"flags": [], "ports": []}
        for part in parts[1:]:
            words = part.split()
            if words and words[0] in ("NET", "DIRECTION", "USE") and len(words) == 2:
                pin["flags"].append(part)
            elif part == "SPECIAL":
                pin["flags"].append(part)
            elif part == "PORT":
                pin["ports"].append({"shapes": [], "place": None})
            elif LAYER.fullmatch(part) or PLACED.fullmatch(part):
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None})
                port = pin["ports"][-1]
                if LAYER.fullmatch(part):
                    port["shapes"].append(part)
                elif port["place"] is None:
                    port["place"] = part
                else:
                    fail(f"{path}: pin {name} has two placements in one port")
            else:
                fail(f"{path}: unparsed part '{part[:60]}' of pin {name}")
        for port in pin["ports"]:
            if port["place"] is None:
                fail(f"{path}: pin {name} has a port without a placement")
        pins[name] = pin
    return pins


def describe(pin):
    ports = ["; ".join(port["shapes"] + [port["place"]]) for port in pin["ports"]]
    return " | ".join(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("reference", help="the DEF whose outline and pins it must keep")
    arguments = parser.parse_args()

    design, units, corners, pins = read_def(arguments.def_file)
    reference_design, reference_units, reference_corners, reference_pins = read_def(arguments.reference)
    problems = []
    if (design, units) != (reference_design, reference_units):
        problems.append(f"design {design} at {units} units a micron, {reference_design} at {reference_units} "
                        f"in the reference")
    if corners != reference_corners:
        problems.append(f"DIEAREA {corners}, {reference_corners} in the reference")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"pin {name}: in the reference only")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"pin {name}: not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        pin, reference = pins[name], reference_pins[name]
        if pin["flags"] != reference["flags"]:
            problems.append(f"pin {name}: {' + '.join(pin['flags'])}, {' + '.join(reference['flags'])} "
                            f"in the reference")
        elif pin["ports"] != reference["ports"]:
            problems.append(f"pin {name}: {describe(pin)[:160]}, {describe(reference)[:160]} in the reference")

    shapes = sum(len(port["shapes"]) for pin in pins.values() for port in pin["ports"])
    print(f"{arguments.def_file}: {design}, {len(corners)} outline corners, {len(pins)} pins with {shapes} shapes, "
          f"against {arguments.reference}")
    for problem in problems[:40]:
        print(f"FAIL outline {problem}")
    if len(problems) > 40:
        print(f"FAIL outline and {len(problems) - 40} more")
    print(f"result: {'FAIL' if problems else 'PASS'}, outline and pins "
          f"{'differ from' if problems else 'equal'} the reference's")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
