#!/usr/bin/env python3
"""Spare cell cluster plan."""

import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import read_lef_sizes, read_settings, tcl_list

SITE_STEP = 4


def read_floorplan(path, sizes, masters):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                                        text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count), int(step) / units))
    if not rows:
        raise ValueError(f"{path}: no rows")
    row_height = min(b[1] for b in rows[1:] if b[1] > rows[0][1]) - rows[0][1] if len(rows) > 1 else 0.27
    macros = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if master in masters:
            width, height = sizes[master]
            macros.append((name, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return rows, abs(row_height), macros


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def plan(rows, row_height, macros, settings):
    pitch = float(settings["spare_pitch"])
    share = float(settings["spare_free_share"])
    halo = float(settings["macro_halo"])
    reach = float(settings["spare_place_reach"])
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    blocked = [(m[1] - halo, m[2] - halo, m[3] + halo, m[4] + halo) for m in macros]
    clusters = []

    # Grid squares at least half free of macros and halos
    columns = math.ceil((x1 - x0) / pitch - 1e-9)
    lines = math.ceil((y1 - y0) / pitch - 1e-9)
    for column in range(columns):
        for line in range(lines):
            square = (x0 + pitch * column, y0 + pitch * line,
                      min(x0 + pitch * (column + 1), x1), min(y0 + pitch * (line + 1), y1))
            area = (square[2] - square[0]) * (square[3] - square[1])
            if area - sum(overlap(square, box) for box in blocked) < share * area:
                continue
            samples = 40
            points = [(square[0] + (i + 0.5) * (square[2] - square[0]) / samples,
                       square[1] + (j + 0.5) * (square[3] - square[1]) / samples)
                      for i in range(samples) for j in range(samples)]
            points = [point for point in points if not inside(point, blocked)]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            if inside((x, y), blocked):
                x, y = min(points, key=lambda p: math.hypot(p[0] - x, p[1] - y))
            clusters.append((f"g{column:02d}{line:02d}", "grid", x, y))

    # One cluster at mid-depth of every channel between neighbouring macros of a row
    middle = (y0 + y1) / 2
    for row_index, row_macros in enumerate(([m for m in macros if (m[2] + m[4]) / 2 < middle],
                                            [m for m in macros if (m[2] + m[4]) / 2 >= middle])):
        row_macros.sort(key=lambda m: m[1])
        for index in range(len(row_macros) - 1):
            west, east = row_macros[index], row_macros[index + 1]
            left, right = west[3] + halo, east[1] - halo
            bottom, top = max(west[2], east[2]), min(west[4], east[4])
            if right <= left or top <= bottom:
                continue
            clusters.append((f"c{row_index}{index}", "channel", (left + right) / 2, (bottom + top) / 2))

    # Reach clusters on the farthest sites until every site is within reach
    sites = []
    for x, y, count, step in rows:
        for index in range(0, count, SITE_STEP):
            sites.append((x + (index + 0.5) * step, y + row_height / 2))
        sites.append((x + (count - 0.5) * step, y + row_height / 2))
    nearest = [min(math.hypot(sx - c[2], sy - c[3]) for c in clusters) for sx, sy in sites]
    added = 0
    while True:
        worst = max(range(len(sites)), key=nearest.__getitem__)
        if nearest[worst] <= reach:
            break
        x, y = sites[worst]
        clusters.append((f"r{added:02d}", "reach", x, y))
        print(f"spare plan: site ({x:.2f}, {y:.2f}) {nearest[worst]:.2f} um from a cluster, reach cluster r{added:02d} added")
        nearest = [min(distance, math.hypot(sx - x, sy - y)) for distance, (sx, sy) in zip(nearest, sites)]
        added += 1
        if added > 100:
            raise RuntimeError("spare plan: more than 100 reach clusters")
    return clusters, max(nearest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = {entry[0] for entry in tcl_list(settings["macro_row"])}
    rows, row_height, macros = read_floorplan(args.def_path, read_lef_sizes(), masters)
    if not macros:
        print("spare plan: FAIL, no macros found in the floorplan")
        return 1
    clusters, worst = plan(rows, row_height, macros, settings)
    counts = {kind: sum(1 for c in clusters if c[1] == kind) for kind in ("grid", "channel", "reach")}
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py from the floorplan DEF and flow/settings.tcl.\n")
        handle.write("cluster\tkind\tx_um\ty_um\n")
        for name, kind, x, y in clusters:
            handle.write(f"{name}\t{kind}\t{x:.3f}\t{y:.3f}\n")
    print(f"spare plan: {len(clusters)} clusters, {counts['grid']} grid, {counts['channel']} channel, "
          f"{counts['reach']} reach; farthest sampled site {worst:.2f} um from a target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
