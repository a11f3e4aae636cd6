#!/usr/bin/env python3
"""Register groups behind the clock gates of a synthesized netlist, with each group's duty."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_split

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELLS = ("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
# Flop names of synthesis: register, bit indexes, cell type (u_core.u_bufmem.bank_wdata[3]$_DFFE_PP_)
FLOP_NAME = re.compile(r"^(?P<register>.*?)(?:\[\d+\])*\$(?P<type>_\w+_)$")


def fail(message):
    print(f"FAIL gate-groups: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    gates, flops = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body)}
        if cell == GATE_CELL:
            gates[pins.get("GCLK")] = name
        elif cell.startswith(FLOP_CELLS):
            if "CLK" not in pins:
                fail(f"{path}: flop {name} has no clock pin")
            flops[name] = pins["CLK"]
    if not gates or not flops:
        fail(f"{path}: {len(gates)} clock gates and {len(flops)} flops found")
    return gates, flops


def read_duties(path):
    duties = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    if not lines or lines[0].split("\t") != ["instance", "edges", "passed", "duty"]:
        fail(f"{path}: the header is not instance, edges, passed, duty")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            edges, passed = int(fields[1]), int(fields[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: line not understood: {line[:120]}")
        if len(fields) != 4 or edges <= 0 or not 0 <= passed <= edges:
            fail(f"{path}:{number}: line not understood: {line[:120]}")
        # The simulation names the wrapper; the netlist names the cell inside it
        name = re.sub(r"^[^.]+\.dut\.", "", fields[0]) + ".u_cell"
        duties[name] = passed / edges
    if not duties:
        fail(f"{path} lists no gate")
    return duties


def read_release_power(folder):
    """Total power of each flop of a sign-off run's instance table, by name without the cell type
    that synthesis appends; the table is read and checked as make power-split reads it."""
    try:
        instances = power_split.read_instances(Path(folder))
    except power_split.Failure as error:
        fail(str(error))
    return {name.split("$")[0]: row["total"] for name, row in instances.items()}


def write_table(folder, table, flops, gates, duties):
    """One row per unit and register: flops behind gates, their mean duty, their power before the
    gates and the saving at that duty, less their share of 9.1 uW for each gate and its buffer."""
    release = read_release_power(folder)
    # A flop whose name changed takes the mean power of its register's flops in the release
    by_register = defaultdict(list)
    for name, power in release.items():
        by_register[re.sub(r"(\[\d+\])+$", "", name)].append(power)
    register_mean = {name: sum(powers) / len(powers) for name, powers in by_register.items()}
    behind_gate = defaultdict(int)
    for flop, clock in flops.items():
        if clock in gates:
            behind_gate[gates[clock]] += 1
    rows = defaultdict(lambda: {"flops": 0, "gates": set(), "duty": 0.0, "power": 0.0, "missing": 0,
                                "cost": 0.0})
    for flop, clock in flops.items():
        gate = gates.get(clock)
        if not gate or ".u_sram." in flop or ".u_frame_list." in flop:
            continue
        found = FLOP_NAME.match(flop)
        register = found["register"] if found else flop
        register = re.sub(r"\.g_\w+\[\d+\]", "", register)
        row = rows[register]
        row["flops"] += 1
        row["gates"].add(gate)
        row["duty"] += duties[gate]
        # Each gate and its buffer cost 9.1 uW, shared among the flops behind the gate
        row["cost"] += 0.0091 / behind_gate[gate]
        base = flop.split("$")[0]
        base_register = re.sub(r"(\[\d+\])+$", "", base)
        if base in release:
            row["power"] += release[base] * 1e3
        elif base_register in register_mean:
            row["power"] += register_mean[base_register] * 1e3
            row["missing"] += 1
        else:
            fail(f"{flop} has no flop of its register in {folder}")
    with open(table, "w") as out:
        out.write(f"{'register':<48} {'flops':>6} {'gates':>6} {'duty':>7} {'mW before':>10} {'mW saved':>9}\n")
        total_power = total_saving = 0.0
        for register, row in sorted(rows.items(), key=lambda item: -item[1]["power"]):
            duty = row["duty"] / row["flops"]
            saving = row["power"] * (1 - duty) - row["cost"]
            total_power += row["power"]
            total_saving += saving
            note = f"  ({row['missing']} flops renamed, at their register's mean)" if row["missing"] else ""
            out.write(f"{register:<48} {row['flops']:6d} {len(row['gates']):6d} {duty:7.4f} {row['power']:10.3f} "
                      f"{saving:9.3f}{note}\n")
        out.write(f"{'total':<48} {sum(r['flops'] for r in rows.values()):6d} "
                  f"{len(set().union(*(r['gates'] for r in rows.values()))):6d} {'':7} {total_power:10.3f} "
                  f"{total_saving:9.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("duty", help="gate duty table of the workload run (instance, edges, passed, duty)")
    parser.add_argument("--groups", help="tab-separated output: register group and its flop-weighted duty")
    parser.add_argument("--gates", help="tab-separated output: gate, register groups, flops and duty")
    parser.add_argument("--release-power", help="output folder of a sign-off run before the gates, whose "
                        "power/instances.tsv gives the flops' power and the saving of each group")
    parser.add_argument("--table", help="text table of the registers behind gates with that power and saving")
    arguments = parser.parse_args()

    gates, flops = read_netlist(arguments.netlist)
    duties = read_duties(arguments.duty)
    if missing := sorted(set(gates.values()) - set(duties)):
        fail(f"{len(missing)} gates of the netlist have no duty, such as {missing[0]}")

    behind = defaultdict(list)
    members = defaultdict(list)
    for flop, clock in flops.items():
        found = FLOP_NAME.match(flop)
        group = found["register"] if found else re.sub(r"(\[\d+\])+$", "", flop)
        gate = gates.get(clock)
        members[group].append(gate)
        if gate:
            behind[gate].append(group)

    group_rows = []
    for group, gate_list in sorted(members.items()):
        gated = [gate for gate in gate_list if gate]
        if not gated:
            continue
        # Flops outside a gate count as clocked in every cycle
        duty = sum(duties[gate] if gate else 1.0 for gate in gate_list) / len(gate_list)
        group_rows.append((group, len(gate_list), len(gated), len(set(gated)), duty))

    gated_flops = sum(len(groups) for groups in behind.values())
    print(f"gates {len(gates)}, of them clocking flops {len(behind)}; flops {len(flops)}, behind gates {gated_flops}")
    print(f"{'group':<56} {'flops':>6} {'gated':>6} {'gates':>6} {'duty':>8}")
    for group, count, gated, gate_count, duty in group_rows:
        print(f"{group:<56} {count:6d} {gated:6d} {gate_count:6d} {duty:8.4f}")
    if arguments.release_power and arguments.table:
        write_table(arguments.release_power, arguments.table, flops, gates, duties)
    if arguments.groups:
        with open(arguments.groups, "w") as out:
            for group, _, _, _, duty in group_rows:
                out.write(f"{group}\t{duty:.4f}\n")
    if arguments.gates:
        with open(arguments.gates, "w") as out:
            out.write("gate\tgroups\tflops\tduty\n")
            for gate, groups in sorted(behind.items()):
                out.write(f"{gate}\t{','.join(sorted(set(groups)))}\t{len(groups)}\t{duties[gate]:.4f}\n")


if __name__ == "__main__":
    main()
