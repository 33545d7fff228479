#!/usr/bin/env python3
"""Steps of continuous integration (make ci) and of the whole sign-off (make signoff)."""

import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"
SLACK_REPORT = ROOT / "build" / "flow" / "reports" / "7_place.slack"

CI_STEPS = [
    ("model tests", ["make", "model-test"]),
    ("unit benches", ["make", "unit-test"]),
    ("testbench, coverage and mutants by sign-off", ["make", "signoff-function"]),
    ("testbench runs from unknown start values", ["make", "bench4"]),
    ("flow through placement", ["make", "report"]),
    ("placed slack against the pending list", "placed"),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("own checks on bad inputs", ["make", "test"]),
    ("early sign-off on the placed design", ["make", "signoff-early"]),
    ("flow through detailed routing and the GDS", ["make", "final"]),
    ("routed slack and router violations against the pending list", "routed"),
    ("macros, supplies and routing of the routed design by sign-off",
     ["signoff", "run", "signoff/vtx.toml", "--only", "macros,grid,routing", "--out", "build/signoff-layout"]),
    ("SLVT share of the routed netlist", ["make", "check-vt"]),
    ("hand-off views", ["make", "views"]),
    ("view checks on bad inputs", ["make", "test-views"]),
    ("equivalence of the routed netlist with the RTL",
     ["make", "equivalence", "CHECK_STAGE=final", "CHECK_TARGET=final"]),
    ("scan shift through every chain of the routed netlist",
     ["make", "scan-sim", "CHECK_STAGE=final", "CHECK_TARGET=final"]),
    ("four-state run after reset", "xprop"),
]

# The whole build from a clean checkout, one whole sign-off run, then the own scripts
SIGNOFF_STEPS = [
    ("flow through detailed routing and the GDS", ["make", "final"]),
    ("whole sign-off run", "signoff"),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("SLVT share of the routed netlist", ["make", "check-vt"]),
    ("sweep cycles of the workload run against the formula", ["make", "check-sweeps"]),
    ("accumulator loop at SS and FF", ["make", "loop-report"]),
    ("loop and sweep excerpts for runs/", ["make", "excerpts"]),
    ("scan shift through every chain of the routed netlist",
     ["make", "scan-sim", "CHECK_STAGE=final", "CHECK_TARGET=final"]),
    ("four-state run after reset", "xprop"),
    ("testbench runs from unknown start values", ["make", "bench4"]),
    ("hand-off views", ["make", "views"]),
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
    # The RTL must pass and the reset-less RTL must be caught; a netlist miss passes only while
    # the pending list carries it
    run = subprocess.run(["make", "xprop-sim"], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout[-4000:], end="")
    names = {"RTL": "RTL", "netlist": "netlist", "netlist late APB reset": "netlist late",
             "RTL without the result valid reset": "RTL bad"}
    verdicts = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)  ([^:]+):", line)
        if match and match.group(2) in names:
            verdicts[names[match.group(2)]] = match.group(1)
    if set(verdicts) != set(names.values()):
        print(f"ci: four-state run gave {verdicts}, not {len(names)} verdicts")
        return False
    listed = "xprop-netlist" in pending_keys()
    print(f"ci: four-state verdicts {verdicts}, pending row xprop-netlist {'present' if listed else 'absent'}")
    if verdicts["RTL"] != "PASS" or verdicts["RTL bad"] != "PASS":
        return False
    netlist_failed = "FAIL" in (verdicts["netlist"], verdicts["netlist late"])
    if netlist_failed:
        return listed
    if listed:
        print("ci: nothing fails under the pending row xprop-netlist: remove the row")
        return False
    return True


def whole_signoff():
    # Judge the whole run by its verdict line: only PASS passes, OPEN passes while the rows stand
    run = subprocess.run(["make", "signoff-run"], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout[-6000:], end="")
    print(run.stderr[-2000:], end="")
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("SIGNOFF ")]
    if not verdicts:
        print("ci: the sign-off run gave no verdict")
        return False
    verdict = verdicts[-1].split()[1]
    print(f"ci: sign-off verdict {verdict}")
    return verdict in ("PASS", "OPEN")


def main():
    steps = SIGNOFF_STEPS if sys.argv[1:] == ["signoff"] else CI_STEPS
    checks = {"placed": check_placed_slack, "routed": check_routed, "xprop": check_xprop,
              "signoff": whole_signoff}
    passed = 0
    failed = 0
    for name, command in steps:
        start = time.time()
        print(f"ci: step '{name}'", flush=True)
        if isinstance(command, str):
            ok = checks[command]()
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
