#!/usr/bin/env python3
"""Project targets of release 2.0 on sign-off's report of one speed grade: power at the workload and routed setup margin."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Release 1.2 drew 111.2 mW at 1.41 GHz: its energy per cycle at 1.5 GHz, plus 3%, is 121.8 mW.
# The routed margin is the same 20 ps at each grade; power is judged at the 1.5 GHz grade and
# only reported at the 1.41 GHz grade, whose rows end in -1410.
POWER_LIMIT_MW = 121.8
SETUP_MARGIN_NS = 0.020
SETUP_FIGURES = ["setup_slack_func_SS_ns", "setup_slack_shift_SS_ns"]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def judge(name, value, met, key, keys):
    listed = key in keys
    print(f"targets: {name} {value}, {'met' if met else 'missed'}, pending row {key} {'present' if listed else 'absent'}")
    if not met and not listed:
        return False
    if met and listed:
        print(f"targets: nothing fails under the pending row {key}: remove the row")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default=str(ROOT / "build/signoff/vtx/report.json"))
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    parser.add_argument("--grade", default="1500", choices=["1500", "1410"])
    parser.add_argument("--rows", default="", help="prefix of the pending rows")
    arguments = parser.parse_args()

    print(f"targets: reading {arguments.report}")
    try:
        figures = json.loads(Path(arguments.report).read_text())["figures"]
        power = float(figures["power_mw"])
        leakage = float(figures["leakage_power_mw"])
        setups = [float(figures[name]) for name in SETUP_FIGURES]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"targets: cannot read the report: {error!r}")
        return 2

    keys = pending_keys(Path(arguments.pending))
    suffix = "" if arguments.grade == "1500" else "-" + arguments.grade
    print(f"targets: {arguments.grade} grade")
    if arguments.grade == "1500":
        ok = judge("power at the workload", f"{power:.1f} mW ({leakage:.2f} mW leakage) against {POWER_LIMIT_MW} mW",
                   power <= POWER_LIMIT_MW, arguments.rows + "power-workload", keys)
    else:
        print(f"targets: power at the workload {power:.1f} mW ({leakage:.2f} mW leakage), reported only")
        ok = True
    worst = min(setups)
    ok &= judge("routed setup at SS in both modes", f"{worst * 1000:.1f} ps against {SETUP_MARGIN_NS * 1000:.0f} ps",
                worst >= SETUP_MARGIN_NS, arguments.rows + "route-margin" + suffix, keys)
    print(f"targets: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
