#!/usr/bin/env python3
"""Sum sign-off's power of each instance (power/instances.tsv) by unit and by kind of cell.

Usage: power_by_unit.py INSTANCES.TSV [--depth N]

A unit is the instance path up to its first module instance (g_lane[3].u_lane, u_proto, ...);
cells at the top and the clock tree that the layout adds count as 'top'. The kinds are
registers (flip-flops), clock gates, clock buffers (the tree), banks, and logic (the rest).
Every row must parse; a row that does not ends the script with an error.
"""

import re
import sys
from collections import defaultdict


def kind_of(instance, cell):
    if cell.startswith("fakeram"):
        return "banks"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf") or "clkbuf" in instance or instance.startswith("clkload"):
        return "clock tree"
    return "logic"


def unit_of(instance):
    parts = instance.replace("/", ".").split(".")
    # Flattened names keep the hierarchy in the name: g_lane[3].u_lane.x or g_lane_3__u_lane__x
    m = re.match(r"(g_[a-z]+\[\d+\]\.u_[a-z0-9_]+|u_[a-z0-9_]+)", instance)
    if m:
        return re.sub(r"\[\d+\]", "[*]", m.group(1))
    m = re.match(r"(g_[a-z]+)_\d+__(u_[a-z0-9]+)", instance)
    if m:
        return f"{m.group(1)}[*].{m.group(2)}"
    return "top and layout"


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    units = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(float)
    counts = defaultdict(int)
    total = 0.0
    with open(sys.argv[1]) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            sys.exit(f"unexpected head line: {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"line {number} does not parse: {line!r}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, whole = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"line {number} does not parse: {line!r}")
            kind = kind_of(instance, cell)
            unit = unit_of(instance)
            units[unit][kind] += whole
            units[unit]["all"] += whole
            kinds[kind] += whole
            counts[(unit, kind)] += 1
            total += whole
    names = ["registers", "clock gates", "clock tree", "logic", "banks", "all"]
    print(f"{'unit':24s}" + "".join(f"{name:>13s}" for name in names) + "   (mW)")
    for unit in sorted(units, key=lambda u: -units[u]["all"]):
        print(f"{unit:24s}" + "".join(f"{units[unit][name] * 1e3:13.2f}" for name in names))
    print(f"{'all':24s}" + "".join(f"{(kinds[name] if name != 'all' else total) * 1e3:13.2f}" for name in names))
    print()
    print(f"{'unit':24s}" + "".join(f"{name:>13s}" for name in names[:-2]) + "   (cells)")
    for unit in sorted(units, key=lambda u: -units[u]["all"]):
        print(f"{unit:24s}" + "".join(f"{counts[(unit, name)]:13d}" for name in names[:-2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
