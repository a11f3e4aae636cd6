#!/usr/bin/env python3
"""File list of the chip bench on a layout netlist, with cell, pad and SRAM models."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

ROOT = scan_shift.ROOT
PADS = os.path.join(ROOT, "tests", "unit", "pad_cells.sv")
SIGNOFF_CONFIG = os.path.join(ROOT, "signoff", "andong_uhc.toml")


def fail(message):
    sys.exit(f"FAIL power-estimate: {message}")


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


def sram_models():
    """The SRAM models that sign-off simulates, the kit's functional core with our fault port."""
    models = []
    for macro in tomllib.load(open(SIGNOFF_CONFIG, "rb")).get("macro", []):
        for model in macro.get("model", []):
            path = os.path.expandvars(model)
            path = path if os.path.isabs(path) else os.path.join(ROOT, path)
            if path not in models:
                models.append(path)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", required=True, help="the file list to write")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"{args.netlist} is missing")
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.abspath(scan_shift.unique_names(args.netlist, args.work))

    # Standard cells and clock gates from the scan checks' models; pads and SRAMs come from our
    # own models, so the Liberty stand-ins for them are dropped
    cells = scan_shift.models(netlist, args.work)
    text = open(cells).read()
    text = re.sub(r"^module (RM_|sg13g2_IOPad)\w*\s*\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    open(cells, "w").write(text)

    macros = sram_models()
    for path in macros + [PADS]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    known = module_names(cells) | module_names(PADS) | set().union(*(module_names(path) for path in macros))
    used = scan_shift.cell_ports(netlist)
    missing = sorted(set(used) - known)
    if missing:
        fail(f"no model for {len(missing)} cell types of the netlist: {' '.join(missing[:10])}")

    # Empty stand-ins that the scan checks make for cells without a Liberty function
    empty = sorted(kind for kind in used
                   if re.search(rf"^module {kind} \([^)]*\);\n(  input \w+;\n)*endmodule", text, re.M))
    if empty:
        fail(f"{len(empty)} cell types of the netlist have no function: {' '.join(empty[:10])}")

    bench = json.load(open(os.path.join(ROOT, "design.json")))["bench"]
    lines = [f"--timescale {bench.get('timescale', '1ns/1ps')}", "+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [f"+incdir+{os.path.join(ROOT, path)}" for path in bench["inc"]]
    packages = [path for path in bench["files"] if path.endswith("_pkg.sv")]
    lines += [os.path.join(ROOT, path) for path in packages]
    lines += macros + [PADS, os.path.abspath(cells), netlist]
    lines += [os.path.join(ROOT, path) for path in bench["files"] if path not in packages]
    open(args.list, "w").write("\n".join(lines) + "\n")
    print(f"file list {args.list}: {len(used)} cell types, {len(macros)} SRAM model files")


if __name__ == "__main__":
    main()
