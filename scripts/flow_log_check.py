#!/usr/bin/env python3
"""Fail a stage whose log shows a constraint that matched nothing or was dropped."""
import re
import sys

PATTERNS = [
    r"\[WARNING STA-\d+\].* not found",
    r"\[WARNING STA-\d+\].* is dropped",
    r"\[WARNING STA-\d+\].* matches nothing",
    r"\[ERROR ",
]

log = sys.argv[1]
found = [line.rstrip()[:300] for line in open(log, errors="replace") if any(re.search(p, line) for p in PATTERNS)]
for line in found[:20]:
    print(line)
if found:
    print(f"log check: {len(found)} lines in {log} name constraints that match nothing or errors")
    sys.exit(1)
print(f"log check: {log} clean")
