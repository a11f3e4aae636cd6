#!/usr/bin/env python3
"""LVS netlists with one pad corner left out and with one pad filler's vss pin open."""
import os
import re
import sys

netlist, folder = sys.argv[1:3]
text = open(netlist).read()

corner = re.compile(r"^ sg13g2_Corner (\S+) \(.*?\);\n", re.M | re.S).search(text)
open(os.path.join(folder, "lvs_no_corner.v"), "w").write(text[:corner.start()] + text[corner.end():])
print(f"pad corner {corner.group(1)} left out")

filler = re.compile(r"^ sg13g2_Filler\d+ (\S+) \(", re.M).search(text)
supply = re.compile(r"\.vss\([^)]*\)").search(text, filler.end())
open(os.path.join(folder, "lvs_open_supply.v"), "w").write(text[:supply.start()] + ".vss()" + text[supply.end():])
print(f"vss of pad filler {filler.group(1)} open")
