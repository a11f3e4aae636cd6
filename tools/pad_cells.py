#!/usr/bin/env python3
"""Pads of a flat layout netlist as plain cells, for the equivalence check.

The checker reads no function for a pad's inout pin, and a pad module with an inout port counts
as a second driver of the chip's pin. Each pad instance is therefore replaced by what it does:
a wire for an input pad, and the library's three-state buffer with an inverter on its enable
for an output pad, as the reference writes them. Supply pads are dropped.

Usage: pad_cells.py NETLIST_IN NETLIST_OUT
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

text = open(sys.argv[1]).read()
wires = []


def replace(match):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    # An escaped name ends at a blank
    pins = {pin: net + " " if net.startswith("\\") else net for pin, net in PIN.findall(body) if net}
    label = re.sub(r"\W", "_", name.lstrip("\\"))
    lines = []
    if "pad" in pins and "p2c" in pins:
        lines.append(f"  assign {pins['p2c']} = {pins['pad']};")
    if "pad" in pins and "c2p" in pins:
        if "c2p_en" in pins:
            off = f"{label}_off"
            wires.append(off)
            lines.append(f"  sg13g2_inv_1 {label}_enable (.A({pins['c2p_en']}), .Y({off}));")
            lines.append(f"  sg13g2_ebufn_2 {label}_drive (.A({pins['c2p']}), .TE_B({off}), .Z({pins['pad']}));")
        else:
            lines.append(f"  assign {pins['pad']} = {pins['c2p']};")
    return "\n".join(lines)


body = INSTANCE.sub(replace, text)
header_end = body.index(");", body.index("module ")) + 2
body = body[:header_end] + "\n" + "".join(f"  wire {wire};\n" for wire in wires) + body[header_end:]
open(sys.argv[2], "w").write(body)
