#!/usr/bin/env python3
"""Worst setup and hold slack of each scene in the flat timing reports, against the release margins."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+setup WNS\s+(\S+)\s+TNS\s+(\S+)\s+hold WNS\s+(\S+)\s+TNS\s+(\S+)\s*$")
MODES = ["func", "shift", "capture"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=flat_CORNER.rpt, one for each corner")
    parser.add_argument("--setup", type=float, required=True, help="setup margin, ps")
    parser.add_argument("--hold", type=float, required=True, help="hold margin, ps")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.reports:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"margins: {entry} is not CORNER=REPORT")
        found = {}
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if "setup WNS" not in line:
                    continue
                match = LINE.match(line)
                if not match:
                    sys.exit(f"margins: {path} line {number} unparsed: {line.rstrip()}")
                scene = match.group(1)
                try:
                    setup, hold = float(match.group(2)), float(match.group(4))
                except ValueError:
                    sys.exit(f"margins: {path} line {number} unparsed: {line.rstrip()}")
                if scene in found:
                    sys.exit(f"margins: {path} reports {scene} twice")
                found[scene] = (setup, hold)

        for mode in MODES:
            scene = f"{mode}_{corner}"
            if scene not in found:
                print(f"FAIL margin {scene}: no WNS line in {path}")
                failures += 1
                continue
            setup, hold = found[scene]
            verdict = "PASS" if setup >= arguments.setup and hold >= arguments.hold else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} margin {scene:<12} setup {setup:8.2f} (at least {arguments.setup:g})  "
                  f"hold {hold:8.2f} (at least {arguments.hold:g}) ps")
        extra = sorted(set(found) - {f"{mode}_{corner}" for mode in MODES})
        if extra:
            print(f"FAIL margin: {path} reports scenes of no mode at {corner}: {' '.join(extra)}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
