#!/usr/bin/env python3
"""Scan capture simulation of a netlist: one pulse of each functional clock between scan loads."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

CLOCKS = ("core_clk", "ulpi_clk", "hb_clk")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "p2c", "L_HI", "L_LO"}
SHOWN = 10


def fail(message, details=()):
    for line in list(details)[:SHOWN]:
        print(line)
    if len(details) > SHOWN:
        print(f"... and {len(details) - SHOWN} more")
    print(f"FAIL scan-capture: {message}")
    sys.exit(1)


def read_cells(netlist):
    cells = {}
    for kind, name, body in INSTANCE.findall(open(netlist).read()):
        if kind not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[name.lstrip("\\")] = (kind, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    return cells


def clock_path(cells, drivers, net):
    """The pad that clocks a net, the clock gates on the way and whether it arrives inverted."""
    gates = []
    inverted = False
    while True:
        if net not in drivers:
            return None, gates, inverted
        name = drivers[net]
        kind, pins = cells[name]
        if kind.startswith("sg13g2_IOPadIn"):
            return pins.get("pad"), gates, inverted
        if "lgcp" in kind:
            gates.append(name)
            net = pins["CLK"]
        elif kind.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = pins["A"]
        elif kind.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins["A"]
        else:
            return f"{kind} {name}", gates, inverted


def described_domains(chain):
    """Clock of each register of a chain, from its domain counts and its lockup latches."""
    lockups = sorted(chain["lockups"], key=lambda lockup: lockup["after"])
    present = [clock for clock, count in chain["domains"].items() if count]
    if not lockups and len(present) != 1:
        return None
    clock = lockups[0]["from"] if lockups else present[0]
    domains = []
    for index in range(chain["length"]):
        domains.append(clock)
        for lockup in lockups:
            if lockup["after"] == index:
                if lockup["from"] != clock:
                    return None
                clock = lockup["to"]
    described = collections.Counter({clock: count for clock, count in chain["domains"].items() if count})
    if collections.Counter(domains) != described or not set(described) <= set(CLOCKS):
        return None
    return domains


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
    description = json.load(open(args.chains))
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(8)):
        fail(f"{args.chains} does not describe chains 0 to 7")
    rule = description.get("capture", {})
    if (sorted(rule.get("clocks", [])) != sorted(CLOCKS) or rule.get("pulsed_per_cycle") != 1
            or rule.get("held_level") != 0):
        fail(f"the capture rule of {args.chains} is not one pulse of one of {', '.join(CLOCKS)}: {rule}")
    os.makedirs(args.work, exist_ok=True)

    netlist = scan_shift.unique_names(args.netlist, args.work)
    cells = read_cells(netlist)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    # Registers in shift order, each with its clock by the description and by the netlist
    registers = []
    problems = []
    for chain in chains:
        domains = described_domains(chain)
        if domains is None or len(chain["cells"]) != chain["length"]:
            fail(f"chain {chain['index']}: its cells, domains and lockups do not agree in {args.chains}")
        for index, (cell, domain) in enumerate(zip(chain["cells"], domains)):
            name = cell if cell in cells else cell + "_cell"
            if name not in cells or not {"D", "SCD", "SCE", "CLK"} <= set(cells[name][1]):
                problems.append(f"chain {chain['index']}: cell {index} {cell} is no scan register of the netlist")
                continue
            pins = cells[name][1]
            source, gates, inverted = clock_path(cells, drivers, pins["CLK"])
            if source != domain or inverted:
                problems.append(f"chain {chain['index']}: cell {index} {cell} is on {domain} by the description,"
                                f" its clock comes from {source}{' inverted' if inverted else ''}")
            registers.append((chain["index"], index, cell, name, domain, gates))
        for lockup in chain["lockups"]:
            name = lockup["name"]
            source = clock_path(cells, drivers, cells[name][1].get("GATE_N", ""))[0] if name in cells else None
            if source != lockup["from"]:
                problems.append(f"chain {chain['index']}: lockup {name} after cell {lockup['after']} should be"
                                f" clocked by {lockup['from']}, its clock comes from {source}")
    if problems:
        fail(f"the netlist differs from the description at {len(problems)} register"
             f"{'' if len(problems) == 1 else 's'} or latch{'' if len(problems) == 1 else 'es'}", problems)

    # Probes of every register's D, clock gates and reset for the testbench
    lockups = [(chain["index"], lockup, chain["cells"][lockup["after"]]) for chain in chains
               for lockup in chain["lockups"]]
    lines = [f"localparam int Registers = {len(registers)};", f"localparam int Lockups = {len(lockups)};",
             "wire probe_data [Registers];", "wire probe_enable [Registers];", "wire probe_reset [Registers];",
             "wire probe_lockup [Lockups];", "wire probe_source [Lockups];"]
    for number, (_, _, _, name, _, gates) in enumerate(registers):
        pins = cells[name][1]
        enables = []
        for gate in gates:
            test = f" | {reference(gate, 'SCE')}" if "SCE" in cells[gate][1] else ""
            enables.append(f"({reference(gate, 'GATE')}{test})")
        enable = " & ".join(enables) or "1'b1"
        reset = reference(name, "RESET_B") if "RESET_B" in pins else "1'b1"
        lines.append(f"assign probe_data[{number}] = {reference(name, 'D')};")
        lines.append(f"assign probe_enable[{number}] = {enable};")
        lines.append(f"assign probe_reset[{number}] = {reset};")
    for number, (_, lockup, source) in enumerate(lockups):
        source = source if source in cells else source + "_cell"
        lines.append(f"assign probe_lockup[{number}] = {reference(lockup['name'], 'Q')};")
        lines.append(f"assign probe_source[{number}] = {reference(source, 'Q')};")
    open(os.path.join(args.work, "scan_capture_probes.svh"), "w").write("\n".join(lines) + "\n")
    domains = os.path.join(args.work, "domains.mem")
    open(domains, "w").write("".join(f"{CLOCKS.index(register[4])}\n" for register in registers))

    # Build and run
    cells_model = scan_shift.models(netlist, args.work)
    build = os.path.join(args.work, "obj")
    if os.path.exists(os.path.join(build, "scan_capture")):
        os.remove(os.path.join(build, "scan_capture"))
    testbench = os.path.join(scan_shift.ROOT, "tb", "scan_capture_tb.sv")
    scan_shift.run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_capture_tb",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                    f"+incdir+{args.work}", "--Mdir", build, "-o", "scan_capture", testbench, netlist, cells_model],
                   os.path.join(args.work, "build.log"))

    plusargs = [f"+length{chain['index']}={chain['length']}" for chain in chains]
    plusargs += [f"+clock{number}={CLOCKS.index(clock)}" for number, clock in enumerate(rule["clocks"])]
    log = os.path.join(args.work, "run.log")
    with open(log, "w") as out:
        status = subprocess.run([os.path.join(build, "scan_capture"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}", f"+domains={domains}"] + plusargs,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()

    # Mismatches by register name
    wrong = []
    for match in re.finditer(r"^mismatch (\d+) (\d+) ([01]) ([01]) ([01]) ([01])$", text, re.M):
        clock, number, got, expected, data, loaded = match.groups()
        chain, index, cell, _, domain, _ = registers[int(number)]
        wrong.append(f"chain {chain}: cell {index} {cell} ({domain}) holds {got} after the {CLOCKS[int(clock)]}"
                     f" pulse, {expected} expected (D {data}, loaded {loaded})")
    for match in re.finditer(r"^lockup (\d+) ([01]) ([01])$", text, re.M):
        chain, lockup, source = lockups[int(match.group(1))]
        wrong.append(f"chain {chain}: lockup {lockup['name']} passes {match.group(2)} where {source} holds"
                     f" {match.group(3)}")
    totals = collections.Counter()
    for match in re.finditer(r"^capture (\d+) (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        clock, pulsed, gated, reset, changed = match.groups()
        totals.update(gated=int(gated), changed=int(changed))
        print(f"capture on {CLOCKS[int(clock)]}: {pulsed} registers pulsed, {gated} of them behind a closed"
              f" clock gate, {reset} in reset, {changed} to change")
    if wrong:
        fail(f"{len(wrong)} mismatches after capture", wrong)
    if status != 0 or "scan capture:" not in text:
        print("".join(text.splitlines(keepends=True)[-20:]).rstrip())
        fail(f"the simulation ended with {status} (see {log})")
    print(re.search(r"^scan capture:.*$", text, re.M).group(0))
    print(f"pass scan-capture: {len(registers)} registers in {len(chains)} chains took their D on a pulse of"
          f" their own clock and held on the others ({', '.join(rule['clocks'])}), {totals['changed']} of them"
          f" changing and {totals['gated']} held by closed clock gates")


if __name__ == "__main__":
    main()
