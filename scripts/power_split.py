#!/usr/bin/env python3
"""Split a sign-off run's power by kind, unit and clock tree, and estimate register clock gating."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

UNITS = ["u_core.u_walker", "u_core.u_qcache", "u_core.u_issue", "u_core.u_wback", "u_core.u_pdma",
         "u_core.u_bufmem", "u_core.u_hbu", "u_core.u_link", "u_core.u_tx_fifo", "u_core.u_rx_fifo",
         "u_core.u_port", "u_core.u_tap", "u_core.u_mbist", "u_core.u_reset"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
KINDS = ["internal", "switching", "leakage"]
TOLERANCE = 0.001
GATE_CELL = "sg13g2_slgcp_1"
HELPER = Path(__file__).with_name("power_split.tcl")

# Flop names of synthesis: register, bit indexes, cell type (u_core.u_bufmem.bank_wdata[3]$_DFFE_PP_)
FLOP_NAME = re.compile(r"^(?P<register>.*?)(?:\[\d+\])*\$(?P<type>_\w+_)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def milliwatts(watts):
    return watts * 1e3


def close(value, expected, reference):
    return abs(value - expected) <= TOLERANCE * abs(reference)


def table(title, headers, rows, aligns=None):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "    " + "  ".join("=" * width for width in widths)

    def line(row):
        return "    " + "  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip()

    print(f".. table:: {title}")
    print()
    print(rule)
    print(line(headers))
    print(rule)
    for row in cells:
        print(line(row))
    print(rule)
    print()


def fixed(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "-"


# Inputs

def read_report(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} cannot be read ({error})")
    wanted = ["power_mw"] + [f"{part}_power_mw" for part in KINDS + GROUPS]
    if missing := [key for key in wanted if not isinstance(figures.get(key), (int, float))]:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {key: figures[key] for key in wanted}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}:1: the header is not sign-off's")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: the last line has no end, so the table is cut short")
    instances = {}
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{line_number}: line not understood: {line[:120]}")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            fail(f"{path}:{line_number}: a power is negative or not a number: {line[:120]}")
        if abs(sum(values[:3]) - values[3]) > TOLERANCE * values[3] + 1e-15:
            fail(f"{path}:{line_number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            fail(f"{path}:{line_number}: {fields[0]} is listed twice")
        instances[fields[0]] = {"cell": fields[1], **dict(zip(KINDS + ["total"], values))}
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_groups(folder, instances):
    path = folder / "power" / "clocks.log"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    groups, finished = {}, False
    for line_number, line in enumerate(lines, 1):
        if found := re.match(r"^GROUP (sequential|clock) (\S+)$", line):
            # A cell that is both takes the later line, clock, as sign-off does
            groups[found[2]] = found[1]
        elif re.match(r"^CLOCK \S+ \S+ \d+$", line):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            fail(f"{path}:{line_number}: line not understood: {line[:120]}")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    for group in ("sequential", "clock"):
        if group not in groups.values():
            fail(f"{path} names no {group} cell")
    if unknown := [name for name in groups if name not in instances]:
        fail(f"{path} names {len(unknown)} cells that instances.tsv lacks, such as {unknown[0]}")
    return groups


def read_layout(folder, clock_cells, work, command):
    database = folder / "layout" / "final.odb"
    if not database.is_file():
        fail(f"{database} is missing")
    if not HELPER.is_file():
        fail(f"{HELPER} is missing")
    cells = work / "clock_cells.txt"
    nets = work / "clock_nets.tsv"
    log = work / "clock_nets.log"
    cells.write_text("\n".join(sorted(clock_cells)) + "\n")
    nets.unlink(missing_ok=True)
    environment = dict(os.environ, IN_DB=str(database), CELLS=str(cells), OUT=str(nets))
    try:
        with open(log, "w") as output:
            done = subprocess.run([*command.split(), "-no_init", "-no_splash", "-exit", "-threads", "1", str(HELPER)],
                                  env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the clock nets could not be read from {database} ({error})")
    text = log.read_text()
    if done.returncode or "NETS DONE" not in text or not nets.is_file():
        reason = next((line for line in text.splitlines() if line.startswith(("FAIL", "[ERROR", "Error"))), "no result")
        fail(f"the clock nets could not be read from {database}: {reason}; see {log}")

    masters, drivers, loads, ports = {}, {}, defaultdict(list), {}
    for line_number, line in enumerate(nets.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "MASTER" and len(fields) == 3:
            masters[fields[1]] = fields[2]
        elif fields[0] == "NET" and len(fields) == 4:
            drivers[fields[1]] = fields[2]
        elif fields[0] == "LOAD" and len(fields) == 4:
            loads[fields[1]].append(fields[2])
        elif fields[0] == "PORT" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        else:
            fail(f"{nets}:{line_number}: line not understood: {line[:120]}")
    sinks = defaultdict(list)
    sources = {}
    for net, driver in drivers.items():
        sinks[driver].extend(loads[net])
        if net in ports:
            sources[driver] = ports[net]
    return masters, sinks, sources


# Groups of cells as sign-off counts them

def group_cells(instances, groups, masters):
    group_of = {}
    for name, instance in instances.items():
        if instance["cell"] not in masters:
            fail(f"the layout has no master {instance['cell']} of {name}")
        kind = masters[instance["cell"]]
        if kind.startswith("BLOCK"):
            group_of[name] = "macro"
        elif kind.startswith("PAD"):
            group_of[name] = "pad"
        else:
            group_of[name] = groups.get(name, "combinational")
    return group_of


def unit_of(name, group):
    if group == "pad":
        return "pads"
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "clock tree cells" if group == "clock" else "the rest"


# Tables

def split_table(report, instances, group_of):
    total = report["power_mw"]
    measured = {part: 0.0 for part in GROUPS + KINDS}
    for name, instance in instances.items():
        measured[group_of[name]] += milliwatts(instance["total"])
        for kind in KINDS:
            measured[kind] += milliwatts(instance[kind])
    summed = milliwatts(sum(instance["total"] for instance in instances.values()))

    checks = [("instances.tsv", summed, total)]
    checks += [(f"{part} power", measured[part], report[f"{part}_power_mw"]) for part in GROUPS + KINDS]
    checks += [("the five groups", sum(report[f"{part}_power_mw"] for part in GROUPS), total),
               ("the three kinds", sum(report[f"{part}_power_mw"] for part in KINDS), total)]
    for what, value, expected in checks:
        if not close(value, expected, total):
            fail(f"{what} gives {value:.4f} mW, where the report has {expected:.4f} mW (total {total:.4f} mW)")

    names = {"clock": "clock tree", "sequential": "flip-flops and latches", "combinational": "other logic",
             "macro": "SRAM macros", "pad": "pads"}
    for title, parts, label in (("Power of the workload by group of cells", GROUPS, names),
                                ("Power of the workload by kind", KINDS, {part: part for part in KINDS})):
        rows = [(label[part], fixed(report[f"{part}_power_mw"]), share(report[f"{part}_power_mw"], total)) for part in parts]
        rows.append(("total", fixed(total), "100.0"))
        table(title, ["part", "mW", "%"], rows)
    print(f"The five groups add up to {sum(report[f'{part}_power_mw'] for part in GROUPS):.4f} mW and the three kinds "
          f"to {sum(report[f'{part}_power_mw'] for part in KINDS):.4f} mW, against {total:.4f} mW in the report. "
          f"The {len(instances)} rows of instances.tsv add up to {summed:.4f} mW, and each group and kind "
          f"summed from them matches the report within {100 * TOLERANCE:.1f}% of the total.")
    print()


def unit_table(report, instances, group_of):
    total = report["power_mw"]
    columns = ["sequential", "clock", "combinational", "macro", "pad"]
    rows = {unit: {column: 0.0 for column in columns} for unit in UNITS + ["pads", "clock tree cells", "the rest"]}
    for name, instance in instances.items():
        group = group_of[name]
        rows[unit_of(name, group)][group] += milliwatts(instance["total"])
    summed = sum(sum(row.values()) for row in rows.values())
    if not close(summed, total, total):
        fail(f"the units add up to {summed:.4f} mW, where the report has {total:.4f} mW")
    lines = []
    for unit, row in rows.items():
        lines.append([unit, *(fixed(row[column]) for column in columns), fixed(sum(row.values())),
                      share(sum(row.values()), total)])
    sums = {column: sum(row[column] for row in rows.values()) for column in columns}
    lines.append(["total", *(fixed(sums[column]) for column in columns), fixed(summed), share(summed, total)])
    table("Power of each unit in mW", ["unit", "flops", "clock tree", "other logic", "macros", "pads", "total", "%"],
          lines)


def clock_tree(instances, group_of, sinks):
    """Leaf cells drive register clock pins. Their power is shared by count among every pin that they drive."""
    leaves = {name for name, group in group_of.items()
              if group == "clock" and any(group_of.get(sink) in ("sequential", "macro") for sink in sinks.get(name, []))}
    leaf_share = defaultdict(float)
    for leaf in leaves:
        each = milliwatts(instances[leaf]["total"]) / len(sinks[leaf])
        for sink in sinks[leaf]:
            leaf_share[sink] += each
    return leaves, leaf_share


def candidate_groups(instances, group_of):
    candidates, registers = defaultdict(list), defaultdict(set)
    for name, group in group_of.items():
        if group != "sequential" or "$" not in name:
            continue
        found = FLOP_NAME.match(name)
        if not found:
            fail(f"the flop name {name} is not understood")
        registers[found["register"]].add("_DFFE_" in found["type"])
        if "_DFFE_" in found["type"]:
            candidates[found["register"]].append(name)
    mixed = {register for register in candidates if len(registers[register]) > 1}
    return candidates, mixed


def clock_of(flops, sinks, sources):
    """Clock port of each flop, found up the tree to the pad that the port enters by."""
    driver = {sink: cell for cell, loads in sinks.items() for sink in loads}
    found = {}
    for flop in flops:
        cell, seen = driver.get(flop), set()
        while cell is not None and cell not in sources and cell not in seen:
            seen.add(cell)
            cell = driver.get(cell)
        found[flop] = sources.get(cell, "none")
    return found


def clock_tables(report, instances, group_of, sinks, sources, top):
    clock_total = report["clock_power_mw"]
    leaves, leaf_share = clock_tree(instances, group_of, sinks)
    candidates, mixed = candidate_groups(instances, group_of)
    in_candidate = {flop for flops in candidates.values() for flop in flops}
    clocks = clock_of(in_candidate, sinks, sources)

    rows = []
    for register, flops in candidates.items():
        rows.append({"group": register, "clock": " ".join(sorted({clocks[flop] for flop in flops})), "flops": len(flops),
                     "flop": sum(milliwatts(instances[flop]["total"]) for flop in flops),
                     "leaf": sum(leaf_share.get(flop, 0.0) for flop in flops)})
    rows.sort(key=lambda row: -(row["flop"] + row["leaf"]))

    def line(label, clock, chosen):
        flop = sum(row["flop"] for row in chosen)
        leaf = sum(row["leaf"] for row in chosen)
        return [label, clock, sum(row["flops"] for row in chosen), fixed(flop), fixed(leaf), fixed(flop + leaf)]

    lines = [line(row["group"], row["clock"], [row]) for row in rows[:top]]
    if rows[top:]:
        lines.append(line(f"{len(rows[top:])} other groups", "", rows[top:]))
    lines.append(line(f"all {len(rows)} groups", "", rows))
    table("Register groups with a load enable, in mW", ["group", "clock", "flops", "flops' own", "leaf share", "sum"],
          lines, ["<", "<", ">", ">", ">", ">"])

    # Clock figure by what the leaf cells drive, and the cells above them
    parts = {"candidate": 0.0, "other registers": 0.0, "macros": 0.0, "other pins": 0.0}
    for sink, power in leaf_share.items():
        if sink in in_candidate:
            parts["candidate"] += power
        elif group_of.get(sink) == "sequential":
            parts["other registers"] += power
        elif group_of.get(sink) == "macro":
            parts["macros"] += power
        else:
            parts["other pins"] += power
    above = [name for name, group in group_of.items() if group == "clock" and name not in leaves]
    parts["above"] = sum(milliwatts(instances[name]["total"]) for name in above)
    if not close(sum(parts.values()), clock_total, report["power_mw"]):
        fail(f"the clock tree parts add up to {sum(parts.values()):.4f} mW, where the report has {clock_total:.4f} mW")
    labels = {"candidate": "leaf share of the groups with a load enable",
              "other registers": "leaf share of the other flops and latches",
              "macros": "leaf share of the SRAM clock pins",
              "other pins": "leaf share of other pins on leaf nets",
              "above": f"root and trunk cells above the leaves ({len(above)})"}
    lines = [[labels[part], fixed(power), share(power, clock_total)] for part, power in parts.items()]
    lines.append([f"clock tree figure ({len(leaves)} leaf cells)", fixed(clock_total), "100.0"])
    table("Clock tree power by what it drives", ["part", "mW", "%"], lines)
    unclocked = [flop for flop in in_candidate if flop not in leaf_share]
    print(f"A leaf cell is a clock tree cell that drives a register or SRAM clock pin, and its power is shared "
          f"among every pin that it drives by count. {len(in_candidate)} flops are in groups with a load enable, "
          f"{len(unclocked)} of them with no leaf cell. {len(mixed)} groups also have flops without an enable "
          f"({', '.join(sorted(mixed)[:3])}), which stay out of the groups.")
    print()
    return rows, leaves


def saving_tables(report, instances, rows, leaves, duties, default_duty, target, top):
    gates = [instance["total"] for instance in instances.values() if instance["cell"] == GATE_CELL]
    if not gates:
        fail(f"instances.tsv has no {GATE_CELL}, whose power the gate estimate takes")
    gate_power = milliwatts(sum(gates) / len(gates))
    leaf_power = sum(milliwatts(instances[leaf]["total"]) for leaf in leaves) / len(leaves)
    cost = gate_power + leaf_power
    if unknown := sorted(set(duties) - {row["group"] for row in rows}):
        fail(f"the duty file names groups without a load enable: {', '.join(unknown[:3])}")
    for row in rows:
        row["duty"] = duties.get(row["group"], default_duty)
        row["most"] = row["flop"] + row["leaf"] - cost
        row["saving"] = None if row["duty"] is None else (row["flop"] + row["leaf"]) * (1 - row["duty"]) - cost

    def line(label, chosen, duty):
        given = [row for row in chosen if row["saving"] is not None]
        return [label, duty, fixed(sum(row["most"] for row in chosen)),
                fixed(sum(row["saving"] for row in given)) if given else ""]

    lines = [line(row["group"], [row], "not given" if row["duty"] is None else f"{row['duty']:.3f}") for row in rows[:top]]
    counted = sum(row["saving"] is not None for row in rows)
    if rows[top:]:
        lines.append(line(f"{len(rows[top:])} other groups", rows[top:],
                          f"{sum(row['saving'] is not None for row in rows[top:])} given"))
    lines.append(line(f"all {len(rows)} groups", rows, f"{counted} given"))
    table("Saving of a clock gate on each group, in mW", ["group", "duty", "at duty 0", "at its duty"], lines)

    total = report["power_mw"]
    saved = sum(row["saving"] for row in rows if row["saving"] is not None)
    ceiling = sum(row["most"] for row in rows)
    lines = [["release power", fixed(total)],
             [f"saving of {counted} gated groups", fixed(saved)],
             ["power after gating", fixed(total - saved)],
             ["target", fixed(target)],
             ["margin to the target", fixed(target - (total - saved))],
             ["power after gating every group at duty 0", fixed(total - ceiling)]]
    table("Power after gating, in mW", ["figure", "mW"], lines)
    print(f"A gate costs {cost:.4f} mW, the mean of the {len(gates)} {GATE_CELL} cells ({gate_power:.4f} mW) and of "
          f"the {len(leaves)} leaf cells ({leaf_power:.4f} mW). The saving of a group is (flops' own power + leaf share) "
          f"x (1 - duty) - gate power.")


def read_duties(path):
    duties = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"the duty file {path} cannot be read ({error})")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{line_number}: line not understood: {line[:120]}")
        if not fields[1].strip():
            continue
        try:
            duty = float(fields[1])
        except ValueError:
            fail(f"{path}:{line_number}: the duty {fields[1]!r} is no number")
        if not 0 <= duty <= 1:
            fail(f"{path}:{line_number}: the duty {duty} lies outside 0 to 1")
        duties[fields[0]] = duty
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of a sign-off run (with report.json, power/ and layout/)")
    parser.add_argument("--duty", help="tab-separated file of group and duty, the share of cycles with the clock on")
    parser.add_argument("--default-duty", type=float, help="duty of the groups that the duty file leaves out")
    parser.add_argument("--target", type=float, default=70.9, help="power target in mW")
    parser.add_argument("--top", type=int, default=20, help="groups listed one by one")
    parser.add_argument("--work", type=Path, help="folder for the clock nets of the layout")
    # Sign-off writes its database in OpenROAD's own schema, which the layout tool of the flow does not read
    parser.add_argument("--openroad", default="openroad", help="command that reads the layout database")
    arguments = parser.parse_args()
    try:
        folder = arguments.folder
        if not folder.is_dir():
            fail(f"{folder} is missing")
        if arguments.default_duty is not None and not 0 <= arguments.default_duty <= 1:
            fail(f"the default duty {arguments.default_duty} lies outside 0 to 1")
        duties = read_duties(arguments.duty) if arguments.duty else {}
        report = read_report(folder)
        instances = read_instances(folder)
        groups = read_groups(folder, instances)
        with tempfile.TemporaryDirectory() as scratch:
            work = arguments.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            clock_cells = [name for name, group in groups.items() if group == "clock"]
            masters, sinks, sources = read_layout(folder, clock_cells, work, arguments.openroad)
        group_of = group_cells(instances, groups, masters)
        split_table(report, instances, group_of)
        unit_table(report, instances, group_of)
        rows, leaves = clock_tables(report, instances, group_of, sinks, sources, arguments.top)
        saving_tables(report, instances, rows, leaves, duties, arguments.default_duty, arguments.target, arguments.top)
    except Failure as failure:
        print(f"FAIL power-split: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
