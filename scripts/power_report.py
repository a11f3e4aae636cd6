#!/usr/bin/env python3
"""Power estimate by group, kind and unit, from the layout tool's summary and instance list."""

import argparse
import csv
import os
import sys

UNITS = ["u_core.u_walker", "u_core.u_qcache", "u_core.u_issue", "u_core.u_wback", "u_core.u_pdma",
         "u_core.u_bufmem", "u_core.u_hbu", "u_core.u_link", "u_core.u_tx_fifo", "u_core.u_rx_fifo",
         "u_core.u_port", "u_core.u_tap", "u_core.u_mbist", "u_core.u_reset"]
GROUPS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
KINDS = ["internal", "switching", "leakage"]
MIN_SHARE = 95.0


def fail(message):
    print(f"FAIL power-estimate: {message}")
    sys.exit(1)


def read_summary(path):
    pins = {}
    groups = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("pins", "simulated_pins", "simulated_share_pct"):
            pins[words[0]] = float(words[1])
        elif len(words) == 5 and words[0] in GROUPS:
            groups[words[0]] = dict(zip(KINDS + ["total"], (1000.0 * float(word) for word in words[1:])))
        else:
            fail(f"{path} line {number} not understood: {line.rstrip()}")
    missing = [name for name in ["pins", "simulated_pins", "simulated_share_pct"] + GROUPS
               if name not in pins and name not in groups]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return pins, groups


def unit_of(name, clock_net):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    if name.startswith("u_pad_"):
        return "pads"
    if clock_net:
        return "clock tree cells"
    return "other cells"


def read_units(path):
    units = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                values = [1000.0 * float(row[f"{kind}_w"]) for kind in KINDS + ["total"]]
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: row not understood: {row}")
            unit = units.setdefault(unit_of(row["instance"], row["clock_net"] == "1"),
                                    [0, 0.0, 0.0, 0.0, 0.0])
            unit[0] += 1
            for index, value in enumerate(values):
                unit[index + 1] += value
    if not units:
        fail(f"{path} lists no instance")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    for path in (args.summary, args.instances):
        if not os.path.exists(path):
            fail(f"{path} is missing")

    pins, groups = read_summary(args.summary)
    units = read_units(args.instances)
    total = groups["total"]["total"]

    print(f"Power estimate{' of ' + args.label if args.label else ''}, typical corner, wires estimated from placement")
    print()
    print(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}   mW")
    for group in GROUPS:
        values = groups[group]
        print(f"{group:<16}{values['internal']:>10.3f}{values['switching']:>11.3f}{values['leakage']:>10.4f}"
              f"{values['total']:>10.3f}")
    print()
    print(f"{'unit':<20}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    order = UNITS + ["pads", "clock tree cells", "other cells"]
    for unit in order:
        if unit in units:
            count, internal, switching, leakage, power = units[unit]
            print(f"{unit:<20}{count:>7}{internal:>10.3f}{switching:>11.3f}{leakage:>10.4f}{power:>10.3f}"
                  f"{100.0 * power / total:>7.1f}%")
    listed = sum(unit[4] for unit in units.values())
    print(f"{'sum of cells':<20}{sum(unit[0] for unit in units.values()):>7}{'':>31}{listed:>10.3f}")
    print()
    print(f"pins with activity from the simulation: {int(pins['simulated_pins'])} of {int(pins['pins'])}"
          f" ({pins['simulated_share_pct']:.2f}%)")
    print(f"power_estimate_mw {total:.3f}")

    # The cells must add up to the report's total, or some were left out or counted twice
    if abs(listed - total) > 0.001 * total:
        fail(f"the cells add up to {listed:.3f} mW, the report's total is {total:.3f} mW")
    if pins["simulated_share_pct"] < MIN_SHARE:
        fail(f"only {pins['simulated_share_pct']:.2f}% of the pins took their activity from the simulation,"
             f" under {MIN_SHARE:.0f}%")
    print("pass power-estimate")


if __name__ == "__main__":
    main()
