#!/usr/bin/env python3
"""Design description of each speed grade."""

import argparse
import json
import re
import sys

SDC = "constraints/func.sdc"
DESIGN = "design.json"
OUT = "designs/lyndhurst_dfe_grade{grade}.json"
CLOCK = "clk_adc"
ENTRY = re.compile(r"^\s*(\d+)\s*\{\s*set adc_period ([0-9.]+)\s*\}\s*$")


def grade_table(path):
    periods = {}
    with open(path) as sdc:
        for line in sdc:
            match = ENTRY.match(line)
            if match:
                periods[int(match.group(1))] = float(match.group(2)) / 1000.0
    if 1 not in periods or len(periods) < 2:
        raise ValueError(f"{path}: grade table not found or without grade 1 and another grade")
    return periods


# design.json describes grade 1; every other grade is that description with its own clk_adc period, so that
# the bench, gate-level and power runs of its sign-off run at its clock
def described(design, period):
    out = json.loads(json.dumps(design))
    clocks = [clock for clock in out["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1 or out["clocks"][0]["port"] != CLOCK:
        raise ValueError(f"{DESIGN}: {CLOCK} is not the first and only entry of its port")
    clocks[0]["period_ns"] = round(period, 6)
    clocks[0]["target_ns"] = round(period, 6)
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--design", default=DESIGN)
    args = parser.parse_args()
    try:
        periods = grade_table(args.sdc)
        with open(args.design) as handle:
            design = json.load(handle)
        first = design["clocks"][0]
        if first["port"] != CLOCK or round(first["period_ns"], 6) != round(periods[1], 6) \
                or round(first["target_ns"], 6) != round(periods[1], 6):
            raise ValueError(f"{args.design}: {CLOCK} is not grade 1's {periods[1]:.6f} ns")
        failed = []
        for grade in sorted(periods):
            if grade == 1:
                continue
            path = OUT.format(grade=grade)
            text = described(design, periods[grade])
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except FileNotFoundError:
                    same = False
                print(f"grades: grade {grade} {periods[grade]:.6f} ns, {path} {'matches' if same else 'DIFFERS'}")
                if not same:
                    failed.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"grades: grade {grade} {periods[grade]:.6f} ns, wrote {path}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"grades: FAIL, {error}")
        return 1
    if failed:
        print(f"grades: FAIL, {' '.join(failed)} not as written from {args.design} and {args.sdc}")
        return 1
    print("grades: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
