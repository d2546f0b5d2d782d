#!/usr/bin/env python3
"""Clock tree buffers, levels and power per clock."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

DIVIDED = {"u_clock_gen.u_gate_h.u_icg": "clk_h", "u_clock_gen.u_gate_q.u_icg": "clk_q"}
CLOCKS = ("clk_adc", "clk_h", "clk_q", "clk_bb")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    net_pins = {}
    outputs = defaultdict(dict)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if match:
                    masters[plain(match.group(1))] = match.group(2)
            elif section == "NETS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", joined)
                if not match:
                    raise ValueError(f"{path}: unparsed net statement {joined[:80]}")
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split(" + ")[0])]
                net_pins[match.group(1)] = pins
                for inst, pin in pins:
                    if pin in ("Y", "GCLK"):
                        outputs[inst][pin] = match.group(1)
    if not masters or not net_pins:
        raise ValueError(f"{path}: no components or nets")
    return masters, net_pins, outputs


def walk(masters, net_pins, outputs):
    cells = defaultdict(list)
    levels = defaultdict(Counter)
    sinks = Counter()
    roots = [(net, pin) for net, pins in net_pins.items() for inst, pin in pins if inst == "PIN" and pin in ("clk_adc", "clk_bb")]
    if len(roots) != 2:
        raise ValueError("no clk_adc or clk_bb port net")
    for root, clock in roots:
        pending = [(root, clock, 0)]
        seen = set()
        while pending:
            net, clock, level = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins[net]:
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                if master.startswith("BUF") and pin == "A":
                    cells[clock].append(inst)
                    pending.append((outputs[inst].get("Y"), clock, level + 1))
                elif master.startswith("ICG") and pin == "CLK":
                    cells[clock].append(inst)
                    pending.append((outputs[inst].get("GCLK"), DIVIDED.get(inst, clock), level))
                elif pin not in ("Y", "GCLK", "QN", "Q"):
                    sinks[clock] += 1
                    levels[clock][level] += 1
            pending = [entry for entry in pending if entry[0]]
    return cells, levels, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", help="sign-off power table of instances (instances.tsv)")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    masters, net_pins, outputs = read_def(args.def_path)
    cells, levels, sinks = walk(masters, net_pins, outputs)
    power = {}
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[plain(row["instance"])] = float(row["total_w"])
        if not power:
            print(f"clock tree figures: FAIL, no rows in {args.power}")
            return 1
    print(f"Clock tree per clock, run {args.run}, from {args.def_path}"
          + (f" and {args.power}" if args.power else ""))
    print(f"{'clock':8} {'buffers':>8} {'gates':>6} {'sinks':>6} {'buffer levels':>14} {'tree power mW':>14}")
    for clock in CLOCKS:
        buffers = sum(1 for inst in cells[clock] if masters[inst].startswith("BUF"))
        gates = len(cells[clock]) - buffers
        spread = levels[clock]
        tree_power = ""
        if args.power:
            missing = [inst for inst in cells[clock] if inst not in power]
            if missing:
                print(f"clock tree figures: FAIL, {len(missing)} tree cells of {clock} missing from the power table, "
                      f"such as {missing[0]}")
                return 1
            tree_power = f"{sum(power[inst] for inst in cells[clock]) * 1e3:.3f}"
        print(f"{clock:8} {buffers:8d} {gates:6d} {sinks[clock]:6d} {min(spread, default=0):>7}-{max(spread, default=0):<6} "
              f"{tree_power:>14}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
