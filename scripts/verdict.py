#!/usr/bin/env python3
"""Verdict of one of the project's own checks from its log and exit status.

A check prints 'pass KEY: ...' and 'FAIL KEY: ...' lines. It passes when it exited 0. A failed
check counts as open, and exits 0, only when every failing key stands as the first word of a row
of signoff/pending, unless CHECK_STRICT is 1. A failure without a key (a missing input, a
crash) always fails.
"""

import os
import re
import sys

SHOWN = re.compile(r"^(pass|FAIL|N/A|note|open|Error)\b|^(core utilization|hold buffers|TM2\.bR|ir share|"
                   r"scan shift|xcheck|chain \d+|  [\d.]+ um apart|  [\d.]+ ns at)")
PENDING = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "pending")


def main():
    log, status = sys.argv[1], int(sys.argv[2])
    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    shown = [line for line in lines if SHOWN.search(line)]
    if status != 0 and not any(line.startswith("FAIL") for line in shown):
        shown += lines[-10:]
    print("\n".join(shown or [f"FAIL: {log} is empty"]))
    if status == 0:
        return 0

    keys = set()
    for line in lines:
        if line.startswith("FAIL"):
            match = re.match(r"FAIL ([\w.-]+):", line)
            if not match:
                return 1
            keys.add(match.group(1))
    pending = set()
    if os.path.exists(PENDING) and os.environ.get("CHECK_STRICT") != "1":
        pending = {line.split()[0] for line in open(PENDING) if line.strip() and not line.startswith("#")}
    if keys and keys <= pending:
        print(f"open: {', '.join(sorted(keys))} (listed in signoff/pending)")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
