#!/usr/bin/env python3
"""Plant spare-cell faults in a copy of a placed DEF: a missing group, a group short of
one cell, a spare in the keep-out and a spare flop's clock pin on clk."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
planted = []

# A whole group gone, and one cell gone from another
def drop(pattern, text):
    component = re.compile(r"^ *- (" + pattern + r") \S+ \+ .*?;\n", re.M)
    names = component.findall(text)
    text = component.sub("", text)
    for name in names:
        text = text.replace(f" ( {name} ", " ( __dropped__ ")
        text = re.sub(r" \( __dropped__ \S+ \)", "", text)
        text = re.sub(r"(?<=\s)" + re.escape(name) + r"(?=\s)", "", text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - len(names)} ;")
    return text, names

text, names = drop(r"spare_c05r04_\w+", text)
text = re.sub(r"^ *- spare_c05r04_lo .*?;\n", "", text, flags=re.M | re.S)
count = re.search(r"^NETS (\d+) ;", text, re.M)
text = text.replace(count.group(0), f"NETS {int(count.group(1)) - 1} ;")
planted.append(f"group spare_c05r04 removed ({len(names)} cells)")
text, names = drop(r"spare_c02r02_xor", text)
planted.append("spare_c02r02_xor removed")

# A spare moved into the keep-out
text, n = re.subn(r"(- spare_c03r03_nand \S+ \+ FIXED) \( \d+ \d+ \)", r"\1 ( 215010 140130 )", text)
planted.append(f"spare_c03r03_nand in the keep-out ({n})")

# A spare flop's clock pin taken off its tie cell and put on clk
text, n1 = re.subn(r" \( spare_c07r02_ff0 CLK \)", "", text, count=1)
text, n2 = re.subn(r"^( *- clk \( PIN clk \))", r"\1 ( spare_c07r02_ff0 CLK )", text, count=1, flags=re.M)
planted.append(f"spare_c07r02_ff0/CLK on clk ({n1}, {n2})")

if not names or n != 1 or n1 != 1 or n2 != 1:
    sys.exit("make_bad_spares: a fault could not be planted: " + "; ".join(planted))
open(target, "w").write(text)
print("make_bad_spares: " + "; ".join(planted))
