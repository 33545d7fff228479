#!/usr/bin/env python3
"""Steps of continuous integration (make ci) and of the whole sign-off (make signoff)."""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"
FLOW = "build/flow"
SLACK_REPORT = ROOT / FLOW / "reports" / "7_place.slack"
LOG_DIR = ROOT / "build" / "ci"

# Thread counts: the layout keeps the flow's own THREADS; the checks run at fewer threads, since
# the scan build and the equivalence check averaged two busy threads at eight
LAYOUT_THREADS = int(os.environ.get("THREADS", "8"))
SIGNOFF_FUNCTION_JOBS = int(os.environ.get("CI_SIGNOFF_JOBS", "4"))
SIGNOFF_LAYOUT_JOBS = 6
CHECK_THREADS = 4
SMALL_THREADS = 3

# Built results that a step takes as they stand, so that a check never re-judges the stages
# of the flow while another step is building on them (make -o skips the stage stamps)
KEEP_SYNTH = ["-o", f"{FLOW}/synth/synth.v"]
KEEP_PLACED = ["-o", f"{FLOW}/4_scan_swap.odb", "-o", f"{FLOW}/7_place.odb", "-o", f"{FLOW}/7_spares.odb"]
KEEP_FINAL = ["-o", f"{FLOW}/11_final.odb", "-o", f"{FLOW}/final.gds"]
ROUTED_NETLIST = ["CHECK_STAGE=final", "CHECK_TARGET=final"]


class Step:
    def __init__(self, key, name, command, needs=(), cores=1):
        self.key = key
        self.name = name
        self.command = command
        self.needs = needs
        self.cores = cores


def check(name, *arguments):
    return [sys.executable, "scripts/ci_steps.py", "check", name, *arguments]


# CI steps in order of priority, the longest chain first (flow, then sign-off's routing check), each after
# the steps that it needs; a check that reads a stage's reports runs whether that stage passed
# or not, as its own verdict says more
CI_STEPS = [
    Step("synth", "synthesis", ["make", "synth"], cores=LAYOUT_THREADS),
    Step("place", "flow through placement and the spare cells", ["make", *KEEP_SYNTH, "report", "spares"], ("synth",),
         LAYOUT_THREADS),
    Step("route", "flow through detailed routing", ["make", *KEEP_PLACED, f"{FLOW}/11_final.odb"],
         ("place",), LAYOUT_THREADS),
    Step("layout_signoff", "macros, supplies and routing of the routed design by sign-off",
         ["signoff", "run", "signoff/vtx.toml", "--only", "macros,grid,routing", "-j", str(SIGNOFF_LAYOUT_JOBS),
          "--out", "build/signoff-layout"], ("route",), SIGNOFF_LAYOUT_JOBS),
    Step("gds", "GDS merge", ["make", "-o", f"{FLOW}/11_final.odb", f"{FLOW}/final.gds"], ("route",)),
    Step("signoff_function", "testbench, coverage and mutants by sign-off",
         ["make", "signoff-function", f"SIGNOFF_JOBS={SIGNOFF_FUNCTION_JOBS}"], cores=SIGNOFF_FUNCTION_JOBS),
    Step("netlist", "routed netlist for the checks",
         ["make", "-o", "final", "check-netlist", *ROUTED_NETLIST, f"THREADS={SMALL_THREADS}"], ("route",),
         SMALL_THREADS),
    Step("scan", "scan shift through every chain of the routed netlist",
         ["make", "-o", "check-netlist", "scan-sim", *ROUTED_NETLIST, f"THREADS={CHECK_THREADS}"],
         ("netlist",), CHECK_THREADS),
    Step("equivalence", "equivalence of the routed netlist with the RTL",
         ["make", "-o", "check-netlist", "equivalence", *ROUTED_NETLIST, f"THREADS={CHECK_THREADS}"],
         ("netlist",), CHECK_THREADS),
    Step("views", "hand-off views", ["make", *KEEP_FINAL, "views"], ("route",), LAYOUT_THREADS),
    Step("test_views", "view checks on bad inputs", ["make", "-o", "views", "test-views"], ("views",)),
    Step("bench4", "testbench runs from unknown start values", ["make", "bench4", f"THREADS={SMALL_THREADS}"],
         cores=SMALL_THREADS),
    Step("xprop", "four-state run after reset", check("xprop", *KEEP_SYNTH, f"THREADS={SMALL_THREADS}"),
         ("synth",), SMALL_THREADS),
    Step("early", "early sign-off on the placed design",
         ["signoff", "run", "signoff/vtx.toml", "--early", f"{FLOW}/7_place.def", "-j", str(SMALL_THREADS),
          "--out", "build/signoff-early"], ("place",), SMALL_THREADS),
    Step("unit", "unit benches", ["make", "unit-test"], cores=4),
    Step("placed", "placed slack against the pending list", check("placed"), ("place?",)),
    Step("routed", "routed slack and router violations against the pending list", check("routed"), ("route?",)),
    Step("floorplan", "floorplan and scan targets", ["make", *KEEP_PLACED, "check-floorplan"], ("place",)),
    Step("test", "own checks on bad inputs", ["make", *KEEP_PLACED, "test"], ("place", "signoff_function?")),
    Step("vt", "SLVT share of the routed netlist", ["make", "-o", f"{FLOW}/final.gds", "check-vt"], ("route",)),
    Step("picture", "layout picture", ["make", "-o", f"{FLOW}/11_final.odb", "runs/layout.png"], ("route",)),
    Step("model", "model tests", ["make", "model-test"]),
]

# The whole build from a clean checkout: the layout, one whole sign-off run of each speed grade side
# by side on it, then the own scripts on each
SIGNOFF_1500 = "build/signoff/vtx_1500"
SIGNOFF_STEPS = [
    ("flow through detailed routing and the GDS", ["make", "final"]),
    ("whole sign-off runs of the 1.41 GHz and 1.5 GHz grades", "signoff"),
    ("1.41 GHz grade: power and routed margin against the project's targets",
     ["python3", "scripts/check_targets.py", "build/signoff/vtx/report.json", "--grade", "1410"]),
    ("1.5 GHz grade: power and routed margin against the project's targets",
     ["python3", "scripts/check_targets.py", f"{SIGNOFF_1500}/report.json", "--grade", "1500"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("SLVT share of the routed netlist", ["make", "check-vt"]),
    ("clock skew at the registers on sign-off's parasitics", ["make", "skew-report", f"SKEW_SPEF_DIR={SIGNOFF_1500}/parasitics"]),
    ("clock skew report on a limit that no tree meets and on a missing SPEF", ["bash", "tests/checks/run_skew.sh"]),
    ("sweep cycles of the workload run against the formula", ["make", "check-sweeps"]),
    ("1.41 GHz grade: accumulator loop at SS and FF", ["make", "loop-report", "GRADE=1410"]),
    ("1.5 GHz grade: accumulator loop at SS and FF",
     ["make", "loop-report", "GRADE=1500", f"LOOP_SPEF_DIR={SIGNOFF_1500}/parasitics"]),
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
    reports = ROOT / FLOW / "reports"
    keys = pending_keys()
    ok = True
    slack_file = reports / "10_eco.slack"
    violation_file = reports / "10_eco.violations"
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


def check_xprop(make_arguments=()):
    # The RTL must pass and the reset-less RTL must be caught; a netlist miss passes only while
    # the pending list carries it
    run = subprocess.run(["make", *make_arguments, "xprop-sim"], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout[-4000:], end="")
    names = {"RTL": "RTL", "netlist": "netlist", "netlist late APB reset": "netlist late",
             "RTL without the framing reset": "RTL bad"}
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
    # Both grades' runs side by side, each on four jobs; each is judged by its verdict line:
    # only PASS passes, OPEN passes while the rows stand
    jobs = os.environ.get("SIGNOFF_JOBS", "4")
    # The layout is built by then: both take it as it stands, so that neither re-judges its stages
    # while the other does
    runs = [(grade, ["make", "-o", f"{FLOW}/final.gds", "signoff-run", f"GRADE={grade}", f"SIGNOFF_JOBS={jobs}"])
            for grade in ("1410", "1500")]
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    processes = []
    for name, command in runs:
        if os.environ.get("RECORD"):
            command = command + ["RECORD=1"]
        log = open(LOG_DIR / f"signoff_{name}.log", "w")
        processes.append((name, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                                 stdin=subprocess.DEVNULL), log))
    ok = True
    for name, process, log in processes:
        process.wait()
        log.close()
        text = (LOG_DIR / f"signoff_{name}.log").read_text(errors="replace")
        print(text[-6000:], end="")
        verdicts = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
        if not verdicts:
            print(f"ci: the sign-off run of {name} gave no verdict")
            ok = False
            continue
        verdict = verdicts[-1].split()[1]
        print(f"ci: sign-off verdict of {name}: {verdict}")
        ok &= verdict in ("PASS", "OPEN")
    return ok


CHECKS = {"placed": check_placed_slack, "routed": check_routed, "xprop": check_xprop, "signoff": whole_signoff}


def run_in_order(steps):
    passed = 0
    failed = 0
    for name, command in steps:
        start = time.time()
        print(f"ci: step '{name}'", flush=True)
        if isinstance(command, str):
            ok = CHECKS[command]()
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


def run_side_by_side(steps, cores):
    # Start every step whose needs are met while its cores fit, and print each log whole as it ends
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    waiting = list(steps)
    running = {}
    results = {}
    rows = []
    names = {step.key: step.name for step in steps}
    print(f"ci: {len(steps)} steps on {cores} cores", flush=True)

    def clock():
        return (time.time() - begin) / 60

    def finish(step, ok, start, note="", cpu=0.0):
        results[step.key] = ok
        minutes = clock() - start
        rows.append((start, minutes, cpu / 60, ok, step.name))
        if note:
            print(f"ci: step '{step.name}' FAILED: {note}", flush=True)
        print(f"ci: step '{step.name}' {'passed' if ok else 'FAILED'} in {minutes:.1f} min, "
              f"{cpu / 60:.1f} CPU min", flush=True)

    while waiting or running:
        for key, (step, process, log, start) in list(running.items()):
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid == 0:
                continue
            log.close()
            del running[key]
            print(f"ci: ---- log of step '{step.name}' ({LOG_DIR.relative_to(ROOT) / (key + '.log')})", flush=True)
            sys.stdout.write((LOG_DIR / f"{key}.log").read_text(errors="replace"))
            finish(step, os.waitstatus_to_exitcode(status) == 0, start, cpu=usage.ru_utime + usage.ru_stime)

        # A step whose needed step failed cannot run, so it fails
        for step in list(waiting):
            broken = [need for need in step.needs if not need.endswith("?") and results.get(need) is False]
            if broken:
                waiting.remove(step)
                finish(step, False, clock(), f"not run, since step '{names[broken[0]]}' failed")

        # Hold the cores of the first step that does not fit for it, so that steps behind it cannot
        # keep it waiting; a one-thread step, which is short, may still start
        busy = sum(entry[0].cores for entry in running.values())
        held = 0
        for step in list(waiting):
            if not all(need.rstrip("?") in results for need in step.needs):
                continue
            if running and busy + (held if step.cores > 1 else 0) + step.cores > cores:
                held = held or step.cores
                continue
            waiting.remove(step)
            log = open(LOG_DIR / f"{step.key}.log", "w")
            process = subprocess.Popen(step.command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL)
            running[step.key] = (step, process, log, clock())
            busy += step.cores
            others = ", ".join(entry[0].name for entry in running.values() if entry[0] is not step)
            print(f"ci: step '{step.name}' started at {clock():.1f} min on {step.cores} core{'s' if step.cores > 1 else ''}"
                  f"{', beside ' + others if others else ''}", flush=True)
        time.sleep(1)

    print("ci: start  minutes  CPU min  verdict  step")
    for start, minutes, cpu, ok, name in sorted(rows):
        print(f"ci: {start:5.1f}  {minutes:7.1f}  {cpu:7.1f}  {'passed ' if ok else 'FAILED '}  {name}")
    passed = sum(1 for ok in results.values() if ok)
    failed = len(results) - passed
    print(f"ci: wall time {clock():.1f} min")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["check"]:
        name = arguments[1]
        ok = CHECKS[name](arguments[2:]) if name == "xprop" else CHECKS[name]()
        return 0 if ok else 1
    if arguments == ["signoff"]:
        return run_in_order(SIGNOFF_STEPS)
    cores = int(os.environ.get("CI_CORES", len(os.sched_getaffinity(0))))
    return run_side_by_side(CI_STEPS, cores)


if __name__ == "__main__":
    sys.exit(main())
