#!/usr/bin/env python3
"""Sign-off's workload power against the release's power target."""

import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--target", type=float, required=True, help="most workload power in mW")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power-target: {arguments.report} gives no figures ({error})")
        sys.exit(1)
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0:
        print(f"FAIL power-target: {arguments.report} has no workload power (power_mw {power!r})")
        sys.exit(1)
    parts = ", ".join(f"{name} {figures[f'{name}_power_mw']:.2f}"
                      for name in ("clock", "sequential", "combinational", "macro", "pad")
                      if isinstance(figures.get(f"{name}_power_mw"), (int, float)))
    verdict = "pass" if power <= arguments.target else "FAIL"
    print(f"{verdict} power-target: {power:.2f} mW on the workload, at most {arguments.target:.1f} mW ({parts})")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
