#!/usr/bin/env python3
"""Project targets of releases 1.2 and 1.3 on sign-off's report: power at the workload and routed setup margin."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Release 1.1 drew 112.2 mW at the workload, and spares may add 1%; the routed margin is 5% of
# the 709 ps period
POWER_LIMIT_MW = 113.3
SETUP_MARGIN_NS = 0.035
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
    parser.add_argument("--rows", default="", help="prefix of the pending rows, eco- for the ECO's")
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
    ok = judge("power at the workload", f"{power:.1f} mW ({leakage:.2f} mW leakage) against {POWER_LIMIT_MW} mW",
               power <= POWER_LIMIT_MW, arguments.rows + "power-workload", keys)
    worst = min(setups)
    ok &= judge("routed setup at SS in both modes", f"{worst * 1000:.1f} ps against {SETUP_MARGIN_NS * 1000:.0f} ps",
                worst >= SETUP_MARGIN_NS, arguments.rows + "route-margin", keys)
    print(f"targets: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
