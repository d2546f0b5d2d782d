#!/usr/bin/env python3
"""Planted faults in copies of built files."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path


def say(text):
    print(f"plant: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def shrink_core(args):
    text = Path(args.input).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    row = re.compile(r"^(ROW\s+\S+\s+\S+\s+)(-?\d+)(\s+-?\d+\s+\S+\s+DO\s+)(\d+)(\s+BY\s+1\s+STEP\s+)(\d+)(\s+0\s*;)$",
                     re.MULTILINE)
    rows = row.findall(text)
    if not rows:
        raise ValueError(f"{args.input}: no rows")

    # Cut every row back to a new east edge of the core
    east = max(int(x) + int(count) * int(step) for _, x, _, count, _, step, _ in rows)
    edge = east - round(args.east_um * units)
    shortened = dropped = 0

    def cut(match):
        nonlocal shortened, dropped
        head, x, middle, count, by, step, tail = match.groups()
        fits = (edge - int(x)) // int(step)
        if fits <= 0:
            dropped += 1
            return ""
        if fits < int(count):
            shortened += 1
            return f"{head}{x}{middle}{fits}{by}{step}{tail}"
        return match.group(0)

    text = row.sub(cut, text)
    Path(args.output).write_text(text)
    say(f"core cut back {args.east_um:g} um on the east, {shortened} rows shortened, {dropped} dropped")


def swap_slvt(args):
    text = Path(args.input).read_text()
    pattern = re.compile(r"^(\s*\w+_ASAP7_75t_)R(\s+\\?" + re.escape(args.prefix) + r")", re.MULTILINE)
    text, count = pattern.subn(r"\1SL\2", text)
    where = f" under {args.prefix}" if args.prefix else ""
    if count == 0:
        raise ValueError(f"{args.input}: no RVT cell{where}")
    Path(args.output).write_text(text)
    say(f"{count} RVT cells{where} swapped for their SLVT twins")


def cut_scan(args):
    with open(args.chains, newline="") as handle:
        members = {int(row["position"]): plain(row["flop"]) for row in csv.DictReader(handle, delimiter="\t")
                   if int(row["chain"]) == args.chain}
    if args.position not in members or args.position - 1 not in members:
        raise ValueError(f"chain {args.chain} has no position {args.position} after another flop")
    flop = members[args.position]
    text = Path(args.input).read_text()

    # Tie the flop's scan input low, as an unstitched replacement would leave it
    instance = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\([^;]*?)\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", re.DOTALL)
    text, count = instance.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"{args.input}: no scan input on {flop}")
    Path(args.output).write_text(text)
    say(f"chain {args.chain} cut at position {args.position}: SI of {flop} tied low, "
        f"so {members[args.position - 1]} drives no scan input")


def long_clock_wire(args):
    lines = Path(args.input).read_text().splitlines()
    header = "\n".join(lines[:50])
    farad = {"PF": 1e-12, "FF": 1e-15}[re.search(r"^\*C_UNIT\s+1\s+(\w+)", header, re.MULTILINE).group(1)]
    ohm = {"OHM": 1.0, "KOHM": 1e3}[re.search(r"^\*R_UNIT\s+1\s+(\w+)", header, re.MULTILINE).group(1)]
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
            names[words[0]] = words[1]

    # Find the first leaf net of the clock with a flip-flop's clock pin on it
    pin = None
    for head, line in enumerate(lines):
        if not line.startswith("*D_NET"):
            continue
        if not re.fullmatch(rf"clknet_leaf_\d+_{re.escape(args.clock)}", names.get(line.split()[1], line.split()[1])):
            continue
        end = lines.index("*END", head)
        flops = [words[1] for words in (text.split() for text in lines[head:end])
                 if words[:1] == ["*I"] and words[1].endswith(":CLK") and words[2] == "I" and re.match(r"S?DF", words[-1])]
        if flops:
            pin = flops[0]
            break
    if pin is None:
        raise ValueError(f"{args.input}: no leaf net of {args.clock} with a flip-flop on it")
    block = lines[head:end]
    cap = block.index("*RES")
    resistors = [index for index in range(cap + 1, len(block)) if pin in block[index].split()[1:3]]
    if not resistors:
        raise ValueError(f"{args.input}: no resistor reaches {pin}")

    # Put a detour's resistance and capacitance in front of that pin
    number, first, second, value = block[resistors[0]].split()
    block[resistors[0]] = f"{number} {first} {second} {float(value) + args.kohm * 1e3 / ohm:g}"
    capacitors = [line for line in block[:cap] if re.match(r"\d+\s", line)]
    added = args.ff * 1e-15 / farad
    block.insert(cap, f"{len(capacitors) + 1} {pin} {added:g}")
    words = block[0].split()
    block[0] = f"{words[0]} {words[1]} {float(words[2]) + added:g}"
    lines[head:end] = block
    Path(args.output).write_text("\n".join(lines) + "\n")
    register = plain(names.get(pin.split(":")[0], pin.split(":")[0]))
    say(f"{names.get(words[1], words[1])}: {args.kohm:g} kohm and {args.ff:g} fF of detour wire in front of {register}/CLK")


def read_points(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    points = []
    rail = None
    for index, line in enumerate(lines):
        start = re.match(r"sources\.(\w+)\s*=", line)
        if start:
            rail = start.group(1)
        point = re.match(r'\s*\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\],', line)
        if point:
            points.append((index, rail, float(point.group(2)), float(point.group(3))))
    return lines, points


def move_point(args):
    lines, points = read_points(args.input)
    rail_points = [point for point in points if point[1] == args.rail]
    if len(rail_points) <= args.index:
        raise ValueError(f"{args.input}: {args.rail} has no point {args.index}")
    index, _, x, y = rail_points[args.index]
    lines[index] = lines[index].replace(f"{y:.3f}", f"{y + args.dy_um:.3f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    say(f"{args.rail} point {args.index} at ({x:.3f}, {y:.3f}) moved {args.dy_um:g} um along its strap")


def drop_bump(args):
    lines, points = read_points(args.input)
    rail_points = [point for point in points if point[1] == args.rail]
    if not rail_points:
        raise ValueError(f"{args.input}: no point on {args.rail}")

    # Group the points by pad: a pad's points lie within its 16 um, pads of a rail 50 um apart
    pads = []
    for point in rail_points:
        for pad in pads:
            if any(abs(point[2] - other[2]) < 20 and abs(point[3] - other[3]) < 20 for other in pad):
                pad.append(point)
                break
        else:
            pads.append([point])

    # Drop the pad nearest the middle of the rail's points
    middle_x = sum(point[2] for point in rail_points) / len(rail_points)
    middle_y = sum(point[3] for point in rail_points) / len(rail_points)

    def distance(pad):
        return math.hypot(sum(p[2] for p in pad) / len(pad) - middle_x, sum(p[3] for p in pad) / len(pad) - middle_y)

    pad = min(pads, key=distance)
    gone = {point[0] for point in pad}
    kept = [line for index, line in enumerate(lines) if index not in gone]
    Path(args.output).write_text("\n".join(kept) + "\n")
    center_x = sum(p[2] for p in pad) / len(pad)
    center_y = sum(p[3] for p in pad) / len(pad)
    say(f"{args.rail} bump near ({center_x:.1f}, {center_y:.1f}) dropped with its {len(pad)} points, "
        f"{len(pads) - 1} of {len(pads)} bumps left")

    # Point a copy of the sign-off configuration at the damaged points
    if args.config:
        text = Path(args.config).read_text()
        if f'"{args.input}"' not in text:
            raise ValueError(f"{args.config} does not include {args.input}")
        copy = Path(args.output).with_name(Path(args.config).name)
        copy.write_text(text.replace(f'"{args.input}"', f'"{args.output}"'))
        say(f"{copy} includes {args.output} in place of {args.input}")


def rotate_macro(args):
    text = Path(args.input).read_text()
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.macro) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)",
                         re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{args.input}: no placed macro {args.macro}")
    text = text[:match.start(2)] + args.orient + text[match.end(2):]
    Path(args.output).write_text(text)
    say(f"{args.macro} turned from {match.group(2)} to {args.orient}")


def move_pin(args):
    text = Path(args.input).read_text()
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.pin) + r"\s+\+ NET .*?\+ PLACED \(\s*)(-?\d+)(\s+)(-?\d+)",
                         re.MULTILINE | re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{args.input}: no placed pin {args.pin}")
    y = int(match.group(4)) + args.dy
    text = text[:match.start(4)] + str(y) + text[match.end(4):]
    Path(args.output).write_text(text)
    say(f"pin {args.pin} moved from y {match.group(4)} to {y}")


def port_load(args):
    text = Path(args.input).read_text()
    net = re.search(r"^(\s*-\s+" + re.escape(args.port) + r"\s+\(\s*PIN\s+" + re.escape(args.port) + r"\s*\)[^\n+;]*)",
                    text, re.MULTILINE)
    if not net:
        raise ValueError(f"{args.input}: no net on output pin {args.port}")
    load = f" ( {args.instance} {args.term} )"
    text = text[:net.end(1)] + load + text[net.end(1):]
    Path(args.output).write_text(text)
    say(f"{args.instance}/{args.term} added to the net of output {args.port}")


def def_counts(text, section, change):
    pattern = re.compile(rf"^{section} (\d+) ;", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no {section} section")
    return text[:match.start(1)] + str(int(match.group(1)) + change) + text[match.end(1):]


def use_spare(args):
    text = Path(args.input).read_text()
    spare = args.spare
    if not spare:
        found = re.search(r"^\s*-\s+(spare_[gcr]\d+_inv\d+)\s", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{args.input}: no spare inverter")
        spare = found.group(1)
    connection = f"( {spare} A )"

    # Move the inverter's input from its tie net onto the signal net in the layout
    nets = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    if not nets:
        raise ValueError(f"{args.input}: no NETS section")
    tie = re.compile(r"^(\s*-\s+(\S+)\s[^;+]*?)\s*" + re.escape(connection), re.MULTILINE).search(text, nets.end())
    if not tie:
        raise ValueError(f"{args.input}: {spare} A is on no net")
    text = text[:tie.end(1)] + text[tie.end():]
    target = re.compile(r"^\s*-\s+" + re.escape(args.net) + r"\s", re.MULTILINE).search(text, nets.end())
    if not target:
        raise ValueError(f"{args.input}: no net {args.net}")
    text = text[:target.end()] + connection + " " + text[target.end():]
    Path(args.output).write_text(text)

    # Move it in the netlist too
    netlist_in, netlist_out = args.netlist
    netlist = Path(netlist_in).read_text()
    pin = re.compile(r"(\s" + re.escape(spare) + r"\s*\([^;]*?\.A\()\s*" + re.escape(tie.group(2)) + r"\s*\)",
                     re.DOTALL)
    netlist, count = pin.subn(lambda match: match.group(1) + args.net + ")", netlist, count=1)
    if count != 1:
        raise ValueError(f"{netlist_in}: {spare} A is not on {tie.group(2)}")
    Path(netlist_out).write_text(netlist)
    say(f"{spare} A moved from {tie.group(2)} onto {args.net}, a use that no patch lists")


def drop_cluster(args):
    text = Path(args.input).read_text()
    cluster = args.cluster
    if not cluster:
        found = sorted(set(re.findall(r"^\s*-\s+spare_(g\d+)_[a-z]+\d+\s", text, re.MULTILINE)))
        if not found:
            raise ValueError(f"{args.input}: no grid cluster of spares")
        cluster = found[0]

    # Remove the cluster's cells and tie nets from the layout
    prefix = re.escape(f"spare_{cluster}_")
    text, cells = re.subn(r"^\s*-\s+" + prefix + r"[a-z]+\d+\s[^;]*;\n", "", text, flags=re.MULTILINE)
    text, nets = re.subn(r"^\s*-\s+" + prefix + r"(?:lo|hi)\s.*?;\n", "", text, flags=re.MULTILINE | re.DOTALL)
    if not cells or nets != 2:
        raise ValueError(f"{args.input}: cluster {cluster} has {cells} cells and {nets} tie nets")
    text = def_counts(def_counts(text, "COMPONENTS", -cells), "NETS", -nets)
    Path(args.output).write_text(text)

    # Remove them from the netlist too
    netlist_in, netlist_out = args.netlist
    netlist = Path(netlist_in).read_text()
    netlist, instances = re.subn(r"^\s*\w+\s+" + prefix + r"[a-z]+\d+\s*\(.*?\);\n", "", netlist,
                                 flags=re.MULTILINE | re.DOTALL)
    netlist, wires = re.subn(r"^\s*wire\s+" + prefix + r"(?:lo|hi);\n", "", netlist, flags=re.MULTILINE)
    if instances != cells:
        raise ValueError(f"{netlist_in}: cluster {cluster} has {instances} instances, the layout {cells}")
    Path(netlist_out).write_text(netlist)
    say(f"cluster {cluster} removed, {cells} cells and {nets} tie nets from the layout, {instances} instances "
        f"and {wires} wires from the netlist")


def move_cell(args):
    text = Path(args.input).read_text()
    name = re.escape(args.cell) if args.cell else r"(?!FILLER|TAPCELL)\S+"
    pattern = re.compile(r"^(\s*-\s+(" + name + r")\s+\S+\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{args.input}: no placed cell {args.cell or 'outside fill and taps'}")
    x = int(match.group(3)) + args.dx
    text = text[:match.start(3)] + str(x) + text[match.end(3):]
    Path(args.output).write_text(text)
    say(f"cell {match.group(2)} moved from x {match.group(3)} to {x}")


def gate_clock_pin(args):
    text = Path(args.input).read_text()
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.MULTILINE))
    nets_start, nets_end = text.index("\nNETS "), text.index("\nEND NETS")
    nets = text[nets_start:nets_end]
    gate_pin = f"( {args.gate} GCLK )"
    gate_at = nets.find(gate_pin)
    if gate_at < 0:
        raise ValueError(f"{args.input}: no net on {args.gate}/GCLK")

    # Take the first flip-flop on a leaf net of the clock tree
    leaf = re.compile(r"^\s*-\s+(clknet_leaf_\S+)(.*?);$", re.MULTILINE | re.DOTALL)
    found = None
    for match in leaf.finditer(nets):
        for instance in re.findall(r"\(\s*(\S+)\s+CLK\s*\)", match.group(2)):
            if re.match(r"S?DFF?H", masters.get(instance, "")):
                found = (match, instance)
                break
        if found:
            break
    if not found:
        raise ValueError(f"{args.input}: no flip-flop on a leaf net of the clock tree")
    match, instance = found

    # Move its clock pin onto the gate's output, ahead of the tree
    pin = re.compile(r"\s*\(\s*" + re.escape(instance) + r"\s+CLK\s*\)")
    body = pin.sub("", match.group(2), count=1)
    gate_net = re.findall(r"^\s*-\s+(\S+)", nets[:gate_at], re.MULTILINE)[-1]
    if gate_at > match.end(2):
        gate_at -= len(match.group(2)) - len(body)
    nets = nets[:match.start(2)] + body + nets[match.end(2):]
    at = gate_at + len(gate_pin)
    nets = nets[:at] + f" ( {instance} CLK )" + nets[at:]
    Path(args.output).write_text(text[:nets_start] + nets + text[nets_end:])
    say(f"{plain(instance)}/CLK moved from {match.group(1)} onto {gate_net}, the output of the clock gate "
        f"{args.gate}, ahead of the clock tree")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a built file with one fault planted")
    commands = parser.add_subparsers(dest="fault", required=True)

    command = commands.add_parser("shrink-core", help="floorplan DEF with a narrower core")
    command.add_argument("--east-um", type=float, default=10.0)
    command.set_defaults(plant=shrink_core)

    command = commands.add_parser("swap-slvt", help="netlist with RVT cells in SLVT")
    command.add_argument("--prefix", default="", help="only instances whose names start so")
    command.set_defaults(plant=swap_slvt)

    command = commands.add_parser("cut-scan", help="netlist with one scan input tied low")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--position", type=int, default=300)
    command.set_defaults(plant=cut_scan)

    command = commands.add_parser("long-clock-wire", help="SPEF with a detour on one register's clock pin")
    command.add_argument("--clock", default="clk_adc")
    command.add_argument("--kohm", type=float, default=10.0)
    command.add_argument("--ff", type=float, default=20.0)
    command.set_defaults(plant=long_clock_wire)

    command = commands.add_parser("move-point", help="bump points with one point moved")
    command.add_argument("--rail", default="VDD")
    command.add_argument("--index", type=int, default=0)
    command.add_argument("--dy-um", type=float, default=1.0)
    command.set_defaults(plant=move_point)

    command = commands.add_parser("drop-bump", help="bump points without one bump")
    command.add_argument("--rail", default="VDD")
    command.add_argument("--config", help="sign-off configuration to copy beside the output, including it")
    command.set_defaults(plant=drop_bump)

    command = commands.add_parser("rotate-macro", help="placed DEF with one macro in the wrong orientation")
    command.add_argument("--macro", default="u_path0.u_store.u_capture_ram2.u_macro")
    command.add_argument("--orient", default="FN")
    command.set_defaults(plant=rotate_macro)

    command = commands.add_parser("move-pin", help="DEF with one pin moved")
    command.add_argument("--pin", default="adc_data[0]")
    command.add_argument("--dy", type=int, default=1080, help="database units")
    command.set_defaults(plant=move_pin)

    command = commands.add_parser("port-load", help="DEF with a cell input added to an output port net")
    command.add_argument("--port", default="out_tvalid")
    command.add_argument("--instance", default="planted_load")
    command.add_argument("--term", default="A")
    command.set_defaults(plant=port_load)

    command = commands.add_parser("use-spare", help="DEF and netlist with a spare inverter's input on a signal net")
    command.add_argument("--netlist", nargs=2, required=True, metavar=("INPUT", "OUTPUT"))
    command.add_argument("--spare", default="", help="spare inverter; the layout's first one if not given")
    command.add_argument("--net", default="scan_en")
    command.set_defaults(plant=use_spare)

    command = commands.add_parser("drop-cluster", help="DEF and netlist without one cluster of spares")
    command.add_argument("--netlist", nargs=2, required=True, metavar=("INPUT", "OUTPUT"))
    command.add_argument("--cluster", default="", help="cluster name; the first grid cluster if not given")
    command.set_defaults(plant=drop_cluster)

    command = commands.add_parser("move-cell", help="DEF with one cell moved along its row")
    command.add_argument("--cell", help="default: the first placed cell that is neither fill nor a tap")
    command.add_argument("--dx", type=int, default=540, help="database units")
    command.set_defaults(plant=move_cell)

    command = commands.add_parser("gate-clock-pin", help="DEF with one register clock pin on a clock gate's output")
    command.add_argument("--gate", default="u_clock_gen.u_gate_h.u_icg")
    command.set_defaults(plant=gate_clock_pin)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    args = parser.parse_args()

    try:
        args.plant(args)
    except (OSError, ValueError) as error:
        print(f"plant: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
