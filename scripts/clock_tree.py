#!/usr/bin/env python3
"""Clock tree table from the rows that scripts/clock_tree.tcl writes for each corner, and the
registers that the sign-off configuration lists as clocked apart."""

import argparse
import csv
import os
import sys
import tomllib

FIELDS = ["clock", "corner", "period_ns", "sinks", "macro_pins", "buffers", "inverters", "clock_gates", "least_ns",
          "mean_ns", "most_ns", "skew_ns", "port_registers", "port_skew_ns", "port_limit_ns", "slew_ps", "flops",
          "latches", "flop_least_ns", "flop_most_ns", "flop_skew_ns"]
HEADINGS = ["clock", "corner", "sinks", "macro", "buffers", "inverters", "gates", "least", "mean", "most", "skew",
            "port regs", "port skew", "limit", "slew ps"]
SHOWN = ["clock", "corner", "sinks", "macro_pins", "buffers", "inverters", "clock_gates", "least_ns", "mean_ns",
         "most_ns", "skew_ns", "port_registers", "port_skew_ns", "port_limit_ns", "slew_ps"]
FLOP_HEADINGS = ["clock", "corner", "flops", "latches", "least", "most", "skew", "all sinks"]
FLOP_SHOWN = ["clock", "corner", "flops", "latches", "flop_least_ns", "flop_most_ns", "flop_skew_ns", "skew_ns"]


def offsets(config):
    """Names under [[timing.offset]] in the configuration and the files it includes."""
    tables = [tomllib.load(open(config, "rb"))]
    tables += [tomllib.load(open(name, "rb")) for name in tables[0].get("include", [])]
    names = []
    for table in tables:
        for entry in table.get("timing", {}).get("offset", []):
            names += [entry["name"]] if isinstance(entry["name"], str) else entry["name"]
    return names


def columns(rows, headings, shown):
    cells = [headings] + [[row[field] or "-" for field in shown] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(headings))]
    return ["  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(line, widths))).rstrip() for line in cells]


def table(rows, title):
    lines = [title, ""] + columns(rows, HEADINGS, SHOWN)
    lines += [
        "",
        "Insertion delay in ns at each sink's active edge, midway between early and late arrival.",
        "least, most and skew take every register and macro clock pin; mean takes the registers alone,",
        "as sign-off does, and port skew is the farthest port register from that mean.",
        "Slew is the largest at any sink, in ps.",
        "",
        "Flip-flops alone",
        "",
    ] + columns(rows, FLOP_HEADINGS, FLOP_SHOWN)
    lines += [
        "",
        "least, most and skew take the flip-flop clock pins alone, which register-to-register setup and",
        "hold see. The SRAM clock pins and the latches (scan lockups) are left out, and all sinks repeats",
        "the skew above.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("offsets", help="print the registers clocked apart for pin timing")
    listing.add_argument("config")
    joining = commands.add_parser("table", help="join the corners' rows into one CSV and one text table")
    joining.add_argument("--csv", required=True)
    joining.add_argument("--table", required=True)
    joining.add_argument("--title", default="Clock trees")
    joining.add_argument("rows", nargs="+")
    args = parser.parse_args()

    if args.command == "offsets":
        print(" ".join(offsets(args.config)))
        return 0

    rows = []
    clocks = None
    for name in args.rows:
        if not os.path.exists(name):
            print(f"FAIL clock-tree: {name} is missing")
            return 1
        with open(name, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames != FIELDS:
                print(f"FAIL clock-tree: {name} has the columns {reader.fieldnames}")
                return 1
            found = list(reader)
        if not found:
            print(f"FAIL clock-tree: {name} has no rows")
            return 1
        names = [row["clock"] for row in found]
        if clocks is not None and names != clocks:
            print(f"FAIL clock-tree: {name} has the clocks {names}, another corner {clocks}")
            return 1
        clocks = names
        rows += found

    rows.sort(key=lambda row: clocks.index(row["clock"]))
    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    with open(args.table, "w") as file:
        file.write(table(rows, args.title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
