#!/usr/bin/env python3
"""Copy the block's abstract with three planted faults, for the floorplan check's own test."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

size = None
faults = set()
out = []
pin = None
in_obstruction = False
for line in lines:
    if re.match(r"^\s*OBS\s*$", line):
        in_obstruction = True
    match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    match = re.match(r"^\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)

    # move a track pin to the south edge
    if pin == "trk0_tdata[0]" and "pin" not in faults and re.match(r"^\s*RECT\s", line):
        line = "        RECT  60.048 0 60.072 0.084 ;"
        faults.add("pin")

    # leave an M3 obstruction in the monitor keep-out, and widen the M9 one there past the straps
    if in_obstruction and re.match(r"^\s*END\s*$", line) and size:
        in_obstruction = False
        width, height = size
        out.append("    LAYER M3 ;")
        out.append(f"     RECT  {width - 20:.3f} {height - 20:.3f} {width - 10:.3f} {height - 10:.3f} ;")
        out.append("    LAYER M9 ;")
        out.append(f"     RECT  {width - 30:.3f} {height - 30:.3f} {width:.3f} {height:.3f} ;")
        faults.add("keepout")
    out.append(line)

if faults != {"pin", "keepout"}:
    sys.exit(f"make_bad_lef: planted only {sorted(faults)}")
open(target, "w").write("\n".join(out))
print(f"make_bad_lef: planted {sorted(faults)} in {target}")
