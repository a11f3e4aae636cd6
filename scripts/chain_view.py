#!/usr/bin/env python3
"""Chain description for the hand-off: the stitching's chains with each cell's clock in the final netlist."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_capture import OUTPUTS, clock_path, described_domains, read_cells

JOINED = {"mux": "through a mux at the pad that test_mode selects", "net": "on the core's scan output net"}


def fail(message, details=()):
    for line in list(details)[:10]:
        print(line)
    if len(details) > 10:
        print(f"... and {len(details) - 10} more")
    sys.exit(f"FAIL chain view: {message}")


def case_values(path, timed=None):
    """test_mode and scan_en of a mode. TIMED names the level of a port that the mode times as an
    input (an input delay and no case analysis), as capture does with scan_en."""
    text = open(path).read()
    pattern = r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]"
    values = {port: int(value) for value, port in re.findall(pattern, text, re.M)}
    for port, level in (timed or {}).items():
        if port in values:
            fail(f"{path} holds {port} by case analysis, where an input delay was expected")
        ports = rf"\[get_ports\s+\{{?{port}\}}?\]"
        names = [re.escape(f"${name}") for name in re.findall(rf"^\s*set\s+(\w+)\s+{ports}", text, re.M)]
        if not re.search(rf"^\s*set_input_delay\b.*({'|'.join([ports, *names])})", text, re.M):
            fail(f"{path} neither holds {port} by case analysis nor sets its input delay")
        values[port] = level
    missing = {"test_mode", "scan_en"} - set(values)
    if missing:
        fail(f"{path} holds no case analysis for {', '.join(sorted(missing))}")
    return {port: values[port] for port in ("test_mode", "scan_en")}


def clock_periods(path):
    return {name: float(period) for period, name in
            re.findall(r"^\s*create_clock\s+-name\s+\w+\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]",
                       open(path).read(), re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the scan stitching")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--constraints", required=True, help="folder of shift.sdc and capture.sdc")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()
    shift_sdc = os.path.join(args.constraints, "shift.sdc")
    capture_sdc = os.path.join(args.constraints, "capture.sdc")
    for path in (args.chains, args.netlist, shift_sdc, capture_sdc):
        if not os.path.exists(path):
            fail(f"{path} is missing")

    description = json.load(open(args.chains))
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        fail(f"{args.chains} does not number its chains from 0")
    capture = description["capture"]
    if capture.get("pulsed_per_cycle") != 1:
        fail(f"the capture rule of {args.chains} pulses {capture.get('pulsed_per_cycle')} clocks a cycle")

    # Shift and capture settings, by the constraints of the two modes
    period = description["shift_period_ns"]
    periods = clock_periods(shift_sdc)
    wrong = [clock for clock in capture["clocks"] if periods.get(clock) != period]
    if wrong:
        fail(f"{shift_sdc} does not clock {', '.join(wrong)} at the {period} ns shift period")
    shift = {"clocks": capture["clocks"], "period_ns": period, "frequency_mhz": round(1000 / period, 3),
             "in_phase": True, **case_values(shift_sdc)}
    capture = {**capture, **case_values(capture_sdc, timed={"scan_en": 0})}

    cells = read_cells(args.netlist)
    drivers = {net: name for name, (kind, pins) in cells.items() for pin, net in pins.items() if pin in OUTPUTS}

    # Clock of every register and lockup latch, traced from its clock pin in the netlist
    problems = []
    for chain in chains:
        index = chain["index"]
        domains = described_domains(chain)
        if domains is None or len(chain["cells"]) != chain["length"]:
            fail(f"chain {index}: its cells, domains and lockups do not agree in {args.chains}")
        clocks = []
        gates = []
        for position, (cell, domain) in enumerate(zip(chain["cells"], domains)):
            if cell not in cells or "CLK" not in cells[cell][1] or "SCD" not in cells[cell][1]:
                problems.append(f"chain {index}: cell {position} {cell} is no scan register of {args.netlist}")
                clocks.append(None)
                gates.append(None)
                continue
            source, path_gates, inverted = clock_path(cells, drivers, cells[cell][1]["CLK"])
            if source != domain or inverted:
                problems.append(f"chain {index}: cell {position} {cell} is on {domain} by the stitching, and on"
                                f" {source}{' inverted' if inverted else ''} in the netlist")
            clocks.append(source)
            gates.append(path_gates[0] if path_gates else None)
        for lockup in chain["lockups"]:
            name = lockup["name"]
            source = clock_path(cells, drivers, cells[name][1].get("GATE_N", ""))[0] if name in cells else None
            if source != lockup["from"]:
                problems.append(f"chain {index}: lockup {name} should open on {lockup['from']}, and its clock"
                                f" comes from {source}")
            lockup["clock"] = source
        pad = chain["scan_in"]["pin"].split("/")[0]
        if pad not in cells:
            problems.append(f"chain {index}: scan-in pad {pad} is not in {args.netlist}")
        if chain["scan_out"]["pin"] != chain["cells"][-1] + "/Q":
            problems.append(f"chain {index}: scan out {chain['scan_out']['pin']} is not its last cell's Q")
        chain["clocks"] = clocks
        chain["clock_gates"] = gates
    if problems:
        fail(f"{len(problems)} disagreements between {args.chains} and {args.netlist}", problems)

    view = {"design": description["design"], "shift_period_ns": period, "shift": shift, "capture": capture,
            "chains": chains}
    with open(args.json, "w") as out:
        json.dump(view, out, indent=2)
        out.write("\n")

    clocks = ", ".join(shift["clocks"])
    lines = [
        f"Scan chains of {description['design']}, {len(chains)} chains of"
        f" {sum(chain['length'] for chain in chains)} registers in all.",
        "Copied from the scan stitching; each clock is traced in the netlist of the final layout.",
        "",
        f"Shift: test_mode {shift['test_mode']}, scan_en {shift['scan_en']}, {clocks} at"
        f" {shift['frequency_mhz']:g} MHz ({period:g} ns), in phase.",
        f"Capture: test_mode {capture['test_mode']}, scan_en {capture['scan_en']}, one of {clocks} pulses"
        f" once in each capture cycle while the others are held at {capture['held_level']}.",
        "Position 0 is next to scan in. After a full load the first bit shifted in sits in the last",
        "position, whose Q drives scan out. A lockup latch adds no shift cycle: it passes the bit",
        "while the launching clock is low, half a cycle after launch.",
    ]
    for chain in chains:
        counts = ", ".join(f"{clock} {count}" for clock, count in chain["domains"].items() if count)
        lines += [
            "",
            f"Chain {chain['index']}: {chain['length']} registers ({counts}), {len(chain['lockups'])} lockup latches",
            f"  scan in   {chain['scan_in']['port']} at {chain['scan_in']['pin']}",
            f"  scan out  {chain['scan_out']['port']} from {chain['scan_out']['pin']},"
            f" {JOINED.get(chain['scan_out']['joined_by'], chain['scan_out']['joined_by'])}",
            f"  {'position':>8}  {'clock':<9} {'cell':<60} clock gate",
        ]
        after = {lockup["after"]: lockup for lockup in chain["lockups"]}
        for position, (cell, clock, gate) in enumerate(zip(chain["cells"], chain["clocks"], chain["clock_gates"])):
            lines.append(f"  {position:>8}  {clock:<9} {cell:<60} {gate or ''}".rstrip())
            if position in after:
                lockup = after[position]
                lines.append(f"  {'':>8}  {'lockup':<9} {lockup['name']} ({lockup['from']} to {lockup['to']},"
                             f" open while {lockup['from']} is low)")
    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"chain view: {len(chains)} chains, {sum(len(chain['lockups']) for chain in chains)} lockup latches,"
          f" written to {args.json} and {args.text}")


if __name__ == "__main__":
    main()
