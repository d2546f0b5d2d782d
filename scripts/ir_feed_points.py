#!/usr/bin/env python3
"""Power feed points by rail."""

import argparse
import math
import os
import re
import sys
import tomllib

MAX_PITCH_UM = 50.0
SAMPLE_UM = 0.5


def read_config(path):
    # Follow the includes, as the sign-off command adds them up
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = {}
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        sources.update(read_config(include))
    sources.update(config.get("power", {}).get("sources", {}))
    return sources


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Core outline from the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        raise ValueError(f"{path}: no rows")
    x_low = min(int(row[0]) for row in rows)
    y_low = min(int(row[1]) for row in rows)
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    # Row heights are not in the DEF: take the pitch between rows
    starts = sorted({int(row[1]) for row in rows})
    height = min(b - a for a, b in zip(starts, starts[1:])) if len(starts) > 1 else 0
    y_high = max(int(row[1]) for row in rows) + height
    core = tuple(value / units for value in (x_low, y_low, x_high, y_high))

    # Supply nets
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    rails = []
    if special:
        for statement in special.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+).*\+\s+USE\s+(POWER|GROUND)", statement, re.DOTALL)
            if match:
                rails.append(match.group(1))

    # Supply pins as rectangles in die coordinates
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    for statement in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+).*\+\s+USE\s+(POWER|GROUND)", statement, re.DOTALL)
        if not match:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place or place.group(3) != "N":
            raise ValueError(f"{path}: supply pin of {match.group(1)} is not placed in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = ((origin_x + int(x1)) / units, (origin_y + int(y1)) / units,
                   (origin_x + int(x2)) / units, (origin_y + int(y2)) / units)
            pins.setdefault(match.group(1), []).append((layer, box))
    return core, rails, pins


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def farthest_point(core, boxes):
    worst = (0.0, core[0], core[1])
    steps_x = int((core[2] - core[0]) / SAMPLE_UM) + 1
    steps_y = int((core[3] - core[1]) / SAMPLE_UM) + 1
    for i in range(steps_x):
        x = min(core[0] + i * SAMPLE_UM, core[2])
        for j in range(steps_y):
            y = min(core[1] + j * SAMPLE_UM, core[3])
            nearest = min(distance_to_box(x, y, box) for box in boxes)
            if nearest > worst[0]:
                worst = (nearest, x, y)
    return worst


def largest_gap(values):
    values = sorted(set(round(value, 3) for value in values))
    return max((b - a for a, b in zip(values, values[1:])), default=0.0)


def main():
    parser = argparse.ArgumentParser(description="Power feed points and their pitch on each rail")
    parser.add_argument("--config", default="signoff/lyndhurst_dfe.toml", help="sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF with the power grid")
    parser.add_argument("--max-pitch", type=float, default=MAX_PITCH_UM)
    args = parser.parse_args()

    for path in (args.config, args.def_file):
        if not os.path.isfile(path):
            print(f"feed points: FAIL, missing input {path}")
            return 1
    print(f"feed points: reading {args.config} and {args.def_file}")
    try:
        sources = read_config(args.config)
        core, rails, pins = read_def(args.def_file)
    except (ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"feed points: FAIL, {error}")
        return 1
    if not rails:
        print("feed points: FAIL, the layout has no supply net")
        return 1
    print(f"feed points: core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, "
          f"rails {', '.join(rails)}")

    failures = []
    for rail in rails:
        # Take the configured sources, else the rail's block pins
        if rail in sources:
            points = [(str(layer), float(x), float(y)) for layer, x, y in sources[rail]]
            boxes = [(x, y, x, y) for _, x, y in points]
            layers = sorted({layer for layer, _, _ in points})
            origin = "sign-off [power] sources"
        else:
            shapes = pins.get(rail, [])
            boxes = [box for _, box in shapes]
            layers = sorted({layer for layer, _ in shapes})
            origin = "block pins"
        if not boxes:
            print(f"feed points: {rail}: no feed point")
            failures.append(f"{rail} has no feed point")
            continue

        # Measure the pitch the feeds cover
        for box in boxes:
            if box[2] - box[0] > args.max_pitch or box[3] - box[1] > args.max_pitch:
                failures.append(f"{rail} is fed over a whole strap, not at points")
                break
        centers_x = [(box[0] + box[2]) / 2 for box in boxes]
        centers_y = [(box[1] + box[3]) / 2 for box in boxes]
        distance, x, y = farthest_point(core, boxes)
        pitch = math.sqrt(2.0) * distance
        print(f"feed points: {rail}: {len(boxes)} from the {origin} on {', '.join(layers)}, "
              f"column pitch {largest_gap(centers_x):.2f} um, row pitch {largest_gap(centers_y):.2f} um")
        print(f"feed points: {rail}: farthest core point ({x:.1f}, {y:.1f}) lies {distance:.2f} um from a feed, "
              f"the reach of a square pitch of {pitch:.2f} um")
        if pitch > args.max_pitch:
            failures.append(f"{rail} pitch {pitch:.2f} um over {args.max_pitch:g} um")

    if failures:
        print(f"feed points: FAIL, {'; '.join(failures)}")
        return 1
    print(f"feed points: PASS, every rail is fed at a pitch of at most {args.max_pitch:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
