#!/usr/bin/env python3
"""ECO 6 joins in one routed top: nets found by their function, the spare logic and its group."""
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake|pls_part|TIE)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# the kit's wire values and the x1 spares' slopes at SS (specification, section "ECO 4: spare
# cells"), for the cost of a fix wire
WIRE_FF_PER_UM = (0.154, 0.189)
SLOPE_PS_PER_FF = (4.4, 6.9)
# all the wire to one group, at most 195 ps at SS against setup slacks above 400 ps on the lite
# clock's paths that the change joins
WIRE_BUDGET_UM = 150.0


def fail(message):
    sys.exit(f"eco6_plan: {message}")


# cell functions from Liberty

def liberty_functions(folder):
    functions = {}
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not paths:
        fail(f"no SS Liberty in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                words = line.strip()
                match = re.match(r"cell \((\w+)\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin \((\w+)\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function : "(.*)";', words)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text), text, "eval")


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
    return cells


def connect(cells, functions):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = {"QN", "Q", "GCLK", "H", "L"} if SEQUENTIAL.match(master) else set(functions.get(master, {}))
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


class Cone:
    """Values of nets as bit vectors, with flop states and ports as random leaves."""

    def __init__(self, cells, functions, driver, seed):
        self.cells = cells
        self.functions = functions
        self.driver = driver
        self.random = random.Random(seed)
        self.state = {}
        self.memo = {}
        self.forced = {}

    def flop_state(self, name):
        if name not in self.state:
            self.state[name] = self.random.getrandbits(WIDTH)
        return self.state[name]

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            result = self.flop_state("port " + net)
        else:
            name, pin = source
            master, pins = self.cells[name]
            if master.startswith("TIEHI"):
                result = MASK
            elif master.startswith("TIELO"):
                result = 0
            elif SEQUENTIAL.match(master) or master not in self.functions:
                state = self.flop_state(name)
                result = (~state & MASK) if pin == "QN" else state
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if p not in self.functions[master]}
                result = eval(self.functions[master][pin], {}, {"v": inputs}) & MASK
        self.memo[net] = result
        return result

    def reset(self):
        self.memo = {}
        self.forced = {}


def find_flop(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} cells match {pattern}: {' '.join(found[:4])}")
    return found[0]


def fan_in(cells, driver, functions, net, depth):
    """Nets and cells in the combinational fan-in of a net, to a depth."""
    nets, found = {net: 0}, []
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for each in frontier:
            source = driver.get(each)
            if source is None:
                continue
            master, pins = cells[source[0]]
            if SEQUENTIAL.match(master) or master not in functions:
                continue
            found.append(source[0])
            for pin, other in pins.items():
                if pin not in functions[master] and other not in nets:
                    nets[other] = level
                    following.append(other)
        frontier = following
    return nets, found


# the change of one register

def bias_address(cone, cells, bits, hit):
    """Address flops random, with a quarter of the vectors on the decoded addresses."""
    names = [find_flop(cells, rf"u_regs\.{bits}\[{index}\]\$\S*") for index in range(8)]
    choose = cone.random.getrandbits(WIDTH) & cone.random.getrandbits(WIDTH)
    pick = [cone.random.choice(hit) for _ in range(WIDTH)]
    for index, name in enumerate(names):
        free = cone.random.getrandbits(WIDTH)
        chosen = sum(((address >> index) & 1) << position for position, address in enumerate(pick))
        cone.state[name] = (free & ~choose | chosen & choose) & MASK
    return names


def address_value(cone, names):
    return [cone.state[name] for name in names]


def decode(values, addresses):
    result = 0
    for address in addresses:
        term = MASK
        for index, value in enumerate(values):
            term &= value if (address >> index) & 1 else ~value & MASK
        result |= term
    return result


def candidates(cells, functions, driver, cone, flop, target, terms):
    """Ways to make the register's new D from existing nets, fewest cells first: a net that already
    is the new D, or an OR term at one cell's pins on one net (NOR2 and INV for a term that is one
    net, AOI21 and INV for one that is the AND of two)."""
    d_net = cells[flop][1]["D"]
    nets, cone_cells = fan_in(cells, driver, functions, d_net, 6)
    found = []
    for net in nets:
        if net != d_net and cone.value(net) == target:
            found.append({"cells": [], "kind": "rewire", "pins": [(flop, "D")], "old": d_net, "new": net,
                          "inputs": [net]})

    near, near_cells = fan_in(cells, driver, functions, d_net, 3)
    sites = {(flop, d_net)}
    for name in near_cells:
        for pin, net in cells[name][1].items():
            if pin not in functions[cells[name][0]]:
                sites.add((name, net))
    for name, net in sorted(sites):
        if name == flop:
            site_pins = [(flop, "D")]
        else:
            site_pins = [(name, pin) for pin, other in cells[name][1].items()
                         if other == net and pin not in functions[cells[name][0]]]
        for term in terms:
            cone.reset()
            value = cone.value(net) | term_value(cone, term)
            result = value if name == flop else evaluate_with(cone, cells, functions, d_net, name, net, value)
            if result == target:
                kind = "nor2" if len(term) == 1 else "aoi21"
                found.append({"cells": [kind, "inv"], "kind": kind, "pins": site_pins, "old": net,
                              "new": None, "inputs": list(term) + [net]})
    cone.reset()
    return found


def term_value(cone, term):
    value = MASK
    for net in term:
        value &= cone.value(net)
    return value


def evaluate_with(cone, cells, functions, d_net, site, net, new_value):
    """D with the pins of one cell on one net given another value."""
    master, pins = cells[site]
    inputs = {p: (new_value if n == net else cone.value(n)) for p, n in pins.items() if p not in functions[master]}
    outputs = {}
    for pin, expression in functions[master].items():
        outputs[pins.get(pin)] = eval(expression, {}, {"v": inputs}) & MASK
    memo = {}
    for out_net, out_value in outputs.items():
        if out_net:
            memo[out_net] = out_value
    cone.reset()
    cone.memo.update(memo)
    return cone.value(d_net)


def address_nets(cells, functions, driver, loads, cone, names, target, depth):
    """Nets in the fan-out of the address flops whose value is the target decode."""
    found = []
    frontier = []
    for name in names:
        frontier += [net for pin, net in cells[name][1].items() if pin in ("QN", "Q")]
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for net in frontier:
            if target is None or cone.value(net) == target:
                found.append(net)
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if SEQUENTIAL.match(master) or master not in functions:
                    continue
                for out_pin in functions[master]:
                    out = pins.get(out_pin)
                    if out and out not in seen:
                        seen.add(out)
                        following.append(out)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output", help="folder for eco6_joins.tsv and eco6_plan.txt")
    parser.add_argument("--settings", required=True, help="the level's spare settings")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=6)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for name in ("eco6_joins.tsv", "eco6_plan.txt"):
        path = os.path.join(arguments.output, name)
        if os.path.exists(path):
            os.remove(path)

    functions = liberty_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    driver, loads = connect(cells, functions)
    report = [f"ECO 6 joins of {arguments.netlist}", ""]

    changes = (
        ("write", r"u_regs\.s_axil_bresp\[1\]\$\S*", "write_addr", [0x00, 0x08], r"u_regs\.write_open\$\S*"),
        ("read", r"u_regs\.s_axil_rdata\[0\]\$\S*", "read_addr", [0x00], r"u_regs\.read_open\$\S*"),
    )
    plans = {}
    for label, flop_pattern, bits, addresses, open_pattern in changes:
        cone = Cone(cells, functions, driver, arguments.seed)
        flop = find_flop(cells, flop_pattern)
        names = bias_address(cone, cells, bits, addresses)
        decoded = decode(address_value(cone, names), addresses)
        open_state = cone.flop_state(find_flop(cells, open_pattern))
        reset_state = cone.flop_state(find_flop(cells, r"u_lite_reset\.stage2\$\S*"))
        condition = open_state & reset_state if label == "write" else open_state
        d_net = cells[flop][1]["D"]
        old = cone.value(d_net)
        target = old | (condition & decoded)
        if target == old:
            fail(f"{label}: no vector reaches the change")

        # the decode as one net, or as two whose AND it is, and nets that are the condition
        term_nets = address_nets(cells, functions, driver, loads, cone, names, decoded, 6)
        supersets = [net for net in address_nets(cells, functions, driver, loads, cone, names, None, 6)
                     if cone.value(net) & decoded == decoded and cone.value(net) != MASK]
        pairs = [(a, b) for i, a in enumerate(supersets) for b in supersets[i + 1:]
                 if cone.value(a) & cone.value(b) == decoded]
        condition_nets = [net for net in fan_in(cells, driver, functions, d_net, 6)[0]
                          if cone.value(net) == condition]
        terms = [(net,) for net in term_nets] + pairs
        terms += [(c, t) for c in condition_nets for t in term_nets]
        options = candidates(cells, functions, driver, cone, flop, target, terms)
        report.append(f"{label}: register {flop}, D net {d_net}")
        report.append(f"  decode nets {' '.join(term_nets) or 'none'}; pairs {len(pairs)}; "
                      f"condition nets {' '.join(condition_nets) or 'none'}")
        if not options:
            fail(f"{label}: no way found to make the new D from existing nets")
        plans[label] = options
        for option in options[:12]:
            report.append(f"  option {option['kind']}: cells {len(option['cells'])}, pins "
                          + " ".join(f"{n}/{p}" for n, p in option["pins"])
                          + f" from {option['old']}, inputs {' '.join(option['inputs'])}")
        report.append("")

    write_outputs(arguments, cells, driver, plans, report)


def write_outputs(arguments, cells, driver, plans, report):
    mix, tie_of, reach, flop_masters = spare_check.spare_settings(arguments.settings)
    macros = spare_check.read_lefs(arguments.lefs)
    level = spare_check.read_def(arguments.def_file, macros, ["*"])
    problems = []
    groups, centres = spare_check.check_groups(level, mix, problems)
    flops = {name: c for name, c in level["components"].items()
             if c and c["place"] and not spare_check.SPARE.match(name)
             and any(re.fullmatch(p.replace("*", ".*"), c["master"]) for p in flop_masters)}
    place = {name.replace("\\", ""): c["centre"] for name, c in level["components"].items() if c and c.get("centre")}

    def places(option):
        points = {driver[net][0]: place[driver[net][0]] for net in option["inputs"] if net in driver}
        points.update({name: place[name] for name, _ in option["pins"]})
        return points.values()

    def wire(centre, option):
        return sum(abs(x - centre[0]) + abs(y - centre[1]) for x, y in places(option))

    def reach_without(taken):
        kept = {g: c for g, c in centres.items() if g not in taken}
        beyond = []
        for name, component in flops.items():
            x, y = component["centre"]
            if not any(abs(x - cx) + abs(y - cy) <= reach + 1e-9 for cx, cy in kept.values()):
                beyond.append(name)
        return beyond

    # fewest cells first, then the least wire to the nearest group
    roles = {"nor2": "nor2", "aoi21": "aoi21"}
    best = {}
    for label, options in plans.items():
        best[label] = min(options, key=lambda o: (len(o["cells"]), min(wire(c, o) for c in centres.values())
                                                  if o["cells"] else 0.0))
    needs = [label for label, option in best.items() if option["cells"]]

    # one group for every change where the roles allow, the one whose loss leaves the fewest flops
    # beyond the reach of another complete group, among those within the wire budget
    group = None
    report.append("groups by wire, for the changes that need spares")
    if needs:
        if len({roles[best[label]["kind"]] for label in needs}) != len(needs):
            fail("two changes need the same role of one group")
        scored = []
        for name, centre in centres.items():
            total = sum(wire(centre, best[label]) for label in needs)
            scored.append((total, name, len(reach_without({name}))))
        scored.sort()
        for total, name, lost in scored:
            report.append(f"  {name}: {total:.1f} um for all, without it {lost} flops beyond {reach:g} um of "
                          "every other complete group")
        within = [entry for entry in scored if entry[0] <= WIRE_BUDGET_UM]
        if not within:
            fail(f"no complete group within {WIRE_BUDGET_UM:g} um of wire")
        group = min(within, key=lambda entry: (entry[2], entry[0]))[1]
        report.append(f"group {group}: the fewest flops left beyond reach within {WIRE_BUDGET_UM:g} um of wire")
    report.append("")
    with open(os.path.join(arguments.output, "eco6_joins.tsv"), "w") as handle:
        handle.write("change\tstep\tinstance\tpin\tnet\n")
        for label, option in best.items():
            if option["kind"] == "rewire":
                for name, pin in option["pins"]:
                    handle.write(f"{label}\tmove\t{name}\t{pin}\t{option['new']}\n")
                continue
            gate = f"spare_{group}_{option['kind']}"
            inverter = f"spare_{group}_inv{needs.index(label)}"
            gate_net = f"eco6_{label}_n"
            out_net = f"eco6_{label}"
            if option["kind"] == "nor2":
                inputs = [("A", option["inputs"][0]), ("B", option["inputs"][1])]
            else:
                inputs = [("A1", option["inputs"][0]), ("A2", option["inputs"][1]), ("B", option["inputs"][2])]
            for pin, net in inputs:
                handle.write(f"{label}\tmove\t{gate}\t{pin}\t{net}\n")
            handle.write(f"{label}\tmove\t{gate}\tY\t{gate_net}\n")
            handle.write(f"{label}\tmove\t{inverter}\tA\t{gate_net}\n")
            handle.write(f"{label}\tmove\t{inverter}\tY\t{out_net}\n")
            for name, pin in option["pins"]:
                handle.write(f"{label}\tmove\t{name}\t{pin}\t{out_net}\n")
            centre = centres[group]
            length = wire(centre, option)
            low = length * WIRE_FF_PER_UM[0] * SLOPE_PS_PER_FF[0]
            high = length * WIRE_FF_PER_UM[1] * SLOPE_PS_PER_FF[1]
            report.append(f"{label}: {gate} and {inverter}, group {group} at {centre[0]:.2f} {centre[1]:.2f}, "
                          f"{length:.1f} um of wire to the pins it joins, {low:.0f} to {high:.0f} ps at SS")
    lost = reach_without({group} if group else set())
    report.append(f"group taken {group or 'none'}; flops beyond {reach:g} um of every other complete group: "
                  f"{len(lost)} {' '.join(lost)}")
    with open(os.path.join(arguments.output, "eco6_plan.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
