#!/usr/bin/env python3
"""Threshold-voltage share of a netlist's cells."""

import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(")
OTHER = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count(netlist):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for line in netlist.read_text().splitlines():
        match = CELL.match(line)
        if match:
            base, flavour = match.groups()
            if base.startswith(PHYSICAL):
                physical[flavour] += 1
            else:
                flavours[flavour] += 1
            continue
        match = OTHER.match(line)
        if match and match.group(1) not in KEYWORDS:
            macros[match.group(1)] += 1
    return flavours, physical, macros


def main():
    if len(sys.argv) != 2:
        print("usage: check_vt.py NETLIST")
        return 2
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        print(f"FAIL  no netlist at {netlist}")
        return 2

    # Count the logic cells by flavour, leaving fill and taps out
    print(f"vt: counting cells in {netlist}", flush=True)
    flavours, physical, macros = count(netlist)
    total = sum(flavours.values())
    if total == 0:
        print("FAIL  no standard cells found")
        return 2
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[flavour] / total
        print(f"vt: {name:4s} {flavours[flavour]:7d} cells, {share:5.1f}%")
    print(f"vt: {total} logic cells; left out {sum(physical.values())} fill and tap cells, "
          f"{sum(macros.values())} other instances ({', '.join(sorted(macros)) or 'none'})")

    # Judge the SLVT share
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
