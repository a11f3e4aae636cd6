#!/usr/bin/env python3
"""Verdicts of the placement checks, from the reports that flow/check_constraints.tcl writes for
each mode and flow/check_layout.tcl writes once.

Usage: ci_checks.py LAYOUT_REPORT MODE_REPORT...
"""
import collections
import pathlib
import sys

SRAMS = 13


def lines(path):
    return [line.split(" ", 1) for line in pathlib.Path(path).read_text().splitlines() if line.strip()]


def verdict(name, faults):
    print(f"{'PASS' if not faults else 'FAIL'}  {name}")
    for fault in faults[:20]:
        print(f"        {fault}")
    if len(faults) > 20:
        print(f"        ... {len(faults) - 20} more")
    return not faults


layout_report, *mode_reports = sys.argv[1:]
if not mode_reports:
    sys.exit("ci_checks.py: no mode reports")

unmatched_names = []
exceptions = collections.defaultdict(list)
endpoints = collections.Counter()
ports = []
for report in mode_reports:
    mode = pathlib.Path(report).stem.split("_")[-1]
    for kind, rest in lines(report):
        if kind == "unmatched_name":
            unmatched_names.append(f"{mode}: {rest}")
        elif kind in ("matched", "unmatched"):
            exceptions[rest].append(kind == "matched")
        elif kind == "untimed":
            what, name = rest.split(" ", 1)
            if what == "endpoint":
                endpoints[name] += 1
            else:
                ports.append(f"{mode}: {what} {name}")

layout = lines(layout_report)
macro_count = next((int(rest) for kind, rest in layout if kind == "macros"), 0)
illegal = [rest for kind, rest in layout if kind == "illegal_macro"]
if macro_count != SRAMS:
    illegal.insert(0, f"{macro_count} SRAMs placed, {SRAMS} expected")

results = [
    verdict("constraints name existing objects", unmatched_names),
    verdict("every exception matches a path in some mode", [site for site, found in exceptions.items() if not any(found)]),
    verdict("no endpoint is unconstrained in every mode",
            sorted(name for name, count in endpoints.items() if count == len(mode_reports))),
    verdict("every port has a delay, a bound or a constant", ports),
    verdict("SRAMs placed legally", illegal),
    verdict("supplies connected", [rest for kind, rest in layout if kind == "unconnected_supply"]),
    verdict("placement legal", [rest for kind, rest in layout if kind == "illegal_placement"]),
]
print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
