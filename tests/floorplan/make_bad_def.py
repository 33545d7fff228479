#!/usr/bin/env python3
"""Copy a floorplan DEF with four planted faults, for the floorplan check's own test."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

section = None
faults = set()
for number, line in enumerate(lines):
    if re.match(r"^(COMPONENTS|PINS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None

    # widen the die by two sites
    if "die" not in faults and line.startswith("DIEAREA "):
        corners = [int(v) for v in re.findall(r"-?\d+", line)]
        lines[number] = f"DIEAREA ( {corners[0]} {corners[1]} ) ( {corners[2] + 108} {corners[3]} ) ;"
        faults.add("die")

    # turn a west bank so that its pins face the die edge
    if section == "COMPONENTS" and "bank" not in faults and r"g_bank\[0\].u_bank.u_ram " in line:
        lines[number] = line.replace(") FN ;", ") N ;")
        faults.add("bank")

    # move one tap into the monitor keep-out
    if section == "COMPONENTS" and "keepout" not in faults and "TAPCELL" in line and ("PLACED" in line or "FIXED" in line):
        lines[number] = re.sub(r"\( -?\d+ -?\d+ \)", "( 230000 150000 )", line)
        faults.add("keepout")

    # move a track pin to the south edge
    if section == "PINS" and "pin" not in faults and re.match(r"^\s*- trk0_tdata\[0\] ", line):
        for offset in range(1, 6):
            if "+ PLACED" in lines[number + offset] or "+ FIXED" in lines[number + offset]:
                lines[number + offset] = re.sub(r"\( -?\d+ -?\d+ \)", "( 60048 12 )", lines[number + offset])
                faults.add("pin")
                break

if faults != {"die", "bank", "keepout", "pin"}:
    sys.exit(f"make_bad_def: planted only {sorted(faults)}")
open(target, "w").write("\n".join(lines))
print(f"make_bad_def: planted {sorted(faults)} in {target}")
