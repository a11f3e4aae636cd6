#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled, for one extraction corner."""

import argparse
import os
import shutil
import sys


def scaled(value, scale):
    return f"{float(value) * scale:.6g}"


def scale_file(source_path, target_path, scale):
    nets = 0
    capacitors = 0
    section = None
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                raise ValueError(f"{source_path} has '{line.strip()}', not 1 PF")
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"unparsed line in {source_path}: {line.strip()}")
                line = f"*D_NET {fields[1]} {scaled(fields[2], scale)}\n"
                nets += 1
            elif keyword.startswith("*"):
                section = keyword
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise ValueError(f"unparsed capacitor in {source_path}: {line.strip()}")
                line = " ".join(fields[:-1] + [scaled(fields[-1], scale)]) + "\n"
                capacitors += 1
            target.write(line)
    if not nets or not capacitors:
        raise ValueError(f"{source_path} holds {nets} nets and {capacitors} capacitors")
    return nets, capacitors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True, help="factor on ground and coupling capacitance")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.scale <= 0:
        sys.exit(f"FAIL: scale {args.scale} is not positive")

    # The typical corner is the extraction itself, byte for byte
    if args.scale == 1:
        shutil.copyfile(args.source, args.target)
        print(f"{args.target}: copy of {args.source}")
        return

    # Units stay 1 PF, so that a reader that ignores C_UNIT still gets the corner's values.
    # Resistance is left as extracted.
    part = args.target + ".part"
    try:
        nets, capacitors = scale_file(args.source, part, args.scale)
    except ValueError as problem:
        os.remove(part)
        sys.exit(f"FAIL: {problem}")
    shutil.move(part, args.target)
    print(f"{args.target}: {nets} nets, {capacitors} capacitors scaled by {args.scale}")


if __name__ == "__main__":
    main()
