#!/usr/bin/env python3
"""Spare check of one level's routed DEF: groups, reach of the flops, ties and open outputs."""
import argparse
import collections
import fnmatch
import os
import re
import sys

SPARE = re.compile(r"spare_(g\d{2,})_(\w+)$")
TIE_NET = re.compile(r"spare_(g\d{2,})_low_(\w+)$")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
CLASSES = {"logic", "flop", "none"}


def fail(message):
    sys.exit(f"spare_check: {message}")


def group_number(group):
    return int(group[1:])


# settings

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                fail(f"{where}: unbalanced braces")
            words.append(text[index + 1:end - 1])
            index = end
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[index:end]
        if any(char in word for char in '[]$\\{}";'):
            fail(f"{where}: cannot read '{word}' without substitution")
        words.append(word)
        index = end
    return words


def read_settings(path, values, depth=0):
    if depth > 4:
        fail(f"{path}: sources nest too deep")
    if not os.path.isfile(path):
        fail(f"settings file {path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    command = ""
    start = 0
    for number, line in enumerate(lines, start=1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        command += line + "\n"
        # a command goes on while its braces are open
        if command.count("{") - command.count("\\{") > command.count("}") - command.count("\\}"):
            continue
        where = f"{path} line {start}"
        words = tcl_words(command, where)
        command = ""
        if words[0] == "set" and len(words) == 3:
            values[words[1]] = words[2]
        elif words[0] == "source" and len(words) == 2:
            read_settings(words[1], values, depth + 1)
        elif words[0] == "proc" and len(words) == 4:
            continue
        else:
            fail(f"{where}: cannot read '{' '.join(words)[:60]}'")
    if command:
        fail(f"{path} line {start}: unbalanced braces")
    return values


def spare_settings(path):
    values = read_settings(path, {})
    for name in ("spare_mix", "spare_tie_of", "spare_reach", "spare_flop_masters"):
        if name not in values:
            fail(f"{path}: {name} is not set")
    where = f"{path}: spare_mix"
    mix_words = tcl_words(values["spare_mix"], where)
    if not mix_words or len(mix_words) % 3:
        fail(f"{where} is not a list of role, cell and class")
    mix = {}
    for index in range(0, len(mix_words), 3):
        role, master, kind = mix_words[index:index + 3]
        if role in mix or not re.fullmatch(r"\w+", role) or kind not in CLASSES:
            fail(f"{where}: cannot read the entry {role} {master} {kind}")
        mix[role] = (master, kind)
    tie_words = tcl_words(values["spare_tie_of"], f"{path}: spare_tie_of")
    if not tie_words or len(tie_words) % 2:
        fail(f"{path}: spare_tie_of is not a list of class and tie role")
    tie_of = dict(zip(tie_words[0::2], tie_words[1::2]))
    for kind in {kind for master, kind in mix.values()} - {"none"}:
        if kind not in tie_of:
            fail(f"{path}: no tie role for the class {kind}")
    for kind, role in tie_of.items():
        if role not in mix or mix[role][1] != "none":
            fail(f"{path}: the tie of {kind}, {role}, is not a role of class none in spare_mix")
    if len(set(tie_of.values())) != len(tie_of):
        fail(f"{path}: one tie role serves two classes")
    try:
        reach = float(values["spare_reach"])
    except ValueError:
        fail(f"{path}: spare_reach '{values['spare_reach']}' is not a number")
    if reach <= 0:
        fail(f"{path}: spare_reach must be positive")
    flop_masters = tcl_words(values["spare_flop_masters"], f"{path}: spare_flop_masters")
    if not flop_masters:
        fail(f"{path}: spare_flop_masters is empty")
    return mix, tie_of, reach, flop_masters


# cells

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        found = 0
        macro = pin = skip = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skip:
                    if words == ["END", skip]:
                        skip = None
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skip = words[0]
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "size": None, "pins": {}}
                    continue
                if pin is None:
                    if words == ["END", macro["name"]]:
                        if macro["size"] is None:
                            fail(f"{path} line {number}: MACRO {macro['name']} has no SIZE")
                        macros[macro["name"]] = macro
                        found += 1
                        macro = None
                    elif words[0] == "SIZE":
                        if len(words) < 4 or words[2] != "BY":
                            fail(f"{path} line {number}: cannot read '{line.strip()}'")
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN" and len(words) == 2:
                        pin = {"direction": None, "use": "SIGNAL"}
                        pin_name = words[1]
                elif words == ["END", pin_name]:
                    macro["pins"][pin_name] = pin
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
        if macro is not None:
            fail(f"{path}: MACRO {macro['name']} has no END")
        if not found:
            fail(f"{path} holds no MACRO")
    return macros


def signal_pins(macro, direction):
    return [name for name, pin in sorted(macro["pins"].items())
            if pin["use"] not in SUPPLY_USES and pin["direction"] == direction]


# routed DEF

def read_components(lines, count, units, macros, flop_masters, masters=None):
    components = {}
    unknown = collections.Counter()
    statement = []
    for number, line in lines:
        words = line.split()
        if words == ["END", "COMPONENTS"]:
            break
        statement += words
        if not statement or statement[-1] != ";":
            continue
        where = f"line {number}"
        component = parse_component(statement, where)
        statement = []
        name, master = component["name"], component["master"]
        if name in components:
            fail(f"{where}: component {name} is listed twice")
        if master not in macros:
            unknown[master] += 1
        component["flop"] = any(fnmatch.fnmatchcase(master, pattern) for pattern in flop_masters)
        if masters is not None:
            masters[name] = master
        if component["flop"] or SPARE.match(name):
            components[name] = component
        else:
            components[name] = None
    else:
        fail("the COMPONENTS section has no END")
    if statement:
        fail(f"unparsed component statement: {' '.join(statement)[:80]}")
    if len(components) != count:
        fail(f"COMPONENTS says {count} components and {len(components)} were read")
    if unknown:
        listed = ", ".join(f"{master} ({number})" for master, number in unknown.most_common(5))
        fail(f"{sum(unknown.values())} components of masters in no LEF: {listed}")

    # centres and lower-left corners in um
    for component in components.values():
        if component is None or component["place"] is None:
            continue
        x, y, orientation = component["place"]
        width, height = macros[component["master"]]["size"]
        if orientation in TURNED:
            width, height = height, width
        component["corner"] = (x / units, y / units)
        component["centre"] = (x / units + width / 2, y / units + height / 2)
    return components


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-":
        fail(f"{where}: unparsed component statement: {' '.join(words)[:80]}")
    component = {"name": words[1], "master": words[2], "place": None}
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            fail(f"{where}: unparsed component statement: {' '.join(words)[:80]}")
        keyword = words[index + 1]
        index += 2
        arguments = []
        while index < end and words[index] != "+":
            arguments.append(words[index])
            index += 1
        if keyword in ("PLACED", "FIXED", "COVER"):
            if (len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")"
                    or not re.fullmatch(r"-?\d+", arguments[1]) or not re.fullmatch(r"-?\d+", arguments[2])
                    or arguments[4] not in ORIENTATIONS):
                fail(f"{where}: unparsed placement of {words[1]}: {' '.join(arguments)}")
            component["place"] = (int(arguments[1]), int(arguments[2]), arguments[4])
        elif keyword == "UNPLACED" and not arguments:
            continue
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT") and len(arguments) == 1:
            continue
        elif keyword in ("HALO", "ROUTEHALO", "REGION", "PROPERTY") and arguments:
            continue
        else:
            fail(f"{where}: unparsed component statement: {' '.join(words)[:80]}")
    return component


def read_nets(lines, section, count, spares, nets, pin_nets, wildcards, supplies):
    read = 0
    net = None
    for number, line in lines:
        if net is None:
            words = line.split()
            if words == ["END", section]:
                break
            if len(words) < 2 or words[0] != "-":
                fail(f"line {number}: unparsed {section} statement: {line.strip()[:80]}")
            net = {"name": words[1], "section": section, "use": "SIGNAL", "pins": []}
            pending = words[2:]
            wiring = False
        elif wiring:
            # past the connections only the use and the end of the statement matter
            text = line.rstrip()
            if " USE " in text:
                words = text.split()
                if words.index("USE") + 1 < len(words):
                    net["use"] = words[words.index("USE") + 1]
            if ";" in text:
                if not text.endswith(";") or text.count(";") > 1:
                    fail(f"line {number}: unparsed {section} statement of {net['name']}: {text.strip()[:80]}")
                read += 1
                keep_net(net, spares, nets, pin_nets, wildcards, supplies)
                net = None
            continue
        else:
            pending += line.split()
        done, wiring, pending = net_head(pending, net, f"line {number}")
        if done:
            read += 1
            keep_net(net, spares, nets, pin_nets, wildcards, supplies)
            net = None
    else:
        fail(f"the {section} section has no END")
    if net is not None:
        fail(f"the {section} statement of {net['name']} has no end")
    if read != count:
        fail(f"{section} says {count} nets and {read} were read")


def net_head(words, net, where):
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            if ")" not in words[index:]:
                return False, False, words[index:]
            close = words.index(")", index)
            group = words[index + 1:close]
            if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                group = group[:2]
            if len(group) != 2:
                fail(f"{where}: unparsed connection of {net['name']}: ( {' '.join(group)} )")
            net["pins"].append(tuple(group))
            index = close + 1
        elif word == "+":
            rest = words[index:]
            if "USE" in rest[:-1]:
                net["use"] = rest[rest.index("USE") + 1]
            if ";" in rest[:-1]:
                fail(f"{where}: unparsed statement of {net['name']}")
            return rest[-1] == ";", True, []
        elif word == ";" and index == len(words) - 1:
            return True, False, []
        else:
            fail(f"{where}: unparsed statement of {net['name']}: {' '.join(words[index:])[:80]}")
    return False, False, []


def keep_net(net, spares, nets, pin_nets, wildcards, supplies):
    name = net["name"]
    if net["section"] == "SPECIALNETS" or net["use"] in SUPPLY_USES:
        supplies.add(name)
    touched = TIE_NET.match(name) is not None
    for instance, pin in net["pins"]:
        if instance == "*":
            wildcards[pin].append(name)
        elif instance in spares:
            pin_nets[(instance, pin)].append(name)
            touched = True
    if touched:
        if name in nets:
            fail(f"net {name} is listed twice")
        nets[name] = net


def read_def(path, macros, flop_masters, masters=None):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    design = units = components = None
    spares = {}
    nets = {}
    pin_nets = collections.defaultdict(list)
    wildcards = collections.defaultdict(list)
    supplies = set()
    sections = set()
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) == 3:
                design = words[1]
            elif keyword == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not words[3].isdigit():
                    fail(f"line {number}: cannot read '{line.strip()}'")
                units = int(words[3])
            elif keyword in ("COMPONENTS", "NETS", "SPECIALNETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    fail(f"line {number}: cannot read '{line.strip()}'")
                if keyword in sections:
                    fail(f"line {number}: a second {keyword} section")
                sections.add(keyword)
                if keyword == "COMPONENTS":
                    if units is None:
                        fail("COMPONENTS come before UNITS")
                    components = read_components(lines, int(words[1]), units, macros, flop_masters, masters)
                    spares = {name: component for name, component in components.items()
                              if component is not None and SPARE.match(name)}
                else:
                    if components is None:
                        fail(f"{keyword} come before COMPONENTS")
                    read_nets(lines, keyword, int(words[1]), spares, nets, pin_nets, wildcards, supplies)
            elif words == ["END", "DESIGN"]:
                ended = True
                break
    if not ended:
        fail(f"{path} has no END DESIGN")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in sections:
            fail(f"{path} has no {keyword} section")
    return {"design": design, "units": units, "components": components, "spares": spares, "nets": nets,
            "pin_nets": pin_nets, "wildcards": wildcards, "supplies": supplies, "masters": masters}


def read_used(path):
    if not os.path.isfile(path):
        fail(f"used list {path} is missing")
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            name = line.strip()
            if not SPARE.match(name):
                fail(f"{path} line {number}: '{name}' is not a spare instance")
            if name in used:
                fail(f"{path} line {number}: {name} is listed twice")
            used.add(name)
    if not used:
        fail(f"used list {path} is empty")
    return used


# checks

def check_groups(level, mix, problems, used=()):
    groups = collections.defaultdict(dict)
    for name, component in level["spares"].items():
        group, role = SPARE.match(name).groups()
        if role not in mix:
            problems.append(f"FAIL spare {name}: the role {role} is not in the mix")
            continue
        if component["place"] is None:
            problems.append(f"FAIL spare {name}: not placed")
        groups[group][role] = component
    used_groups = {SPARE.match(name).group(1) for name in used}
    complete = []
    for group in sorted(groups, key=group_number):
        cells = groups[group]
        missing = [role for role in mix if role not in cells]
        wrong = [f"{role} is {cells[role]['master']}" for role in mix
                 if role in cells and cells[role]["master"] != mix[role][0]]
        unplaced = [role for role in cells if cells[role]["place"] is None]
        if missing or wrong or unplaced:
            reasons = []
            if missing:
                reasons.append("no " + ", ".join(missing))
            if wrong:
                reasons.append(", ".join(wrong))
            if unplaced:
                reasons.append("unplaced " + ", ".join(unplaced))
            problems.append(f"FAIL group {group}: incomplete, " + "; ".join(reasons))
        elif group not in used_groups:
            complete.append(group)
    centres = {}
    for group in complete:
        points = [cell["centre"] for cell in groups[group].values()]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return groups, centres


def check_reach(level, centres, reach, flop_masters, problems, beyond_fails=True):
    flops = {name: component for name, component in level["components"].items()
             if component is not None and component["flop"] and not SPARE.match(name)}
    reached = collections.Counter()
    sole = collections.Counter()
    beyond = []
    worst = None
    if not flops:
        problems.append(f"FAIL reach: no flop matches {' '.join(flop_masters)}")
    if not centres:
        problems.append("FAIL reach: no complete group")
    for name in sorted(flops):
        flop = flops[name]
        if flop["place"] is None:
            problems.append(f"FAIL reach {name}: the flop is not placed")
            continue
        x, y = flop["centre"]
        nearest = None
        within = []
        for group, (cx, cy) in centres.items():
            distance = abs(x - cx) + abs(y - cy)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, group)
            if distance <= reach + 1e-9:
                within.append(group)
        for group in within:
            reached[group] += 1
        if len(within) == 1:
            sole[within[0]] += 1
        if nearest is None:
            continue
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
        if not within:
            beyond.append((nearest[0], name, nearest[1]))
    beyond.sort(reverse=True)
    if beyond and beyond_fails:
        problems.append(f"FAIL reach: {len(beyond)} of {len(flops)} flops beyond {reach:g} um of every complete group")
        for distance, name, group in beyond[:20]:
            problems.append(f"FAIL reach {name}: {distance:.3f} um from {group}")
        if len(beyond) > 20:
            problems.append(f"FAIL reach: and {len(beyond) - 20} more")
    return flops, worst, reached, sole, beyond


def pin_places(level, instance, pin):
    return level["pin_nets"].get((instance, pin), []) + level["wildcards"].get(pin, [])


def check_used(level, macros, instance, inputs, outputs, problems, figures):
    nets = level["nets"]
    supplies = level["supplies"]

    def direction(item):
        instance, pin = item
        if instance == "PIN":
            return "PORT"
        master = level["masters"].get(instance)
        return macros[master]["pins"].get(pin, {}).get("direction") if master in macros else None

    def others(net, pin, wanted):
        if net not in nets:
            return []
        return [item for item in nets[net]["pins"] if item != (instance, pin) and direction(item) in wanted]

    found = []
    tied = unloaded = 0
    for pin in inputs:
        figures["used inputs"] += 1
        places = pin_places(level, instance, pin)
        if not places:
            found.append(f"FAIL used input {instance}/{pin}: no net")
        if len(places) > 1:
            found.append(f"FAIL used input {instance}/{pin}: on {len(places)} nets, {', '.join(places)}")
        for net in places:
            if net in supplies:
                found.append(f"FAIL used input {instance}/{pin}: on the supply net {net}")
            elif TIE_NET.match(net):
                tied += 1
                found.append(f"FAIL used input {instance}/{pin}: on the tie net {net}")
            elif not others(net, pin, ("OUTPUT", "INOUT", "PORT")):
                found.append(f"FAIL used input {instance}/{pin}: on {net}, which nothing drives")
    for pin in outputs:
        figures["used outputs"] += 1
        places = pin_places(level, instance, pin)
        if not places:
            unloaded += 1
            found.append(f"FAIL used output {instance}/{pin}: no net")
        for net in places:
            if net in supplies or TIE_NET.match(net):
                found.append(f"FAIL used output {instance}/{pin}: on {'the supply net' if net in supplies else 'the tie net'} "
                             f"{net}")
            elif not others(net, pin, ("INPUT", "INOUT", "PORT")):
                unloaded += 1
                found.append(f"FAIL used output {instance}/{pin}: on {net} without a load")
    if tied == len(inputs) and unloaded == len(outputs):
        problems.append(f"FAIL used {instance}: still a spare, every input on a tie net and every output without a load")
    problems.extend(found)


def check_ties(level, macros, groups, mix, tie_of, problems, used=()):
    nets = level["nets"]
    supplies = level["supplies"]
    tie_role_of = {role: kind for kind, role in tie_of.items()}
    figures = collections.Counter()
    tie_nets = {}

    def other_pins(net, instance, pin):
        if net not in nets:
            return [("*", pin)]
        return [item for item in nets[net]["pins"] if item != (instance, pin)]

    for group in sorted(groups, key=group_number):
        cells = groups[group]
        for role, cell in cells.items():
            instance = cell["name"]
            macro = macros[cell["master"]]
            kind = mix[role][1]
            inputs = signal_pins(macro, "INPUT")
            outputs = signal_pins(macro, "OUTPUT") + signal_pins(macro, "INOUT")
            unknown = [name for name, pin in macro["pins"].items()
                       if pin["use"] not in SUPPLY_USES and pin["direction"] not in ("INPUT", "OUTPUT", "INOUT")]
            if unknown:
                problems.append(f"FAIL spare {instance}: {cell['master']} pins without a direction: {', '.join(unknown)}")

            # a used spare has left its tie for functional nets
            if instance in used:
                check_used(level, macros, instance, inputs, outputs, problems, figures)
                continue

            # inputs on their own group's tie
            if inputs and kind == "none":
                problems.append(f"FAIL spare {instance}: inputs {', '.join(inputs)} and no tie class")
            own = f"spare_{group}_low_{kind}"
            for pin in inputs if kind != "none" else []:
                figures["inputs"] += 1
                places = pin_places(level, instance, pin)
                if not places:
                    problems.append(f"FAIL input {instance}/{pin}: no net")
                for net in places:
                    tie = TIE_NET.match(net)
                    if net in supplies:
                        problems.append(f"FAIL input {instance}/{pin}: on the supply net {net}")
                    elif net == own:
                        figures["inputs tied"] += 1
                    elif tie and tie.group(1) != group:
                        problems.append(f"FAIL input {instance}/{pin}: on {net}, the tie net of group {tie.group(1)}")
                    else:
                        problems.append(f"FAIL input {instance}/{pin}: on {net}, not {own}")
                if len(places) > 1:
                    problems.append(f"FAIL input {instance}/{pin}: on {len(places)} nets, {', '.join(places)}")

            # the tie cell drives its class's net, every other output is open
            for pin in outputs:
                places = pin_places(level, instance, pin)
                if role in tie_role_of:
                    net = f"spare_{group}_low_{tie_role_of[role]}"
                    if places != [net]:
                        problems.append(f"FAIL tie {instance}/{pin}: on {', '.join(places) or 'no net'}, not {net}")
                    tie_nets[net] = (instance, pin, group, tie_role_of[role])
                    continue
                figures["outputs"] += 1
                loaded = [net for net in places if net in supplies or other_pins(net, instance, pin)]
                for net in loaded:
                    others = other_pins(net, instance, pin)
                    listed = "the supply" if net in supplies else ", ".join("/".join(item) for item in others[:3])
                    problems.append(f"FAIL output {instance}/{pin}: on {net} with {listed}")
                if not loaded:
                    figures["outputs open"] += 1
            if role in tie_role_of and len(outputs) != 1:
                problems.append(f"FAIL tie {instance}: {cell['master']} has {len(outputs)} outputs, not one")

    # each tie net holds its tie cell and the group's inputs of its class, nothing else
    for group in sorted(groups, key=group_number):
        for kind, role in tie_of.items():
            net = f"spare_{group}_low_{kind}"
            if not any(mix[member][1] == kind for member in groups[group]):
                continue
            if net not in nets:
                problems.append(f"FAIL tie net {net}: missing")
                continue
            figures["tie nets"] += 1
            if net in supplies:
                problems.append(f"FAIL tie net {net}: a supply net")
            driver = tie_nets.get(net, (f"spare_{group}_{role}", "?"))[:2]
            drivers = []
            for instance, pin in nets[net]["pins"]:
                if instance == "PIN":
                    problems.append(f"FAIL tie net {net}: holds the port {pin}")
                    continue
                component = level["components"].get(instance)
                master = macros[component["master"]] if component else None
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction in ("OUTPUT", "INOUT"):
                    drivers.append(f"{instance}/{pin}")
                if (instance, pin) == driver:
                    continue
                match = SPARE.match(instance)
                if not (match and match.group(1) == group and match.group(2) in mix
                        and mix[match.group(2)][1] == kind and direction == "INPUT"):
                    problems.append(f"FAIL tie net {net}: holds {instance}/{pin}, not an input of the group's "
                                    f"{kind} spares")
            if drivers != ["/".join(driver)]:
                problems.append(f"FAIL tie net {net}: driven by {', '.join(drivers) or 'nothing'}, "
                                f"not {'/'.join(driver)}")

    # nets named as ties that no group owns
    for net in sorted(nets):
        match = TIE_NET.match(net)
        if match and (match.group(1) not in groups or match.group(2) not in tie_of):
            problems.append(f"FAIL tie net {net}: no group {match.group(1)} or no class {match.group(2)}")
    return figures


# report

def beyond_lines(beyond, flops, reach):
    lines = [f"beyond: {len(beyond)} of {len(flops)} flops beyond {reach:g} um of every remaining complete group"]
    lines += [f"beyond {name}: {distance:.3f} um from {group}" for distance, name, group in beyond]
    return lines


def write_outputs(arguments, level, mix, tie_of, reach, flop_masters, groups, centres, reach_result, figures,
                  problems, used=()):
    flops, worst, reached, sole, beyond = reach_result
    spares = level["spares"]
    report = os.path.join(arguments.output, "spare_check.txt")
    listing = os.path.join(arguments.output, "spare_list.tsv")
    by_master = collections.Counter(cell["master"] for cell in spares.values())
    by_role = collections.Counter(SPARE.match(name).group(2) for name in spares)
    lines = [
        f"spare check of {level['design']}: {arguments.def_file}",
        f"settings {arguments.settings}: {len(mix)} cells a group, reach {reach:g} um, "
        f"flops {' '.join(flop_masters)}",
        "",
        f"spare cells {len(spares)} in {len(groups)} groups, {len(centres)} complete",
        "",
        "cells by type",
    ]
    used_groups = sorted({SPARE.match(name).group(1) for name in used}, key=group_number)
    if used:
        lines[4:4] = [f"used spares {len(used)}: {' '.join(sorted(used))}",
                      f"groups no longer complete: {' '.join(used_groups)}"]
    lines += [f"  {master:<24} {number:>5}" for master, number in sorted(by_master.items())]
    lines += ["", "cells by role"]
    lines += [f"  {role:<24} {by_role[role]:>5}" for role in mix]
    lines += [f"  {role:<24} {number:>5}" for role, number in sorted(by_role.items()) if role not in mix]
    lines += ["", f"flops {len(flops)}, reach {reach:g} um"]
    if worst:
        lines.append(f"worst {worst[1]}: {worst[0]:.3f} um from {worst[2]}")
    lines += ["", "group centre_x centre_y cells reached sole"]
    for group in sorted(groups, key=group_number):
        if group in centres:
            cx, cy = centres[group]
            lines.append(f"{group} {cx:.3f} {cy:.3f} {len(groups[group])} {reached[group]} {sole[group]}")
        elif group in used_groups:
            lines.append(f"{group} used - {len(groups[group])} - -")
        else:
            lines.append(f"{group} incomplete - {len(groups[group])} - -")
    lines += [
        "",
        f"ties: {figures['tie nets']} tie nets, {figures['inputs tied']} of {figures['inputs']} spare inputs "
        f"on their own group's tie, {figures['outputs open']} of {figures['outputs']} outputs open",
        "",
    ]
    if used:
        lines[-1:-1] = [f"used: {figures['used inputs']} inputs and {figures['used outputs']} outputs of the used "
                        f"spares on functional nets"]
        lines += beyond_lines(beyond, flops, reach) + [""]
    lines += problems
    lines.append(f"result: {'FAIL, ' + str(len(problems)) + ' problems' if problems else 'PASS'}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if problems:
        return report, None

    tie_role_of = {role: kind for kind, role in tie_of.items()}
    with open(listing, "w") as handle:
        handle.write("instance\tcell\trole\tgroup\tx\ty\torientation\ttie_net\n")
        for group in sorted(groups, key=group_number):
            for role in mix:
                cell = groups[group][role]
                kind = mix[role][1]
                if cell["name"] in used:
                    net = "used"
                elif role in tie_role_of:
                    net = f"spare_{group}_low_{tie_role_of[role]}"
                elif kind != "none":
                    net = f"spare_{group}_low_{kind}"
                else:
                    net = "open"
                x, y = cell["corner"]
                handle.write(f"{cell['name']}\t{cell['master']}\t{role}\t{group}\t{x:.3f}\t{y:.3f}\t"
                             f"{cell['place'][2]}\t{net}\n")
    return report, listing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("settings", help="the level's spare settings (flow/spares_LEVEL.tcl)")
    parser.add_argument("output", help="folder for spare_check.txt and spare_list.tsv")
    parser.add_argument("lefs", nargs="+", help="LEF files of every master in the DEF")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that a metal-only ECO took, one instance a line; their groups are no longer "
                             "complete, and flops beyond the reach of the other groups are listed, not failed")
    arguments = parser.parse_args()

    # old results never outlive a failed run
    os.makedirs(arguments.output, exist_ok=True)
    for name in ("spare_check.txt", "spare_list.tsv"):
        path = os.path.join(arguments.output, name)
        if os.path.exists(path):
            os.remove(path)

    mix, tie_of, reach, flop_masters = spare_settings(arguments.settings)
    used = read_used(arguments.used) if arguments.used else set()
    macros = read_lefs(arguments.lefs)
    for role, (master, kind) in mix.items():
        if master not in macros:
            fail(f"the {role} cell {master} is in no LEF")
    level = read_def(arguments.def_file, macros, flop_masters, {} if used else None)

    problems = [f"FAIL used {name}: no such spare in the DEF" for name in sorted(used - set(level["spares"]))]
    used &= set(level["spares"])
    groups, centres = check_groups(level, mix, problems, used)
    if not groups:
        problems.append("FAIL group: no spare cell in the DEF")
    reach_result = check_reach(level, centres, reach, flop_masters, problems, beyond_fails=not arguments.used)
    figures = check_ties(level, macros, groups, mix, tie_of, problems, used)
    report, listing = write_outputs(arguments, level, mix, tie_of, reach, flop_masters, groups, centres,
                                    reach_result, figures, problems, used)

    flops, worst, reached, sole, beyond = reach_result
    print(f"spare check of {level['design']}: {len(level['spares'])} spare cells in {len(groups)} groups, "
          f"{len(centres)} complete, {len(flops)} flops")
    if arguments.used:
        used_groups = sorted({SPARE.match(name).group(1) for name in used}, key=group_number)
        print(f"used {len(used)}: {' '.join(sorted(used))}; groups no longer complete: {' '.join(used_groups) or 'none'}")
    if worst:
        print(f"worst reach {worst[0]:.3f} um of {reach:g} um: {worst[1]} from {worst[2]}")
    if arguments.used:
        print("\n".join(beyond_lines(beyond, flops, reach)))
    for line in problems[:40]:
        print(line)
    if len(problems) > 40:
        print(f"and {len(problems) - 40} more in {report}")
    print(f"result: {'FAIL' if problems else 'PASS'}, report {report}" + (f", list {listing}" if listing else ""))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
