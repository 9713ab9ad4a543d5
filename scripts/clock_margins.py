#!/usr/bin/env python3
"""Worst setup and hold slack of each functional clock in the flat timing reports, against the margins."""
import argparse
import re
import sys

LINE = re.compile(r"^clock\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=flat_CORNER.rpt, one for each corner")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that each report must give")
    parser.add_argument("--setup", type=float, required=True, help="setup margin, ps")
    parser.add_argument("--hold", type=float, required=True, help="hold margin, ps")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.reports:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"clock margins: {entry} is not CORNER=REPORT")
        scene = f"func_{corner}"
        found = {}
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if not line.startswith("clock "):
                    continue
                match = LINE.match(line)
                if not match or match.group(1) != scene:
                    sys.exit(f"clock margins: {path} line {number} unparsed: {line.rstrip()}")
                clock = match.group(2)
                try:
                    setup, hold = float(match.group(3)), float(match.group(4))
                except ValueError:
                    sys.exit(f"clock margins: {path} line {number} unparsed: {line.rstrip()}")
                if clock in found:
                    sys.exit(f"clock margins: {path} reports {clock} twice")
                found[clock] = (setup, hold)

        for clock in arguments.clocks:
            if clock not in found:
                print(f"FAIL clock {scene} {clock}: no slack line in {path}")
                failures += 1
                continue
            setup, hold = found[clock]
            verdict = "PASS" if setup >= arguments.setup and hold >= arguments.hold else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} clock {scene:<8} {clock:<9} setup {setup:8.2f} (at least {arguments.setup:g})  "
                  f"hold {hold:8.2f} (at least {arguments.hold:g}) ps")
        extra = sorted(set(found) - set(arguments.clocks))
        if extra:
            print(f"FAIL clock {scene}: {path} reports other clocks: {' '.join(extra)}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
