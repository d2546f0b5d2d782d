#!/usr/bin/env python3
"""DRC window coverage of sign-off draws."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# A window's GDS holds every shape that touches it, so layers that run across the die (rails, straps,
# the outline) are left out, and the window is found from the centre of the rest.
LOCAL_EXTENT_UM = 20.0


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty() or extent.width() > LOCAL_EXTENT_UM or extent.height() > LOCAL_EXTENT_UM:
            continue
        box += extent
    if box.empty():
        return None
    return box.center()


def read_draw(folder):
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"drc windows: FAIL, {folder}/report.json has no drc check")
    counts = None
    for note in drc["notes"]:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            counts = int(found.group(1)), int(found.group(2))
    if counts is None:
        raise SystemExit(f"drc windows: FAIL, {folder}/report.json gives no window count")
    windows = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.stem)[0]))
    if len(windows) != counts[0]:
        raise SystemExit(f"drc windows: FAIL, {folder} holds {len(windows)} window files for {counts[0]} windows")
    return drc["status"], drc["figures"], counts, windows


def main():
    parser = argparse.ArgumentParser(description="Map the windows of sign-off DRC draws onto the die.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--target", type=float, default=90.0, help="share of windows to reach, percent")
    parser.add_argument("draws", nargs="+", help="LABEL=FOLDER, a sign-off output folder with a drc check")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    covered = {}
    results = []

    # Place each draw's windows
    for item in args.draws:
        label, _, folder = item.partition("=")
        folder = Path(folder)
        status, figures, (ran, total), windows = read_draw(folder)
        if total != columns * rows:
            raise SystemExit(f"drc windows: FAIL, {label} counts {total} windows, the grid has {columns * rows}")
        places = set()
        for path in windows:
            centre = window_centre(path)
            if centre is None:
                raise SystemExit(f"drc windows: FAIL, {path} has no local shape to place it by")
            place = (min(int(centre.x // pitch_x), columns - 1), min(int(centre.y // pitch_y), rows - 1))
            places.add(place)
        new = places - set(covered)
        for place in places:
            covered.setdefault(place, label)
        violations = figures.get("drc_violations", {}).get("value")
        results.append((label, ran, len(places), len(new), status, violations))
        print(f"drc windows: {label}: {ran} windows at {len(places)} places, {len(new)} new, "
              f"{len(covered)} of {total} so far, check {status}, {violations} violations", flush=True)

    # Map, north at the top
    print()
    for row in reversed(range(rows)):
        print("   " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    print()
    share = 100.0 * len(covered) / (columns * rows)
    failed = [label for label, _, _, _, status, violations in results if status != "pass" or violations]
    print(f"drc windows: {len(covered)} of {columns * rows} windows checked ({share:.1f}%)")
    if failed:
        print(f"drc windows: FAIL, draws with a failed check or markers: {', '.join(failed)}")
        return 1
    if share < args.target:
        print(f"drc windows: FAIL, {share:.1f}% is under {args.target:.0f}%")
        return 1
    print("drc windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
