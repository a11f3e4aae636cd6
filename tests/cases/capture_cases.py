#!/usr/bin/env python3
"""Bad netlists for scan capture: chain 2 stuck in shift, and one register moved to its neighbour's clock."""
import json
import os
import re
import sys

netlist, chains, folder = sys.argv[1:4]
chains = json.load(open(chains))["chains"]
text = open(netlist).read()


def instance(text, cell):
    start = text.index("\\" + cell + " ")
    return start, text.index(";", start)


# Scan enable tied high at every register of chain 2
enable = text
for cell in chains[2]["cells"]:
    start, end = instance(enable, cell)
    enable = enable[:start] + re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b1)", enable[start:end]) + enable[end:]
open(os.path.join(folder, "capture_bad_enable.v"), "w").write(enable)
print(f"scan enable tied high at the {chains[2]['length']} registers of chain 2")

# The register after chain 2's first lockup clocked like the one before it
lockup = chains[2]["lockups"][0]
before, after = chains[2]["cells"][lockup["after"]], chains[2]["cells"][lockup["after"] + 1]
start, end = instance(text, before)
clock = re.search(r"\.CLK\(([^)]*)\)", text[start:end]).group(1)
start, end = instance(text, after)
clock_case = text[:start] + re.sub(r"\.CLK\([^)]*\)", f".CLK({clock})", text[start:end]) + text[end:]
open(os.path.join(folder, "capture_bad_clock.v"), "w").write(clock_case)
print(f"{after} moved from {lockup['to']} to the {lockup['from']} clock of {before}")
