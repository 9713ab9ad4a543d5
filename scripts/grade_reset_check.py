#!/usr/bin/env python3
"""Reset paths of a top from scripts/grade_reset_paths.tcl against the bounds that its functional
constraints state: a maximum delay less the port's output delay, or an input delay on a clock."""
import argparse
import fnmatch
import re
import sys

COLUMNS = ["from", "to", "scene", "check", "timed_by", "input_ps", "launch_ps", "delay_ps", "inside_ps", "slack_ps"]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
TEST_SCENES = ["shift_FF", "capture_FF"]
FUNC_SCENE = "func_SS"


def fail(message):
    sys.exit(f"reset check: {message}")


# SDC

def statements(path):
    """Commands of an SDC with their continued lines joined, each with the number of its first line."""
    command = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not command and (not line or line.startswith("#")):
                continue
            if not command:
                start = number
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            yield start, command + line
            command = ""
    if command:
        fail(f"{path} line {start}: the last command goes on past the end")


def port_list(text, variables):
    """The ports that an argument names: [get_ports X], [get_ports {X Y}] or $NAME."""
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables or variables[name][0] != "ports":
            return None
        return variables[name][1]
    match = re.fullmatch(r'\[get_ports (\{[^}]*\}|\S+)( -filter "direction == (input|output)")?\]', text)
    if not match:
        return None
    patterns = match.group(1).strip("{}").split()
    return (patterns, match.group(3))


def matches(ports, name, direction):
    patterns, wanted = ports
    return (wanted is None or wanted == direction) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def arguments_of(line):
    """Words of a command, with bracketed and braced groups kept whole."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        quoted = False
        while index < len(line):
            char = line[index]
            if char == '"':
                quoted = not quoted
            elif not quoted and char in "[{":
                depth += 1
            elif not quoted and char in "]}":
                depth -= 1
            elif not quoted and depth == 0 and char.isspace():
                break
            index += 1
        words.append(line[start:index])
    return words


def read_constraints(path):
    variables = {}
    bounds = []
    outputs = []
    inputs = []
    for number, line in statements(path):
        where = f"{path} line {number}"
        words = arguments_of(line)
        command = words[0]
        if command == "set" and len(words) == 3:
            ports = port_list(words[2], {})
            clock = re.fullmatch(r"\[at_mean_arrival (\S+)\]", words[2])
            if ports:
                variables[words[1]] = ("ports", ports)
            elif clock:
                variables[words[1]] = ("clock", clock.group(1))
        elif command == "set_max_delay":
            rest = [word for word in words[2:] if word != "-ignore_clock_latency"]
            options = dict(zip(rest[0::2], rest[1::2]))
            if not NUMBER.match(words[1]) or len(rest) % 2 or "-from" not in options:
                fail(f"{where}: unread set_max_delay: {line[:80]}")
            start = port_list(options["-from"], variables)
            if "-to" not in options:
                end = "any"
            elif re.fullmatch(r"\[all_registers( -\w+)*\]", options["-to"]):
                end = "registers"
            elif re.fullmatch(r"\[get_pins (-hierarchical )?[^\s\[\]{}$]+\]", options["-to"]):
                end = "pins"
            else:
                end = port_list(options["-to"], variables)
            if start is None or end is None:
                fail(f"{where}: unread ports of set_max_delay: {line[:80]}")
            bounds.append((float(words[1]), start, end, number))
        elif command in ("set_output_delay", "set_input_delay"):
            if len(words) != 5 or not words[1].startswith("{*}$") or words[2] not in ("-max", "-min") \
                    or not NUMBER.match(words[3]):
                fail(f"{where}: unread {command}: {line[:80]}")
            reference = variables.get(words[1][4:])
            ports = port_list(words[4], variables)
            if reference is None or reference[0] != "clock" or ports is None:
                fail(f"{where}: unread clock or ports of {command}: {line[:80]}")
            if words[2] == "-max":
                (outputs if command == "set_output_delay" else inputs).append(
                    (float(words[3]), reference[1], ports, number))
    return bounds, outputs, inputs


def latest(entries, name, direction):
    found = None
    for entry in entries:
        if matches(entry[2], name, direction):
            found = entry
    return found


def expected(constraints, start, end):
    """What times the path in func, its input delay, the time left inside for a maximum delay, and where."""
    bounds, outputs, inputs = constraints
    given = latest(inputs, start, "input")
    input_delay = given[0] if given else 0.0
    named = [bound for bound in bounds if matches(bound[1], start, "input") and bound[2] not in ("any", "registers", "pins")
             and matches(bound[2], end, "output")]
    general = [bound for bound in bounds if matches(bound[1], start, "input") and bound[2] == "any"]
    if named or general:
        value, _, _, line = (named or general)[-1]
        output = latest(outputs, end, "output")
        if output is None:
            return None
        inside = value - output[0] - input_delay
        return ("max_delay", input_delay, inside, f"line {line}: {value:g} ps less {output[0]:g} ps of output delay"
                + (f" and {input_delay:g} ps of input delay" if input_delay else "") + f" leaves {inside:.1f} ps inside")
    if given is None:
        return None
    return (given[1], input_delay, None, f"line {given[3]}: {input_delay:g} ps of input delay on {given[1]}")


# table

def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[0] != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} unparsed: {' '.join(fields)}")
        row = dict(zip(COLUMNS, fields))
        values = [row[column] for column in COLUMNS[5:]]
        if row["timed_by"] == "none":
            if any(value != "none" for value in values):
                fail(f"{path} line {number} unparsed: {' '.join(fields)}")
            row["path"] = False
        else:
            if not all(NUMBER.match(value) for value in values):
                fail(f"{path} line {number} unparsed: {' '.join(fields)}")
            for column in COLUMNS[5:]:
                row[column] = float(row[column])
            row["path"] = True
        key = (row["from"], row["to"], row["scene"])
        if key in rows:
            fail(f"{path} line {number}: {' '.join(key)} is listed twice")
        rows[key] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="reset_paths.txt of scripts/grade_reset_paths.tcl")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--ends", nargs="+", required=True, help="FROM:TO, each reset pin and a port it gates")
    parser.add_argument("--open-in-test", nargs="*", default=[],
                        help="reset pins whose paths to their ports the test modes block")
    arguments = parser.parse_args()

    constraints = read_constraints(arguments.sdc)
    rows = read_table(arguments.table)
    pairs = []
    for entry in arguments.ends:
        start, _, end = entry.partition(":")
        if not end:
            fail(f"{entry} is not FROM:TO")
        pairs.append((start, end))
    wanted = {(start, end, scene) for start, end in pairs for scene in [FUNC_SCENE] + TEST_SCENES}
    problems = [f"{' '.join(key)}: not in the table" for key in sorted(wanted - set(rows))]
    problems += [f"{' '.join(key)}: not a reset path of the check" for key in sorted(set(rows) - wanted)]

    print(f"{'from':<11} {'to':<15} {'scene':<11} {'timed by':<10} {'input':>7} {'delay':>7} {'inside':>7} "
          f"{'slack':>7}  bound of {arguments.sdc}")
    for start, end in pairs:
        bound = expected(constraints, start, end)
        for scene in [FUNC_SCENE] + TEST_SCENES:
            row = rows.get((start, end, scene))
            if row is None:
                continue
            stated = ""
            if scene == FUNC_SCENE:
                if bound is None:
                    problems.append(f"{start} to {end}: no bound in {arguments.sdc}")
                else:
                    stated = bound[3]
            if not row["path"]:
                print(f"{start:<11} {end:<15} {scene:<11} {'no path':<10}")
                if scene == FUNC_SCENE or start not in arguments.open_in_test:
                    problems.append(f"{start} to {end} in {scene}: no path")
                continue
            print(f"{start:<11} {end:<15} {scene:<11} {row['timed_by']:<10} {row['input_ps']:7.1f} "
                  f"{row['delay_ps']:7.1f} {row['inside_ps']:7.1f} {row['slack_ps']:7.1f}  {stated}")
            if row["slack_ps"] < 0:
                problems.append(f"{start} to {end} in {scene} has slack {row['slack_ps']:.1f} ps")
            if scene != FUNC_SCENE or bound is None:
                continue
            if row["timed_by"] != bound[0]:
                problems.append(f"{start} to {end} in {scene} is timed by {row['timed_by']}, the constraints "
                                f"time it by {bound[0]}")
            elif abs(row["input_ps"] - bound[1]) > 0.05:
                problems.append(f"{start} to {end} in {scene} has {row['input_ps']:.1f} ps of input delay, the "
                                f"constraints state {bound[1]:.1f} ps")
            elif bound[2] is not None and abs(row["inside_ps"] - bound[2]) > 0.05:
                problems.append(f"{start} to {end} in {scene} leaves {row['inside_ps']:.1f} ps inside, the "
                                f"constraints state {bound[2]:.1f} ps")

    for problem in problems:
        print(f"FAIL reset {problem}")
    print(f"result: {'FAIL' if problems else 'PASS'}, {len(rows)} rows for {len(pairs)} ports")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
