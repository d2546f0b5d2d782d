#!/usr/bin/env python3
"""Internal loads on output port nets."""

import argparse
import re
import sys


def check(path):
    with open(path) as layout:
        text = layout.read()
    pins_section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    nets_section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not pins_section or not nets_section:
        raise ValueError(f"{path}: no PINS or NETS section")
    outputs = set()
    for statement in pins_section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+).*?\+ DIRECTION (\w+)", statement, re.DOTALL)
        if match and match.group(2) == "OUTPUT":
            outputs.add(match.group(1))
    if not outputs:
        raise ValueError(f"{path}: no output pins")
    found = {}
    for statement in nets_section.group(2).split(";"):
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        pins = [pin for owner, pin in connections if owner == "PIN" and pin in outputs]
        for pin in pins:
            found[pin] = [f"{owner}/{term}" for owner, term in connections if owner != "PIN"]
    # Join each output pin to its driver alone, since a gate input on the pin's net would take the pin's load
    # into its slew, and a timing view would put that slew on every path through the gate
    problems = []
    for pin in sorted(outputs):
        if pin not in found:
            problems.append(f"{pin} is on no net")
        elif len(found[pin]) != 1:
            problems.append(f"{pin} net joins {len(found[pin])} cell pins: {' '.join(found[pin])}")
    for problem in problems:
        print(f"output ports: {problem}")
    if problems:
        print(f"output ports: FAIL, {len(problems)} of {len(outputs)} output nets with internal loads or no driver")
        return 1
    print(f"output ports: PASS, each of the {len(outputs)} output nets joins its pin and one driver")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        return check(args.def_file)
    except (OSError, ValueError) as error:
        print(f"output ports: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
