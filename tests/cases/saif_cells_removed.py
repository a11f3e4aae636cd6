#!/usr/bin/env python3
"""SAIF with every instance below the chip removed, so that only the chip's own nets are left."""
import re
import sys

source, output, scope = sys.argv[1:4]
names = scope.split("/")
path = []
depth = 0
skip_from = None
kept = dropped = 0
with open(source) as lines, open(output, "w") as out:
    for line in lines:
        match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
        if match and skip_from is None:
            path.append((match.group(1), depth))
            if len(path) > len(names) and [name for name, _ in path[:len(names)]] == names:
                skip_from = depth
        opened = len(re.findall(r"(?<!\\)\(", line))
        closed = len(re.findall(r"(?<!\\)\)", line))
        depth += opened - closed
        if skip_from is not None:
            dropped += 1
            if depth <= skip_from:
                skip_from = None
                path.pop()
            continue
        kept += 1
        out.write(line)
        while path and depth <= path[-1][1]:
            path.pop()
print(f"{output}: {kept} lines kept, {dropped} dropped below {scope}")
