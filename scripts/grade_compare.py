#!/usr/bin/env python3
"""Figures of two sign-off reports side by side, for the record of the 1.12 GHz grade against
release 1.5: python3 scripts/grade_compare.py BEFORE.json AFTER.json [figure ...]. A figure
that either report lacks fails the comparison."""
import json
import sys

DEFAULT = [
    "setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns",
    "hold_slack_capture_FF_ns", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "synth_cells",
    "placed_cells", "cell_area_um2", "utilisation_pct", "wire_length_um", "power_mw", "macro_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "internal_power_mw",
    "switching_power_mw", "leakage_power_mw", "ir_drop_pct", "workload_ns",
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        sys.exit(f"{path}: no figures")
    return report["figures"], report.get("verdict", "?")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    before, before_verdict = figures(sys.argv[1])
    after, after_verdict = figures(sys.argv[2])
    names = sys.argv[3:] or DEFAULT
    missing = [name for name in names if name not in before or name not in after]
    print(f"figure\tbefore ({before_verdict})\tafter ({after_verdict})\tchange")
    for name in names:
        if name in missing:
            continue
        a, b = before[name], after[name]
        timing = name.endswith("_ns") and any(word in name for word in ("slack", "latency", "skew"))
        scale = 1000.0 if timing else 1.0
        unit = "ps" if timing else ""
        change = (b - a) * scale
        pct = f" ({100.0 * (b - a) / a:+.1f}%)" if a else ""
        print(f"{name.replace('_ns', '_ps') if unit else name}\t{a * scale:.4g}\t{b * scale:.4g}\t{change:+.4g}{pct}")
    if "power_mw" in names and "macro_power_mw" in names and not missing:
        a = before["power_mw"] - before["macro_power_mw"]
        b = after["power_mw"] - after["macro_power_mw"]
        print(f"standard_cell_power_mw\t{a:.4g}\t{b:.4g}\t{b - a:+.4g} ({100.0 * (b - a) / a:+.1f}%)")
    for name in missing:
        print(f"FAIL {name}: not in both reports")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
