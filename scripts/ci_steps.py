#!/usr/bin/env python3
"""Continuous integration steps."""

import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"
SLACK_REPORT = ROOT / "build" / "flow" / "reports" / "7_place.slack"

STEPS = [
    ("model tests", ["make", "model-test"]),
    ("unit benches", ["make", "unit-test"]),
    ("testbench and mutants by sign-off", ["make", "signoff-function"]),
    ("flow through placement", ["make", "report"]),
    ("placed slack against the pending list", None),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("floorplan check on bad inputs", ["make", "test"]),
    ("early sign-off on the placed design", ["make", "signoff-early"]),
    ("flow through detailed routing and the GDS", ["make", "final"]),
    ("routed slack and router violations against the pending list", "routed"),
    ("equivalence of the routed netlist with the RTL",
     ["make", "equivalence", "CHECK_STAGE=final", "CHECK_TARGET=final"]),
    ("scan shift through every chain of the routed netlist",
     ["make", "scan-sim", "CHECK_STAGE=final", "CHECK_TARGET=final"]),
    ("four-state run after reset", "xprop"),
]


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check_placed_slack():
    # Fail on negative placed slack unless the pending list carries it
    if not SLACK_REPORT.exists():
        print(f"ci: missing {SLACK_REPORT}")
        return False
    text = SLACK_REPORT.read_text()
    match = re.search(r"worst slack max (-?[0-9.]+)", text)
    if not match:
        print("ci: no setup slack in the placed report")
        return False
    slack = float(match.group(1))
    listed = "place-slack" in pending_keys()
    print(f"ci: placed setup slack {slack} ps, pending row place-slack {'present' if listed else 'absent'}")
    if slack < 0 and not listed:
        return False
    if slack >= 0 and listed:
        print("ci: nothing fails under the pending row place-slack: remove the row")
        return False
    return True


def check_routed():
    # Fail on negative routed slack or a router violation that the pending list doesn't carry
    reports = ROOT / "build" / "flow" / "reports"
    keys = pending_keys()
    ok = True
    slack_file = reports / "10_route.slack"
    violation_file = reports / "10_route.violations"
    if not slack_file.exists() or not violation_file.exists():
        print("ci: missing routed reports")
        return False
    text = slack_file.read_text()
    for kind, key in (("max", "route-setup"), ("min", "route-hold")):
        match = re.search(rf"worst slack {kind} (-?[0-9.]+)", text)
        if not match:
            print(f"ci: no {kind} slack in the routed report")
            return False
        slack = float(match.group(1))
        print(f"ci: routed {kind} slack {slack} ps, pending row {key} {'present' if key in keys else 'absent'}")
        if (slack < 0) != (key in keys):
            ok = False
    count_text = violation_file.read_text().split()
    if not count_text or not count_text[0].isdigit():
        print("ci: unreadable router violation count")
        return False
    count = int(count_text[0])
    print(f"ci: router violations {count}, pending row route-drc {'present' if 'route-drc' in keys else 'absent'}")
    if (count > 0) != ("route-drc" in keys):
        ok = False
    return ok


def check_xprop():
    # The RTL must pass; a netlist miss passes only while the pending list carries it
    run = subprocess.run(["make", "xprop-sim"], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout[-4000:], end="")
    lines = run.stdout.splitlines()
    verdicts = {}
    for line in lines:
        match = re.match(r"^(PASS|FAIL)  (RTL|netlist|RTL without[^:]*):", line)
        if match:
            verdicts[match.group(2).split()[0] + (" bad" if "without" in match.group(2) else "")] = match.group(1)
    if set(verdicts) != {"RTL", "netlist", "RTL bad"}:
        print(f"ci: four-state run gave {verdicts}, not three verdicts")
        return False
    listed = "xprop-netlist" in pending_keys()
    print(f"ci: four-state verdicts {verdicts}, pending row xprop-netlist {'present' if listed else 'absent'}")
    if verdicts["RTL"] != "PASS" or verdicts["RTL bad"] != "PASS":
        return False
    if verdicts["netlist"] == "FAIL":
        return listed
    if listed:
        print("ci: nothing fails under the pending row xprop-netlist: remove the row")
        return False
    return True


def main():
    passed = 0
    failed = 0
    for name, command in STEPS:
        start = time.time()
        print(f"ci: step '{name}'", flush=True)
        if command is None:
            ok = check_placed_slack()
        elif command == "routed":
            ok = check_routed()
        elif command == "xprop":
            ok = check_xprop()
        else:
            ok = subprocess.run(command, cwd=ROOT).returncode == 0
        minutes = (time.time() - start) / 60
        print(f"ci: step '{name}' {'passed' if ok else 'FAILED'} in {minutes:.1f} min", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
