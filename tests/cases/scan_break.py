#!/usr/bin/env python3
"""Netlist with one scan chain cut: SCD of the tenth register of chain 2 tied low."""
import json
import re
import sys

netlist, chains, output = sys.argv[1:4]
cell = json.load(open(chains))["chains"][2]["cells"][10]
text = open(netlist).read()
start = text.index("\\" + cell + " ")
match = re.compile(r"\.SCD\([^)]*\)").search(text, start)
open(output, "w").write(text[:match.start()] + ".SCD(1'b0)" + text[match.end():])
print(f"scan chain 2 cut at {cell}")
