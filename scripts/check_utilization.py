#!/usr/bin/env python3
"""Core utilization check."""

import argparse
import glob
import os
import re
import sys

TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0


def kit_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    return files


def read_views(lef_files):
    masters = {}
    sites = {}
    for path in lef_files:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def read_def(path):
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))

    # Rows give the core outline, as the placer takes it
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.MULTILINE):
        rows.append(row.groups())

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unreadable component statement '{statement.strip()[:80]}'")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return units, rows, components


def core_box(rows, sites, units):
    if not rows:
        raise ValueError("the layout has no rows, so it has no core")
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"no LEF view of the row site {site}")
        site_width, site_height = (round(size * units) for size in sites[site])
        x, y = int(x), int(y)
        width = (int(count_x) - 1) * int(step_x) + site_width
        height = (int(count_y) - 1) * int(step_y) + site_height
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x + width), max(y_high, y + height)
    return x_low / units, y_low / units, x_high / units, y_high / units


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core area")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--stage", choices=["floorplan", "place", "route"], default="floorplan",
                        help="the target binds at the floorplan; later stages are reported")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()

    lef_files = args.lef or kit_lefs()
    missing = [path for path in lef_files + [args.def_file] if not os.path.isfile(path)]
    if missing:
        print(f"utilization: FAIL, missing input {', '.join(missing)}")
        return 1

    # Read the views
    print(f"utilization: reading {len(lef_files)} LEF files and {args.def_file}")
    masters, sites = read_views(lef_files)
    try:
        units, rows, components = read_def(args.def_file)
        x_low, y_low, x_high, y_high = core_box(rows, sites, units)
    except ValueError as error:
        print(f"utilization: FAIL, {error}")
        return 1

    # Add up the instances by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    unknown = set()
    for name, master in components:
        view = masters.get(master)
        if view is None or view["area"] is None:
            unknown.add(master)
            continue
        kind = view["class"]
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            key = "macros"
        elif kind == "CORE WELLTAP":
            key = "taps"
        elif kind == "CORE SPACER" or master.startswith(("DECAP", "FILLER")):
            key = "fill and decap"
        else:
            key = "cells"
        areas[key] += view["area"]
        counts[key] += 1
    if unknown:
        print(f"utilization: FAIL, no LEF view of {', '.join(sorted(unknown)[:10])}")
        return 1

    # Report the figure
    core_area = (x_high - x_low) * (y_high - y_low)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    print(f"utilization: core ({x_low:.3f}, {y_low:.3f}) to ({x_high:.3f}, {y_high:.3f}), "
          f"{x_high - x_low:.3f} x {y_high - y_low:.3f} um, {core_area:.1f} um2")
    for key in areas:
        print(f"utilization: {key:15s} {counts[key]:7d} instances {areas[key]:11.1f} um2")
    print(f"utilization: {utilization:.2f}% at the {args.stage} stage (cells, taps and macros over the core)")

    if args.stage != "floorplan":
        print(f"utilization: PASS, {utilization - args.target:+.2f} points from the starting {args.target:.0f}%, "
              f"which binds only at the floorplan")
        return 0
    if abs(utilization - args.target) > args.tolerance:
        print(f"utilization: FAIL, {utilization:.2f}% is more than {args.tolerance:g} point from {args.target:g}%")
        return 1
    print(f"utilization: PASS, {utilization:.2f}% is within {args.tolerance:g} point of {args.target:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
