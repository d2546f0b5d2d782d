#!/usr/bin/env python3
"""Floorplan and scan check of the placed design against the flow's settings."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef"]
TOLERANCE = 0.002

# The floorplan moves each macro by less than one M4 track to put its pins on tracks
TRACK_SNAP = 0.048

SPARE_NAME = re.compile(r"^spare_([gcr]\d+)_([a-z]+)(\d+)$")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            self.failures += 1


def read_settings(path):
    """The flow's settings: plain `set name value` lines, values as Tcl words or braced lists."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split()[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end]
    return settings


def tcl_list(text):
    """Braced Tcl list of lists, one level deep."""
    return [item.split() for item in re.findall(r"\{([^{}]*)\}", text)]


def read_lef_sizes():
    sizes = {}
    for name in LEFS:
        text = (PLATFORM / "lef" / name).read_text()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    """Die, components, pins and net connections of a DEF."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": {}, "pins": {}, "nets": {}}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][name.group(1).replace("\\", "")] = (name.group(2), "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale,
                                                               layer.group(1) if layer else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            design["nets"][(inst.replace("\\", ""), pin)] = net
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
            design.setdefault("layers", Counter())[layer] += 1
    return design


def read_netlist_area(path, sizes):
    counts = Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\($", Path(path).read_text(), re.M))

    # Count each flip-flop at the size of the scan twin that the floorplan stage puts in its place
    for master in [name for name in counts if name.startswith("DFFHQN")]:
        twin = master.replace("DFFHQN", "SDFH")
        if twin in sizes:
            counts[twin] += counts.pop(master)
    cells = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items()
                if master in sizes and not master.startswith("fake"))
    macros = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items() if master.startswith("fake"))
    return cells, macros


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE \
        and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def check_floorplan(report, settings, floorplan, netlist, sizes):
    margin = float(settings["core_margin"])
    die = floorplan["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    cells, macros = read_netlist_area(netlist, sizes)
    utilization = (cells + macros) / (width * height)
    target = float(settings["core_utilization"])
    report.result(abs(utilization - target) <= 0.01,
                  f"utilization at floorplan {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                  f"core {width:.2f} x {height:.2f} um), target {100 * target:.0f}%")
    aspect = float(settings["core_aspect"])
    report.result(abs(width / height - aspect) <= 0.05, f"core aspect {width / height:.3f}, target {aspect}")
    return core


def check_macros(report, settings, design, core, sizes):
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    row = tcl_list(settings["macro_row"])
    placed = {}
    for path in (0, 1):
        previous_right = None
        for master, pattern in row:
            name = pattern.replace("%d", str(path))
            component = design["components"].get(name)
            if component is None or component[0] != master:
                report.result(False, f"macro {name}: no {master} of that name")
                continue
            _, status, x, y, orient = component
            box = box_of(component, sizes)
            placed[name] = box
            inside = core[0] - TOLERANCE <= box[0] and box[2] <= core[2] + TOLERANCE \
                and core[1] - TOLERANCE <= box[1] and box[3] <= core[3] + TOLERANCE
            report.result(inside and status in ("FIXED", "FIRM"), f"macro {name} {status} inside the core")

            # Pins stay on the west edge, facing the channel and the logic
            wanted = "N" if path == 0 else "FS"
            report.result(orient == wanted, f"macro {name} orientation {orient}, pins west (wanted {wanted})")
            edge = core[3] if path == 0 else core[1]
            flush = abs((box[3] if path == 0 else box[1]) - edge) < TRACK_SNAP
            report.result(flush, f"macro {name} on the {'north' if path == 0 else 'south'} edge of the core")
            left_neighbour = previous_right if previous_right is not None else core[0]
            gap = box[0] - left_neighbour
            report.result(gap >= channel - TOLERANCE, f"macro {name} pin channel {gap:.2f} um (at least {channel})")
            previous_right = box[2]
        report.result(previous_right is not None and abs(previous_right - core[2]) <= 0.06,
                      f"path {path} row ends at the core's east edge")

    # Mirror images about the horizontal center line
    for master, pattern in row:
        north, south = placed.get(pattern.replace("%d", "0")), placed.get(pattern.replace("%d", "1"))
        if north and south:
            mirrored = abs(north[0] - south[0]) <= TOLERANCE \
                and abs((north[3] - core[3]) + (south[1] - core[1])) < TRACK_SNAP
            report.result(mirrored, f"{pattern.replace('%d', '1')} mirrors {pattern.replace('%d', '0')}")

    # Keep-outs: no macro overlaps another, and no cell enters a macro's halo
    names = sorted(placed)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(placed[a], placed[b])]
    report.result(not clashes, f"macros overlap nothing ({len(clashes)} overlaps)")
    intruders = []
    for name, component in design["components"].items():
        if name in placed or component[2] is None or component[0] not in sizes:
            continue
        box = box_of(component, sizes)
        for macro_box in placed.values():
            kept = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, kept):
                intruders.append(name)
                break
    report.result(not intruders, f"no cell in a macro's {halo} um keep-out ({len(intruders)} inside"
                  + (f", such as {intruders[0]})" if intruders else ")"))
    return placed


def check_pins(report, settings, design, placed):
    die = design["die"]
    row_west = min(box[0] for box in placed.values()) if placed else die[2]
    sides = {"west": settings["pins_west"].split(), "east": settings["pins_east"].split(),
             "south": settings["pins_south"].split()}
    wrong = []
    counted = 0
    for name, (x, y, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = next((side for side, patterns in sides.items()
                     if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)), None)
        counted += 1
        at = {"west": abs(x - die[0]) <= 0.1, "east": abs(x - die[2]) <= 0.1, "south": abs(y - die[1]) <= 0.1}
        if side is None or not at[side] or (side == "south" and x >= row_west):
            wrong.append(f"{name} ({x:.2f}, {y:.2f})")
        elif int(re.sub(r"\D", "", layer or "M99")) > 7:
            wrong.append(f"{name} on {layer}")
    report.result(counted > 0 and not wrong, f"{counted} pins on their sides, scan pins west of the south macro row"
                  + (f"; wrong: {', '.join(wrong[:5])}" if wrong else ""))


def check_chains(report, settings, design, chains_path):
    groups = [item for item in tcl_list(settings["scan_groups"])]
    maximum = int(settings["scan_max_length"])
    chains = defaultdict(list)
    lines = Path(chains_path).read_text().splitlines()
    for line in lines[1:]:
        chain, clock, position, flop, inverted, first_stage = line.split("\t")
        chains[int(chain)].append((int(position), clock, flop.replace("\\", ""), first_stage == "1"))

    # Unused spare flops stay off the chains; a spare that a metal change stitched in is listed like any other
    listed = [flop for members in chains.values() for _, _, flop, _ in members]
    scan_flops = {name for name, component in design["components"].items() if component[0].startswith("SDFH")}
    spares = {name for name in scan_flops if SPARE_NAME.match(name) and name not in listed}
    scan_flops -= spares
    report.result(set(listed) == scan_flops and len(listed) == len(scan_flops),
                  f"{len(scan_flops)} scan flops, each in exactly one chain ({len(listed)} listed, "
                  f"{len(spares)} unused spare flops left out)")

    for clock, count, first in groups:
        count, first = int(count), int(first)
        members = {index: chains.get(index, []) for index in range(first, first + count)}
        lengths = [len(items) for items in members.values()]
        clocks = {clock_name for items in members.values() for _, clock_name, _, _ in items}
        report.result(all(lengths) and clocks == {clock},
                      f"{count} chains on {clock} (scan_in[{first}] to [{first + count - 1}])")
        report.result(max(lengths) <= maximum and max(lengths) - min(lengths) <= 1,
                      f"{clock} chains of {min(lengths)} to {max(lengths)} flops, at most {maximum}, balanced")
        report.result(not any(items and sorted(items)[-1][3] for items in members.values()),
                      f"no {clock} chain ends on a synchronizer's first stage")
    report.result(len(chains) == sum(int(count) for _, count, _ in groups), f"{len(chains)} chains in all")

    # Trace the stitch in the layout, through the buffers that repair put in
    forward = defaultdict(set)
    for name, component in design["components"].items():
        if component[0].startswith("BUF"):
            source, sink = design["nets"].get((name, "A")), design["nets"].get((name, "Y"))
            if source and sink:
                forward[source].add(sink)

    def reach(net):
        found, todo = {net}, [net]
        while todo:
            for sink in forward[todo.pop()] - found:
                found.add(sink)
                todo.append(sink)
        return found

    broken = []
    for index, items in sorted(chains.items()):
        order = [flop for _, _, flop, _ in sorted(items)]
        if design["nets"].get((order[0], "SI")) not in reach(design["nets"].get(("PIN", f"scan_in[{index}]"))):
            broken.append(f"scan_in[{index}]")
        for previous, flop in zip(order, order[1:]):
            if design["nets"].get((flop, "SI")) not in reach(design["nets"].get((previous, "QN"))):
                broken.append(f"{previous} -> {flop}")
        ends = reach(design["nets"].get((order[-1], "QN")))
        gates = [inst for (inst, pin), net in design["nets"].items() if net in ends and pin in ("A", "B")]
        out_net = design["nets"].get(("PIN", f"scan_out[{index}]"))
        if not any(out_net in reach(design["nets"].get((inst, "Y"))) for inst in gates):
            broken.append(f"{order[-1]} -> scan_out[{index}]")
    report.result(not broken, "chains traced in the layout, scan_in to scan_out"
                  + (f"; broken at {', '.join(broken[:5])}" if broken else ""))


def check_layers(report, settings, design):
    low, high = settings["signal_layers"].split("-")
    report.result(int(high[1:]) <= 7 and int(low[1:]) >= 1, f"signal routing layers {low} to {high}, within M1 to M7")
    used = design.get("layers", Counter())
    above = sorted(layer for layer in used if int(layer[1:]) > 7)
    report.result(not above, f"no signal wire above M7 ({', '.join(above) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes()
    print(f"check_floorplan: reading {arguments.floorplan} and {arguments.layout}", flush=True)
    floorplan = read_def(arguments.floorplan)
    design = read_def(arguments.layout)
    core = check_floorplan(report, settings, floorplan, arguments.netlist, sizes)
    placed = check_macros(report, settings, design, core, sizes)
    check_pins(report, settings, design, placed)
    check_chains(report, settings, design, arguments.chains)
    check_layers(report, settings, design)
    unplaced = [name for name, component in design["components"].items() if component[2] is None]
    report.result(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
