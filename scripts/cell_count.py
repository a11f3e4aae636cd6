#!/usr/bin/env python3
"""Cell counts of a flat gate netlist, with logic cells counted as sign-off counts them."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[\w$]+)\s*\(")
NOT_LOGIC = re.compile(r"^sg13g2_(buf|dlygate|tiehi|tielo)")

counts = collections.Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if match:
            counts[match.group(1)] += 1

total = sum(counts.values())
macros = sum(n for cell, n in counts.items() if cell.startswith("RM_") or "_IOPad" in cell)
buffers_and_ties = sum(n for cell, n in counts.items() if NOT_LOGIC.match(cell))
registers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(n for cell, n in counts.items() if "lgcp" in cell)
print(f"cells {total}")
print(f"logic_cells {total - buffers_and_ties}")
print(f"buffers_and_ties {buffers_and_ties}")
print(f"pads_and_srams {macros}")
print(f"registers {registers}")
print(f"clock_gates {gates}")
