#!/usr/bin/env python3
"""Static IR drop against the higher of the workload's and scan shift's power.

The requirement is 2% per rail at 1.25 times the higher load. Sign-off holds the drop on the
workload's power to 1.6%, which covers that requirement only while shift draws no more. Where
shift draws more, drop scales with current, so the workload's drop must stay under 1.6% divided
by the ratio of the two powers.
"""

import argparse
import json
import os
import sys

REQUIRED_PCT = 2.0
MARGIN = 1.25
SIGNOFF_PCT = REQUIRED_PCT / MARGIN


def figures(path):
    values = {}
    for line in open(path):
        key, value = line.split()
        values[key] = float(value)
    return values


def find(tree, key):
    """Every value of a key anywhere in a JSON tree, also as {"name": key, "value": v}."""
    found = []
    if isinstance(tree, dict):
        for name, value in tree.items():
            if name == key and isinstance(value, (int, float)):
                found.append(float(value))
            else:
                found.extend(find(value, key))
        if tree.get("name") == key and isinstance(tree.get("value"), (int, float)):
            found.append(float(tree["value"]))
    elif isinstance(tree, list):
        for value in tree:
            found.extend(find(value, key))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--shift", required=True, help="power figures of the scan shift activity")
    parser.add_argument("--workload", help="power figures of the workload activity, by the same flow")
    parser.add_argument("--signoff", help="sign-off report with the workload's power and drop")
    args = parser.parse_args()

    for path in (args.shift, args.workload, args.signoff):
        if path and not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
    shift = figures(args.shift)["core_mw"]
    report = json.load(open(args.signoff)) if args.signoff else {}

    if args.workload:
        workload = figures(args.workload)["core_mw"]
        source = "the same activity flow"
    elif find(report, "power_mw"):
        workload = max(find(report, "power_mw")) - max(find(report, "pad_power_mw") or [0.0])
        source = "sign-off's power figures"
    else:
        sys.exit("FAIL: no workload power, neither an activity nor a sign-off report with power_mw")
    if workload <= 0:
        sys.exit(f"FAIL ir-share: workload core power of {workload:.3f} mW cannot be right")

    ratio = shift / workload
    limit = SIGNOFF_PCT / max(1.0, ratio)
    print(f"ir share: scan shift {shift:.2f} mW, workload {workload:.2f} mW on the core rail "
          f"(from {source}), ratio {ratio:.2f}")
    print(f"ir share: drop on the workload's power must stay under {limit:.2f}% "
          f"({REQUIRED_PCT:g}% at {MARGIN:g} times the higher load)")

    drops = find(report, "ir_drop_pct")
    if drops:
        drop = max(drops)
        projected = drop * MARGIN * max(1.0, ratio)
        verdict = "pass" if drop <= limit else "FAIL"
        print(f"{verdict} ir-share: sign-off's drop of {drop:.2f}% on the workload is {projected:.2f}% "
              f"at {MARGIN:g} times the higher load, against {REQUIRED_PCT:g}%")
        sys.exit(0 if verdict == "pass" else 1)
    if ratio <= 1.0:
        print(f"pass ir-share: shift draws no more than the workload, so sign-off's {SIGNOFF_PCT:g}% covers it")
        return
    sys.exit(f"FAIL ir-share: shift draws {ratio:.2f} times the workload and no sign-off drop is at hand "
             f"to hold to {limit:.2f}%")


if __name__ == "__main__":
    main()
