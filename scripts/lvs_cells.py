#!/usr/bin/env python3
"""Cells of an LVS netlist against the GDS: every cell with devices in the kit's netlists, pins connected."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db


def read_subcircuits(paths):
    """Pins, output pins and element lines of every subcircuit"""
    pins, outputs, elements = {}, {}, {}
    name = None
    for path in paths:
        previous = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword.startswith("+"):
                if previous == ".subckt":
                    pins[name] += " ".join(words)[1:].split()
                continue
            previous = keyword
            if keyword == ".subckt":
                name = words[1]
                pins[name], outputs[name], elements[name] = words[2:], set(), 0
            elif keyword == ".ends":
                name = None
            elif name and keyword == "*.pininfo":
                outputs[name] = {word.rsplit(":", 1)[0] for word in words[1:] if word.upper().endswith(":O")}
            elif name and re.match(r"[a-z]", keyword):
                elements[name] += 1
    return pins, outputs, elements


def read_netlist(path):
    """Module name and the master, name and connections of every instance"""
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)", text, re.M)
    if not module:
        sys.exit(f"FAIL lvs cells: {path} holds no module")
    body = text[text.index(");", module.end()) + 2:]
    instances = []
    for master, name, ports in re.findall(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", body, re.M | re.S):
        connections = {pin.strip().lstrip("\\"): net.strip()
                       for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)", ports)}
        instances.append((master, name.strip(), connections))
    return module.group(1), instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist with power pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cdl", required=True, nargs="+", help="the kit's netlists of every cell")
    args = parser.parse_args()
    for path in [args.netlist, args.gds] + args.cdl:
        if not os.path.exists(path):
            sys.exit(f"FAIL lvs cells: {path} is missing")

    pins, outputs, elements = read_subcircuits(args.cdl)
    top, instances = read_netlist(args.netlist)
    layout = db.Layout()
    layout.read(args.gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"FAIL lvs cells: {args.gds} has no cell {top}")
    in_gds = collections.Counter()
    for instance in top_cell.each_inst():
        in_gds[instance.cell.name] += instance.size()

    # Bus pins of the kit's netlists (A_ADDR<7>) are connected as one Verilog port
    problems = []
    in_netlist = collections.Counter()
    for master, name, connections in instances:
        in_netlist[master] += 1
        if master not in pins:
            problems.append(f"{name}: none of the kit's netlists defines {master}")
            continue
        needed = {re.sub(r"<\d+>$", "", pin) for pin in pins[master] if pin not in outputs[master]}
        open_pins = sorted(pin for pin in needed if not connections.get(pin))
        if open_pins:
            problems.append(f"{name} ({master}): {', '.join(open_pins)} not connected")

    with_devices = sorted(cell for cell in set(in_gds) | set(in_netlist) if elements.get(cell, 0) > 0)
    for cell in with_devices:
        if in_gds[cell] != in_netlist[cell]:
            problems.append(f"{cell}: {in_gds[cell]} in the GDS, {in_netlist[cell]} in the netlist")

    left_out = sum(count for cell, count in in_gds.items() if cell not in with_devices)
    print(f"{len(instances)} instances of {len(with_devices)} cells with devices in {args.netlist}, "
          f"{left_out} instances in the GDS without devices")
    if problems:
        for line in problems[:10]:
            print(f"  {line}")
        if len(problems) > 10:
            print(f"  ... and {len(problems) - 10} more")
        findings = f"{len(problems)} finding" + ("s" if len(problems) > 1 else "")
        print(f"FAIL lvs cells: the netlist misses cells of the GDS or leaves pins open ({findings})")
        sys.exit(1)
    print("pass lvs cells: every cell of the GDS with devices is in the netlist with its pins connected")


if __name__ == "__main__":
    main()
