#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters_from_verilog(path):
    with open(path) as netlist:
        text = netlist.read()
    # Instances start a statement with the master and the instance name, escaped or plain
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE)


def masters_from_def(path):
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = [statement.split()[2] for statement in section.group(2).split(";") if statement.split()]
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("design", help="gate-level netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"slvt: FAIL, missing input {args.design}")
        return 1
    print(f"slvt: reading {args.design}")
    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except ValueError as error:
        print(f"slvt: FAIL, {error}")
        return 1

    # Count the standard cells by threshold flavor
    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            if master != "module":
                others[master] += 1
            continue
        if master.startswith(PHYSICAL):
            continue
        counts[FLAVORS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt: FAIL, no standard cell found")
        return 1

    for flavor in FLAVORS.values():
        print(f"slvt: {flavor:5s} {counts[flavor]:8d} cells {100.0 * counts[flavor] / total:6.2f}%")
    if others:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(others.items()))
        print(f"slvt: not standard cells, left out: {listed}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"slvt: FAIL, SLVT is {share:.2f}% of {total} standard cells, over {args.limit:g}%")
        return 1
    print(f"slvt: PASS, SLVT is {share:.2f}% of {total} standard cells, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
