#!/usr/bin/env python3
# Netlist with one gate changed

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the first AND2 of the APB unit into an OR2 of the same size and Vt
pattern = re.compile(r"^(\s*)AND2x2(_ASAP7_75t_[A-Z]+)(\s+\\u_apb\.\S+)", re.M)
match = pattern.search(text)
if not match:
    sys.exit("make_bad_netlist: no AND2x2 in u_apb")
text = text[:match.start()] + f"{match.group(1)}OR2x2{match.group(2)}{match.group(3)}" + text[match.end():]
open(target, "w").write(text)
print(f"make_bad_netlist: {match.group(3).strip()} is now OR2x2{match.group(2)}")
