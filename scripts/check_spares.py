#!/usr/bin/env python3
"""Spare cell clusters, ties and reach."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import LEFS, PLATFORM, SPARE_NAME as SPARE, read_settings, tcl_list

TIE_NET = re.compile(r"^spare_[gcr]\d+_(lo|hi)$")
REACH_CLUSTER = re.compile(r"^r\d+$")

# Tie net of each tie cell's output
OUTPUT_TIE = {"tielo": "lo", "tiehi": "hi"}

# Bounds of a legalized cluster. Its 26 cells fill 9.2 um of one row, so every cell centre must lie within
# 5 um of the cluster centre, and a grid or channel cluster centre within 2 um of its planned target.
CELL_SPREAD_UM = 5.0
TARGET_SHIFT_UM = 2.0

# Problems shown in full for each class before the rest are counted
SHOWN = 20

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SPECIALNETS", "SCANCHAINS", "STYLES", "SLOTS"}


def say(text):
    print(f"spares: {text}", flush=True)


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def plain(name):
    return name.replace("\\", "").strip()


class Problems:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, kind, text):
        self.items[kind].append(text)
        if len(self.items[kind]) <= SHOWN:
            say(f"{kind}: {text}")
        elif len(self.items[kind]) == SHOWN + 1:
            say(f"{kind}: further problems of this class are counted only")

    def count(self):
        return sum(len(texts) for texts in self.items.values())

    def summary(self):
        return f"{counted(self.count(), 'problem')}: " \
            + ", ".join(f"{len(texts)} {kind}" for kind, texts in self.items.items())


def read_lefs():
    """Size, class and signal pins of every LEF macro, and the sizes of the sites."""
    masters, sites = {}, {}
    for name in LEFS:
        macro = pin = site = None
        properties = False
        with open(PLATFORM / "lef" / name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = masters[words[1]] = {"size": None, "class": None, "pins": {}}
                        macro_name = words[1]
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif words[0] == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                    continue
                if words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[:2] == ["END", macro_name]:
                    macro = None
    if not masters or not sites:
        raise ValueError(f"no macros or sites read from the LEFs under {PLATFORM / 'lef'}")
    return masters, sites


def signal_pins(master):
    return {pin: data["direction"] for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}


def read_layout(path, blocks):
    """Rows, components, placements of spares and macros, and net connections of a DEF."""
    layout = {"units": None, "rows": [], "masters": {}, "placed": {}, "nets": {}, "pin_net": {}}
    declared, found = {}, Counter()
    section = None
    statement = ""
    net = None
    in_head = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]

            # Top level
            if section is None:
                if head == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ValueError(f"{path}:{number}: unparsed UNITS line")
                    layout["units"] = int(words[3])
                elif head == "ROW":
                    match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line.strip())
                    if not match:
                        raise ValueError(f"{path}:{number}: unparsed ROW line")
                    _, site, x, y, _, across, up, step_x, step_y = match.groups()
                    layout["rows"].append((site, int(x), int(y), int(across), int(up),
                                           int(step_x or 0), int(step_y or 0)))
                elif head in ("COMPONENTS", "NETS", "PINS"):
                    section = head
                    declared[head] = int(words[1])
                elif head in SKIPPED_SECTIONS:
                    section = head
                continue
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue

            # Components, one statement to a semicolon
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-":
                    raise ValueError(f"{path}:{number}: unparsed component statement")
                name, master = plain(parts[1]), parts[2]
                layout["masters"][name] = master
                found["COMPONENTS"] += 1
                if name.startswith("spare_") or master in blocks:
                    status = next((index for index, word in enumerate(parts)
                                   if word in ("PLACED", "FIXED", "COVER")), None)
                    if status is None:
                        layout["placed"][name] = None
                        continue
                    if parts[status + 1] != "(" or parts[status + 4] != ")":
                        raise ValueError(f"{path}:{number}: unparsed placement of {name}")
                    layout["placed"][name] = (int(parts[status + 2]), int(parts[status + 3]), parts[status + 5])
                continue

            # Net connections, ahead of the first plus sign or the semicolon
            if section == "NETS":
                if head == "-":
                    net = plain(words[1])
                    if net in layout["nets"]:
                        raise ValueError(f"{path}:{number}: net {net} twice")
                    layout["nets"][net] = []
                    found["NETS"] += 1
                    words = words[2:]
                    in_head = True
                elif not in_head or head != "(":
                    in_head = False
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        in_head = False
                        break
                    if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise ValueError(f"{path}:{number}: unparsed connection of net {net}")
                    connection = (plain(words[index + 1]), plain(words[index + 2]))
                    layout["nets"][net].append(connection)
                    layout["pin_net"][connection] = net
                    index += 4
                continue

            if section == "PINS" and head == "-":
                found["PINS"] += 1

    if section is not None:
        raise ValueError(f"{path}: ends inside the {section} section")
    for instance, pin in layout["pin_net"]:
        if instance != "PIN" and instance not in layout["masters"]:
            net = layout["pin_net"][(instance, pin)]
            raise ValueError(f"{path}: net {net} joins {instance}, which is no component")
    if layout["units"] is None or not layout["rows"]:
        raise ValueError(f"{path}: no UNITS or ROW lines")
    for name in ("COMPONENTS", "NETS", "PINS"):
        if name not in declared:
            raise ValueError(f"{path}: no {name} section")
        if declared[name] != found[name]:
            raise ValueError(f"{path}: {name} says {declared[name]}, {found[name]} read")
    return layout


def read_netlist(path):
    """Spare instances with their connections, and the number of connections on every net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule\b", text, re.DOTALL)
    if not body:
        raise ValueError(f"{path}: no module")
    netlist = {"spares": {}, "instances": 0, "loads": Counter()}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.DOTALL)
            if not match:
                raise ValueError(f"{path}: unparsed declaration '{statement[:60]}'")
            if keyword == "wire":
                continue
            names = [plain(name) for name in match.group(3).split(",")]
            if match.group(1) is not None:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                names = [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]
            for name in names:
                netlist["loads"][name] += 1
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$", statement + " ")
            if not match:
                raise ValueError(f"{path}: unparsed assign '{statement[:60]}'")
            netlist["loads"][plain(match.group(1))] += 1
            netlist["loads"][plain(match.group(2))] += 1
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise ValueError(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            if net:
                connections[pin] = plain(net)
                netlist["loads"][plain(net)] += 1
        netlist["instances"] += 1
        if name.startswith("spare_"):
            netlist["spares"][name] = (master, connections)
    if not netlist["instances"]:
        raise ValueError(f"{path}: no instances")
    return netlist


def spare_settings(settings):
    """Kinds of every cluster, and the tie net of each kind's inputs."""
    for name in ("spare_kinds", "spare_tied_high", "spare_pitch", "spare_free_share", "spare_reach", "macro_halo"):
        if name not in settings:
            raise ValueError(f"settings: no {name}")
    kinds = []
    for entry in tcl_list(settings["spare_kinds"]):
        if len(entry) != 3 or not entry[2].isdigit():
            raise ValueError(f"settings: spare_kinds entry '{' '.join(entry)}' is not kind, cell, count")
        kinds.append((entry[0], entry[1], int(entry[2])))
    names = {kind for kind, _, _ in kinds}
    if not set(OUTPUT_TIE) <= names:
        raise ValueError("settings: spare_kinds lists no tielo and tiehi cells")
    high = set(settings["spare_tied_high"].split())
    if not high <= names - set(OUTPUT_TIE):
        raise ValueError(f"settings: spare_tied_high names {' '.join(sorted(high - names))}, not a logic kind")
    input_tie = {kind: "hi" if kind in high else "lo" for kind in names - set(OUTPUT_TIE)}
    return kinds, input_tie


def macro_boxes(layout, masters, problems):
    """Macros in database units, each with its size from the LEF."""
    units = layout["units"]
    boxes = {}
    for name, where in layout["placed"].items():
        if name.startswith("spare_"):
            continue
        master = masters[layout["masters"][name]]
        if where is None:
            problems.add("plan", f"macro {name} is not placed")
            continue
        x, y, orient = where
        width, height = (round(value * units) for value in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        raise ValueError("no placed macros in the layout, so no clusters can be planned")
    return boxes


def free_part(square, blocked):
    """Area and centroid of a box less the union of blocked boxes."""
    inside = [box for box in blocked if box[0] < square[2] and square[0] < box[2] and box[1] < square[3]
              and square[1] < box[3]]
    xs = sorted({square[0], square[2]} | {min(max(value, square[0]), square[2]) for box in inside
                                          for value in (box[0], box[2])})
    ys = sorted({square[1], square[3]} | {min(max(value, square[1]), square[3]) for box in inside
                                          for value in (box[1], box[3])})
    area = moment_x = moment_y = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(box[0] <= middle_x <= box[2] and box[1] <= middle_y <= box[3] for box in inside):
                continue
            piece = (x1 - x0) * (y1 - y0)
            area += piece
            moment_x += piece * middle_x
            moment_y += piece * middle_y
    if area == 0:
        return 0.0, None
    return area, (moment_x / area, moment_y / area)


def plan_clusters(layout, settings, boxes, core):
    """Grid and channel clusters with their targets in database units."""
    units = layout["units"]
    pitch = round(float(settings["spare_pitch"]) * units)
    share = float(settings["spare_free_share"])
    halo = round(float(settings["macro_halo"]) * units)
    blocked = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in boxes.values()]
    plan = {}

    # Grid squares from the core's lower-left corner, the last ones cut at the core edge
    columns = -(-(core[2] - core[0]) // pitch)
    rows = -(-(core[3] - core[1]) // pitch)
    for column in range(columns):
        for row in range(rows):
            square = (core[0] + column * pitch, core[1] + row * pitch,
                      min(core[0] + (column + 1) * pitch, core[2]), min(core[1] + (row + 1) * pitch, core[3]))
            in_core = (square[2] - square[0]) * (square[3] - square[1])
            area, centroid = free_part(square, blocked)
            if centroid is not None and area >= share * in_core:
                plan[f"g{column:02d}{row:02d}"] = ("grid", centroid)

    # Channels between neighbouring macros of each row, south row first
    middle = (core[1] + core[3]) / 2
    macro_rows = ([box for box in boxes.values() if (box[1] + box[3]) / 2 < middle],
                  [box for box in boxes.values() if (box[1] + box[3]) / 2 >= middle])
    for row, members in enumerate(macro_rows):
        line = sorted(members)
        for index, (west, east) in enumerate(zip(line, line[1:])):
            x0, x1 = west[2] + halo, east[0] - halo
            y0, y1 = max(west[1], east[1]), min(west[3], east[3])
            if x1 > x0 and y1 > y0:
                plan[f"c{row}{index}"] = ("channel", ((x0 + x1) / 2, (y0 + y1) / 2))
    return plan


def core_of(layout, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise ValueError(f"row site {site} is in no LEF")
        width, height = (round(value * layout["units"]) for value in sites[site])
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return tuple(func(box[index] for box in boxes) for index, func in enumerate((min, min, max, max)))


def group_spares(layout, problems):
    """Spare instances of the layout by cluster."""
    clusters = defaultdict(dict)
    for name, master in layout["masters"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            problems.add("naming", f"{name} ({master}) does not follow spare_<cluster>_<kind><n>")
            continue
        clusters[match.group(1)][name] = (match.group(2), int(match.group(3)), master)
    return clusters


def check_clusters(layout, masters, kinds, plan, clusters, problems):
    """Names, contents and placement of every cluster; returns the cluster centres in um."""
    units = layout["units"]
    for name, (kind, target) in sorted(plan.items()):
        if name not in clusters:
            problems.add("missing cluster", f"{kind} cluster {name}, planned at "
                         f"({target[0] / units:.2f}, {target[1] / units:.2f}) um, has no cells")
    for name in sorted(clusters):
        if name not in plan and not REACH_CLUSTER.match(name):
            problems.add("unknown cluster", f"cluster {name} ({len(clusters[name])} cells) is neither planned "
                         "nor a reach cluster")

    # Contents as spare_kinds lists them
    wanted = {f"{kind}{index}": cell for kind, cell, count in kinds for index in range(count)}
    centres = {}
    worst_spread = worst_shift = (0.0, None)
    for name, members in sorted(clusters.items()):
        found = {f"{kind}{index}": master for kind, index, master in members.values()}
        missing = sorted(set(wanted) - set(found))
        extra = sorted(set(found) - set(wanted))
        wrong = sorted(item for item in set(wanted) & set(found) if wanted[item] != found[item])
        if missing:
            problems.add("contents", f"cluster {name} lacks {', '.join(missing)}")
        if extra:
            problems.add("contents", f"cluster {name} has extra cells {', '.join(extra)}")
        for item in wrong:
            problems.add("contents", f"spare_{name}_{item} is {found[item]}, not {wanted[item]}")

        # Cluster centre and the cells around it
        cells = []
        for instance in members:
            where = layout["placed"].get(instance)
            master = masters.get(layout["masters"][instance])
            if where is None:
                problems.add("placement", f"{instance} is not placed")
                continue
            if master is None or master["size"] is None:
                raise ValueError(f"no LEF size for {layout['masters'][instance]}")
            width, height = (value * units for value in master["size"])
            if where[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((instance, where[0], where[1], where[0] + width, where[1] + height))
        if not cells:
            continue
        centre = ((min(cell[1] for cell in cells) + max(cell[3] for cell in cells)) / 2 / units,
                  (min(cell[2] for cell in cells) + max(cell[4] for cell in cells)) / 2 / units)
        centres[name] = centre
        for instance, x0, y0, x1, y1 in cells:
            spread = math.hypot((x0 + x1) / 2 / units - centre[0], (y0 + y1) / 2 / units - centre[1])
            if spread > worst_spread[0]:
                worst_spread = (spread, instance)
            if spread > CELL_SPREAD_UM:
                problems.add("placement", f"{instance} lies {spread:.2f} um from its cluster's centre "
                             f"({centre[0]:.2f}, {centre[1]:.2f}) um, more than {CELL_SPREAD_UM:g} um")
        if name in plan:
            target = plan[name][1]
            shift = math.hypot(centre[0] - target[0] / units, centre[1] - target[1] / units)
            if shift > worst_shift[0]:
                worst_shift = (shift, name)
            if shift > TARGET_SHIFT_UM:
                problems.add("placement", f"cluster {name} centre ({centre[0]:.2f}, {centre[1]:.2f}) um lies "
                             f"{shift:.2f} um from its target ({target[0] / units:.2f}, {target[1] / units:.2f}) um, "
                             f"more than {TARGET_SHIFT_UM:g} um")
    if centres:
        say(f"placement: cells at most {worst_spread[0]:.2f} um from their cluster's centre ({worst_spread[1]}, "
            f"bound {CELL_SPREAD_UM:g} um), centres at most {worst_shift[0]:.2f} um from their targets "
            f"({worst_shift[1]}, bound {TARGET_SHIFT_UM:g} um)")
    return centres


def read_patch(path, layout, masters, problems):
    """Statements of a patch file, checked against the layout; returns the used spares and each patched pin."""
    used, created, patched = [], [], {}
    chained = []
    shapes = {"use": 1, "net": 1, "connect": 3, "disconnect": 2, "chain": 4}

    def known_pin(instance, pin, where):
        if instance not in layout["masters"]:
            problems.add("patch", f"{where}: no instance {instance}")
            return False
        master = masters.get(layout["masters"][instance])
        if master is None or pin not in master["pins"]:
            problems.add("patch", f"{where}: {instance} ({layout['masters'][instance]}) has no pin {pin}")
            return False
        return True

    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword, arguments = words[0], [plain(word) for word in words[1:]]
        where = f"{path}:{number}"
        if keyword not in shapes or len(arguments) != shapes[keyword] \
                or (keyword == "chain" and arguments[1] != "after"):
            raise ValueError(f"{where}: unparsed statement '{line.strip()}'")

        if keyword == "use":
            spare = arguments[0]
            if not SPARE.match(spare) or spare not in layout["masters"]:
                problems.add("patch", f"{where}: no spare {spare}")
            used.append(spare)
        elif keyword == "net":
            created.append(arguments[0])
            if arguments[0] not in layout["nets"]:
                problems.add("patch", f"{where}: created net {arguments[0]} is not in the layout")
        elif keyword == "connect":
            instance, pin, net = arguments
            if net not in layout["nets"]:
                problems.add("patch", f"{where}: no net {net}")
            if known_pin(instance, pin, where):
                patched[(instance, pin)] = (net, where)
        elif keyword == "disconnect":
            instance, pin = arguments
            if known_pin(instance, pin, where):
                patched[(instance, pin)] = (None, where)
        else:
            chain, _, flop, spare = arguments
            if flop not in layout["masters"]:
                problems.add("patch", f"{where}: no flop {flop} for chain {chain}")
            if spare not in layout["masters"]:
                problems.add("patch", f"{where}: no spare {spare} for chain {chain}")
            chained.append((spare, where))

    for spare, where in chained:
        if spare not in used:
            problems.add("unlisted use", f"{where}: {spare} joins a chain but no use line names it")
    for (instance, pin), (net, where) in patched.items():
        if instance.startswith("spare_") and instance not in used:
            problems.add("unlisted use", f"{where}: {instance} {pin} is rewired but no use line names it")
    say(f"patch: {counted(len(used), 'spare')} used, {counted(len(created), 'net')} created, "
        f"{counted(len(patched), 'pin')} rewired")
    return set(used), patched


def check_patched_pins(layout, patched, problems):
    """Pins of other cells that the patch rewired, each on the net that the patch names."""
    for (instance, pin), (net, where) in sorted(patched.items()):
        if instance.startswith("spare_"):
            continue
        found = layout["pin_net"].get((instance, pin))
        if found != net:
            problems.add("patch", f"{where}: {instance} {pin} is on {found or 'no net'}, not {net or 'disconnected'}")


def spare_connections(layout):
    pins = defaultdict(set)
    for instance, pin in layout["pin_net"]:
        if instance.startswith("spare_"):
            pins[instance].add(pin)
    return pins


def check_netlist(layout, netlist, spare_pins, problems):
    """The netlist's spares against the layout's, instance by instance and pin by pin."""
    layout_spares = {name for name in layout["masters"] if name.startswith("spare_")}
    for name in sorted(layout_spares - set(netlist["spares"])):
        problems.add("netlist", f"{name} is in the layout but not in the netlist")
    for name in sorted(set(netlist["spares"]) - layout_spares):
        problems.add("netlist", f"{name} is in the netlist but not in the layout")
    for name in sorted(layout_spares & set(netlist["spares"])):
        master, connections = netlist["spares"][name]
        if master != layout["masters"][name]:
            problems.add("netlist", f"{name} is {master} in the netlist, {layout['masters'][name]} in the layout")
            continue
        pins = spare_pins[name] | set(connections)
        for pin in sorted(pins):
            if connections.get(pin) != layout["pin_net"].get((name, pin)):
                problems.add("netlist", f"{name} {pin} is on {connections.get(pin) or 'no net'} in the netlist, "
                             f"{layout['pin_net'].get((name, pin)) or 'no net'} in the layout")


def check_ties(layout, masters, netlist, clusters, input_tie, spare_pins, used, patched, problems):
    """Every spare pin where its cluster's ties, or the patch, leave it."""
    def others(net, instance, pin):
        """Connections on a net besides the given pin, in the layout or the netlist."""
        return max(len([item for item in layout["nets"].get(net, []) if item != (instance, pin)]),
                   netlist["loads"].get(net, 0) - 1)

    tied = unloaded = flops = 0
    for cluster, members in sorted(clusters.items()):
        nets = {"lo": f"spare_{cluster}_lo", "hi": f"spare_{cluster}_hi"}

        # Tie nets and their drivers
        for level, net in nets.items():
            if net not in layout["nets"]:
                problems.add("tie", f"no tie net {net}")
                continue
            drivers = []
            for instance, pin in layout["nets"][net]:
                master = masters.get(layout["masters"].get(instance, ""))
                if instance == "PIN":
                    drivers.append(f"port {pin}")
                elif master is None:
                    raise ValueError(f"no LEF of {instance} on {net}")
                elif master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers.append(f"{instance} {pin}")
                elif instance not in members and (instance, pin) not in patched:
                    problems.add("tie", f"{instance} {pin}, outside cluster {cluster}, is on its tie net {net}")
            tie = "L" if level == "lo" else "H"
            if drivers != [f"spare_{cluster}_tie{level}0 {tie}"]:
                problems.add("tie", f"{net} is driven by {', '.join(drivers) or 'nothing'}, "
                             f"not by spare_{cluster}_tie{level}0 {tie} alone")

        # Spare pins against the ties, or against the patch for a used spare
        for instance, (kind, index, master_name) in sorted(members.items()):
            master = masters.get(master_name)
            if kind not in input_tie and kind not in OUTPUT_TIE:
                continue
            if master is None:
                problems.add("contents", f"{instance} is {master_name}, which no LEF defines")
                continue
            pins = signal_pins(master)
            for pin in sorted(spare_pins[instance] - set(pins)):
                problems.add("tie", f"{instance} has a connection on {pin}, which {master_name} lacks")
            taken = instance in used
            for pin, direction in sorted(pins.items()):
                if direction not in ("INPUT", "OUTPUT"):
                    raise ValueError(f"{master_name} pin {pin} has direction {direction} in the LEF")
                net = layout["pin_net"].get((instance, pin))
                if (instance, pin) in patched and taken:
                    wanted, where = patched[(instance, pin)]
                    if wanted is None and net is not None and others(net, instance, pin):
                        problems.add("patched spare", f"{instance} {pin} is on {net}, {where} disconnects it")
                    elif wanted is not None and net != wanted:
                        problems.add("patched spare", f"{instance} {pin} is on {net or 'no net'}, {where} puts it "
                                     f"on {wanted}")
                    continue
                label = "patched spare" if taken else "unlisted use"
                if direction == "INPUT":
                    tie_net = nets[input_tie[kind]]
                    if net == tie_net:
                        tied += 1
                    elif net is None:
                        problems.add("tie", f"{instance} input {pin} is on no net, not on {tie_net}")
                    elif TIE_NET.match(net):
                        problems.add("tie", f"{instance} input {pin} is on {net}, not on {tie_net}")
                    else:
                        problems.add(label, f"{instance} input {pin} is on {net}, off its tie net {tie_net}")
                elif kind in OUTPUT_TIE:
                    if net != nets[OUTPUT_TIE[kind]]:
                        problems.add("tie", f"{instance} {pin} drives {net or 'no net'}, "
                                     f"not {nets[OUTPUT_TIE[kind]]}")
                elif net is not None and others(net, instance, pin):
                    problems.add(label, f"{instance} output {pin} drives {net} with "
                                 f"{counted(others(net, instance, pin), 'other connection')}")
                else:
                    unloaded += 1
            if kind == "dff" and not taken:
                clock = layout["pin_net"].get((instance, "CLK"))
                drivers = [layout["masters"].get(driver, "") for driver, pin in layout["nets"].get(clock, [])
                           if masters.get(layout["masters"].get(driver, ""), {}).get("pins", {}).get(pin, {})
                           .get("direction") == "OUTPUT"]
                if len(drivers) == 1 and re.match(r"TIE(LO|HI)", drivers[0]):
                    flops += 1
                else:
                    problems.add("clock", f"unused spare flop {instance} CLK is on {clock or 'no net'}, driven by "
                                 f"{', '.join(drivers) or 'nothing'}, not by a tie cell alone")
    say(f"ties: {counted(tied, 'spare input')} on their cluster's tie nets, {counted(unloaded, 'spare output')} "
        f"open, {counted(flops, 'unused spare flop')} clocked from a tie cell")


def check_reach(layout, sites, centres, limit, problems):
    """Distance from every row site to its nearest cluster centre."""
    if not centres:
        problems.add("reach", "no placed cluster, so no site is within reach")
        return None
    units = layout["units"]
    names = sorted(centres, key=lambda name: centres[name])
    worst = (-1.0, None, None, None)
    count = 0
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        width, height = sites[site]
        for level in range(up):
            row_y = (y + level * step_y) / units + height / 2

            # Build the lower envelope of the squared distances along the row. Less the x^2 that all share,
            # each cluster gives the line -2 cx x + cx^2 + dy^2, so the nearest cluster changes only at the
            # envelope's breaks.
            hull = []
            for name in names:
                centre_x, centre_y = centres[name]
                line = (-2 * centre_x, centre_x ** 2 + (row_y - centre_y) ** 2, name)
                if hull and hull[-1][0] == line[0]:
                    if hull[-1][1] <= line[1]:
                        continue
                    hull.pop()
                while len(hull) >= 2 and (line[1] - hull[-2][1]) * (hull[-2][0] - hull[-1][0]) \
                        <= (hull[-1][1] - hull[-2][1]) * (hull[-2][0] - line[0]):
                    hull.pop()
                hull.append(line)
            breaks = [(second[1] - first[1]) / (first[0] - second[0]) for first, second in zip(hull, hull[1:])]
            breaks.append(math.inf)

            # Walk every site of the row
            piece = 0
            start = x / units + width / 2
            step = step_x / units
            centre_x, centre_y = centres[hull[0][2]]
            for index in range(across):
                site_x = start + index * step
                if site_x >= breaks[piece]:
                    while site_x >= breaks[piece]:
                        piece += 1
                    centre_x, centre_y = centres[hull[piece][2]]
                distance = (site_x - centre_x) ** 2 + (row_y - centre_y) ** 2
                if distance > worst[0]:
                    worst = (distance, site_x, row_y, hull[piece][2])
            count += across
    distance = math.sqrt(worst[0])
    say(f"reach: {count} row sites, the farthest at ({worst[1]:.3f}, {worst[2]:.3f}) um is {distance:.2f} um "
        f"from cluster {worst[3]}, limit {limit:g} um")
    if distance > limit:
        problems.add("reach", f"site ({worst[1]:.3f}, {worst[2]:.3f}) um is {distance:.2f} um from its nearest "
                     f"cluster {worst[3]}, more than the specification's {limit:g} um")
    return distance, count


def check(args):
    problems = Problems()
    settings = read_settings(args.settings)
    kinds, input_tie = spare_settings(settings)
    masters, sites = read_lefs()

    say(f"reading {args.def_file}")
    layout = read_layout(args.def_file, {name for name, master in masters.items() if master["class"] == "BLOCK"})
    core = core_of(layout, sites)
    units = layout["units"]
    boxes = macro_boxes(layout, masters, problems)
    say(f"layout: {len(layout['rows'])} rows, core ({core[0] / units:.3f}, {core[1] / units:.3f}) to "
        f"({core[2] / units:.3f}, {core[3] / units:.3f}) um, {len(boxes)} macros, {len(layout['masters'])} "
        f"components, {len(layout['nets'])} nets")
    say(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    say(f"netlist: {netlist['instances']} instances, {len(netlist['spares'])} spares")

    # Plan, clusters and their contents
    plan = plan_clusters(layout, settings, boxes, core)
    planned = Counter(kind for kind, _ in plan.values())
    say(f"plan: {planned['grid']} grid and {planned['channel']} channel clusters from the rows and macros")
    clusters = group_spares(layout, problems)
    reach_clusters = sorted(name for name in clusters if REACH_CLUSTER.match(name))
    say(f"layout: {sum(len(members) for members in clusters.values())} spare cells in {len(clusters)} clusters, "
        f"{len(reach_clusters)} of them reach clusters")
    centres = check_clusters(layout, masters, kinds, plan, clusters, problems)

    # Connections
    used, patched = set(), {}
    if args.patch:
        say(f"reading {args.patch}")
        used, patched = read_patch(args.patch, layout, masters, problems)
        check_patched_pins(layout, patched, problems)
    spare_pins = spare_connections(layout)
    check_netlist(layout, netlist, spare_pins, problems)
    check_ties(layout, masters, netlist, clusters, input_tie, spare_pins, used, patched, problems)

    # Reach of every row site
    limit = float(settings["spare_reach"])
    reach = check_reach(layout, sites, centres, limit, problems)

    if problems.count():
        say(f"FAIL, {problems.summary()}")
        return 1
    cells = sum(len(members) for members in clusters.values())
    note = f", {counted(len(used), 'spare')} used as {args.patch} leaves them" if args.patch else ""
    say(f"PASS, {len(clusters)} clusters ({planned['grid']} grid, {planned['channel']} channel, "
        f"{len(reach_clusters)} reach) of {cells} cells as planned and tied{note}, every one of {reach[1]} sites "
        f"within {reach[0]:.2f} um of a cluster (limit {limit:g} um)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/backend/final.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--patch", help="patch file of a metal-only change, eco/NAME.eco")
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, ValueError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    except (KeyError, IndexError) as error:
        print(f"spares: FAIL, unparsed input ({type(error).__name__} {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
