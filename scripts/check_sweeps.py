#!/usr/bin/env python3
"""Sweep cycle counts of the workload run against (384 / LANES) x prototypes."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACKS = 384
EVENTS = 3
SWEEP_CAP = 12
EVENT = re.compile(r"event 0x([0-9a-f]+): (\d+) vertices, (\d+) sweeps, sweep (\d+),")
FIGURE = re.compile(r"^FIGURE (sweep_cycles_1|sweep_cycles_16) (\d+)$")


def lanes():
    text = (ROOT / "rtl" / "inverurie_vtx.sv").read_text()
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("no LANES parameter in the top level")
    return int(match.group(1))


def main():
    if len(sys.argv) != 2:
        print("usage: check_sweeps.py WORKLOAD_LOG")
        return 2
    log = Path(sys.argv[1])
    if not log.is_file():
        print(f"FAIL  no workload log at {log}")
        return 2
    lane_count = lanes()
    per_prototype = TRACKS // lane_count
    print(f"sweeps: {lane_count} lanes, {per_prototype} cycles per prototype, log {log}", flush=True)
    text = log.read_text()
    passed = 0
    failed = 0

    def result(ok, message):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Require a passing run of three events at the sweep cap
    result("BENCH PASS" in text, "the workload run passed")
    events = EVENT.findall(text)
    result(len(events) == EVENTS, f"{len(events)} events in the run, {EVENTS} expected")
    for event_id, vertices, sweeps, cycles in events:
        vertices, sweeps, cycles = int(vertices), int(sweeps), int(cycles)
        result(sweeps <= SWEEP_CAP, f"event 0x{event_id}: {sweeps} sweeps, cap {SWEEP_CAP}")
        expected = per_prototype * vertices
        result(cycles == expected,
               f"event 0x{event_id}: last sweep {cycles} cycles at {vertices} prototypes, "
               f"({TRACKS} / {lane_count}) x {vertices} = {expected}")

    # Check the two reported figures
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    for prototypes in (1, 16):
        name = f"sweep_cycles_{prototypes}"
        expected = per_prototype * prototypes
        if name not in figures:
            result(False, f"{name} is missing from the log")
        else:
            result(figures[name] == expected,
                   f"{name} {figures[name]}, ({TRACKS} / {lane_count}) x {prototypes} = {expected}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
