#!/usr/bin/env python3
"""Post-route repair stage's slacks on the final layout beside sign-off's, by mode and corner."""

import argparse
import csv
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
DELAYS = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FAIL correlation: {message}")
    sys.exit(1)


def read_flow_ends(path):
    """Slack of each end by scene and delay, in the order the stage wrote them (worst first)."""
    ends = {}
    with open(path) as source:
        rows = csv.reader(source, delimiter="\t")
        if next(rows, None) != ["scene", "delay", "slack", "end"]:
            fail(f"{path}: header not understood")
        for row in rows:
            if len(row) != 4 or row[1] not in DELAYS:
                fail(f"{path}: line not understood: {row}")
            scene, delay, slack, end = row
            ends.setdefault((scene, delay), []).append((end, float(slack)))
    return ends


def read_signoff_ends(path):
    """Least slack of each end by delay, from one sign-off timing run."""
    ends = {"max": {}, "min": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in DELAYS:
                fail(f"{path}: slack line not understood: {line.strip()}")
            slack = float(fields[4])
            end = fields[5]
            known = ends[fields[1]].get(end)
            ends[fields[1]][end] = slack if known is None else min(known, slack)
    if not ends["max"] or not ends["min"]:
        fail(f"{path}: no slack lines")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_ends", help="worst ends of each scene, from the post-route repair stage")
    parser.add_argument("signoff", help="sign-off's output folder (report.json and timing/)")
    parser.add_argument("--modes", default="func shift capture mbist")
    parser.add_argument("--share", type=float, default=0.01, help="bar, as a share of the first clock's period")
    parser.add_argument("--ends", type=int, default=10)
    args = parser.parse_args()

    for path in (args.flow_ends, os.path.join(args.signoff, "report.json")):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    flow = read_flow_ends(args.flow_ends)
    with open(os.path.join(args.signoff, "report.json")) as source:
        figures = json.load(source).get("figures", {})
    if "period_ns" not in figures:
        fail("sign-off report has no period_ns")
    bar = args.share * figures["period_ns"]
    print(f"bar: {args.share:.0%} of {figures['period_ns']:.3f} ns = {bar:.3f} ns at the worst end of every scene")
    print()

    # Worst end of each scene
    header = f"{'mode':8} {'corner':6} {'check':5} {'flow':>8} {'sign-off':>8} {'diff':>7}  verdict"
    print(header)
    print("-" * len(header))
    misses = 0
    signoff_ends = {}
    worst_scene = {}
    for mode in args.modes.split():
        for corner, corner_name in CORNERS.items():
            scene = f"{mode}_{corner}"
            tsv = os.path.join(args.signoff, "timing", mode, corner_name, "sta.tsv")
            if not os.path.isfile(tsv):
                fail(f"{tsv} is missing")
            signoff_ends[scene] = read_signoff_ends(tsv)
            for delay, check in DELAYS.items():
                key = f"{check}_slack_{mode}_{corner_name}_ns"
                if key not in figures:
                    fail(f"sign-off report has no {key}")
                if (scene, delay) not in flow:
                    fail(f"{args.flow_ends} has no {delay} ends of {scene}")
                flow_worst = flow[(scene, delay)][0][1]
                signoff_worst = figures[key]
                diff = flow_worst - signoff_worst
                verdict = "agrees" if abs(diff) <= bar else "DIFFERS"
                misses += verdict != "agrees"
                print(f"{mode:8} {corner:6} {check:5} {flow_worst:8.3f} {signoff_worst:8.3f} {diff:+7.3f}  {verdict}")
                if delay not in worst_scene or signoff_worst < worst_scene[delay][1]:
                    worst_scene[delay] = (scene, signoff_worst)

    # The worst ends of the worst scene, by the flow's order
    for delay, check in DELAYS.items():
        scene = worst_scene[delay][0]
        print()
        print(f"{args.ends} worst {check} ends of {scene}")
        print(f"{'end':64} {'flow':>8} {'sign-off':>8} {'diff':>7}")
        for end, slack in flow[(scene, delay)][: args.ends]:
            theirs = signoff_ends[scene][delay].get(end)
            if theirs is None:
                fail(f"sign-off timed no {check} check at {end} in {scene}")
            print(f"{end:64} {slack:8.3f} {theirs:8.3f} {slack - theirs:+7.3f}")

    print()
    if misses:
        print(f"FAIL correlation: {misses} worst ends differ by more than {bar:.3f} ns")
        sys.exit(1)
    print(f"pass correlation: every scene's worst end within {bar:.3f} ns of sign-off's")


if __name__ == "__main__":
    main()
