#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain of its chain description."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Pads, clock gates and the rest that the cell library's Liberty leaves without a function
PAD_MODELS = {
    "IOPadOut": "module {name} (output pad, input c2p);\n  assign pad = c2p;\nendmodule\n",
    "IOPadTriOut": "module {name} (output pad, input c2p, input c2p_en);\n"
                   "  assign pad = c2p_en ? c2p : 1'bz;\nendmodule\n",
    "IOPadInOut": "module {name} (inout pad, input c2p, input c2p_en, output p2c);\n"
                  "  assign pad = c2p_en ? c2p : 1'bz;\n  assign p2c = pad;\nendmodule\n",
    "IOPadIn": "module {name} (input pad, output p2c);\n  assign p2c = pad;\nendmodule\n",
}
GATE_MODEL = """module {name} (input CLK, input GATE, {test}output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE{test_term};
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, key=""):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]).rstrip())
        sys.exit(f"FAIL{' ' + key if key else ''}: {os.path.basename(command[0])} ended with {result.returncode} (see {log})")


def cell_ports(netlist):
    """Cell types of the netlist, each with the pins that its instances use."""
    ports = {}
    text = open(netlist).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind = match.group(1)
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        ports.setdefault(kind, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    return ports


def unique_names(netlist, work):
    """A copy of the netlist in which no instance shares its name with a net, which the
    simulator refuses (the layout tool's buffer insertion can name both alike)."""
    text = open(netlist).read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    clashes = set()

    def rename(match):
        if match.group(2) in nets:
            clashes.add(match.group(2))
            return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    if not clashes:
        return netlist
    print(f"note: {len(clashes)} instances share a name with a net, such as {sorted(clashes)[0]}; renamed here")
    path = os.path.join(work, "netlist_unique.v")
    open(path, "w").write(text)
    return path


def pad_kind(kind):
    return next((pad for pad in PAD_MODELS if kind.startswith("sg13g2_" + pad)), None)


def library_modules(path):
    return set(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))


def models(netlist, work):
    """Cell models for the simulator, made from the kit's Liberty at run time."""
    stdcell = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.exists(stdcell):
        sys.exit(f"FAIL: no cell library at {stdcell}")
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))
    known = library_modules(cells)

    # Macros by their Liberty pins, outputs held low
    macros = sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lib", "*_typ_1p20V_25C.lib")))
    boxes = os.path.join(work, "macros.v")
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(macros)}; write_verilog -noattr -blackboxes {boxes}"],
        os.path.join(work, "macros.log"))
    box_text = open(boxes).read()

    extra = []
    for kind, pins in sorted(cell_ports(netlist).items()):
        if "lgcp" in kind:
            has_test = "SCE" in pins
            extra.append(GATE_MODEL.format(name=kind, test="input SCE, " if has_test else "",
                                           test_term=" | SCE" if has_test else ""))
        elif kind in known:
            continue
        elif pad_kind(kind):
            extra.append(PAD_MODELS[pad_kind(kind)].format(name=kind))
        else:
            box = re.search(rf"^module {kind}\(.*?^endmodule", box_text, re.M | re.S)
            if box:
                body = box.group(0)
                outputs = re.findall(r"^\s*output\s+(\[[^\]]+\]\s*)?(\w+);", body, re.M)
                low = "".join(f"  assign {name} = '0;\n" for _, name in outputs)
                extra.append(body.replace("endmodule", low + "endmodule"))
            else:
                declared = "".join(f"  input {pin};\n" for pin in sorted(pins))
                extra.append(f"module {kind} ({', '.join(sorted(pins))});\n{declared}endmodule\n")
    cells_text = open(cells).read()
    cells_text = re.sub(r"^module sg13g2_\w*lgcp\w*\(.*?^endmodule\n", "", cells_text, flags=re.M | re.S)
    with open(cells, "w") as out:
        out.write(cells_text + "\n" + "\n".join(extra))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", help="also dump the shift's activity into this file")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
    chains = json.load(open(args.chains))["chains"]
    if sorted(chain["index"] for chain in chains) != list(range(8)):
        sys.exit(f"FAIL scan-shift: {args.chains} does not describe chains 0 to 7")
    os.makedirs(args.work, exist_ok=True)

    netlist = unique_names(args.netlist, args.work)
    cells = models(netlist, args.work)
    testbench = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
    build = os.path.join(args.work, "obj")
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         "--Mdir", build, "-o", "scan_shift"] + (["--trace"] if args.vcd else []) +
        [testbench, netlist, cells],
        os.path.join(args.work, "build.log"))

    plusargs = [f"+length{chain['index']}={chain['length']}" for chain in chains]
    log = os.path.join(args.work, "run.log")
    run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
         f"+seed={args.seed}"] + plusargs + ([f"+vcd={os.path.abspath(args.vcd)}"] if args.vcd else []),
        log, "scan-shift")
    text = open(log).read()
    print("\n".join(line for line in text.splitlines() if not line.startswith("- ")))
    if "scan shift:" not in text or "mismatch" in text:
        sys.exit("FAIL scan-shift: mismatches")
    print("pass scan-shift: every chain shifts what it was given")


if __name__ == "__main__":
    main()
