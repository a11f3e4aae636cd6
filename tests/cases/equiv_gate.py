#!/usr/bin/env python3
"""Netlist with one gate changed: the first NAND2 or AND2 that reads a given net takes the other function."""
import re
import sys

netlist, net, output = sys.argv[1:4]
swap = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_and2_1": "sg13g2_or2_1"}
text = open(netlist).read()
pin = re.escape(f"({net} )") if net.startswith("\\") else re.escape(f"({net})")
for match in re.finditer(r"\n\s*(sg13g2_n?and2_1)\s+(\S+)\s*\(([^;]*);", text):
    if re.search(r"\.[AB]" + pin, match.group(3)):
        break
else:
    sys.exit(f"no NAND2 or AND2 reads {net}")
cell = match.group(1)
open(output, "w").write(text[:match.start(1)] + swap[cell] + text[match.end(1):])
print(f"{match.group(2)}: {cell} made {swap[cell]}")
