# Layout picture
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in args.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
print(f"picture: {len(sizes)} cell sizes read", flush=True)

# Read the die and the placed components
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = None
die = None
placed = []
with open(args.def_file) as design:
    in_components = False
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                placed.append(match.groups())
if units is None or die is None or not placed:
    sys.exit("picture: FAIL, no units, die area or placed components in the DEF")
print(f"picture: {len(placed)} components read", flush=True)

# Sort the components into the drawn groups
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
groups = {
    "die": (layout.layer(1, 0), 0x808080, 0x000000, False),
    "logic": (layout.layer(2, 0), 0x9a9a9a, 0x9a9a9a, True),
    "clock tree": (layout.layer(3, 0), 0x3080ff, 0x3080ff, True),
    "clock head": (layout.layer(4, 0), 0xff3030, 0xff3030, True),
    "spare": (layout.layer(6, 0), 0x40e060, 0x40e060, True),
    "macro": (layout.layer(5, 0), 0xe8d060, 0xfff0a0, True),
}
counts = dict.fromkeys(groups, 0)
missing = set()
for name, master, x, y, orient in placed:
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        group = "macro"
    elif name.startswith("spare_"):
        group = "spare"
    elif name.startswith("u_clock_gen.u_gate") or name.startswith("clkbuf_0_clk_adc"):
        group = "clock head"
    elif name.startswith("clkbuf_") or "clock_buffer" in name:
        group = "clock tree"
    else:
        group = "logic"
    left, bottom = int(x), int(y)
    box = db.Box(left, bottom, left + round(width * units), bottom + round(height * units))
    top.shapes(groups[group][0]).insert(box)
    counts[group] += 1
if missing:
    sys.exit(f"picture: FAIL, no size for {sorted(missing)[:5]}")
top.shapes(groups["die"][0]).insert(db.Box(die[0], die[1], die[2], die[3]))
print("picture: " + ", ".join(f"{group} {count}" for group, count in counts.items() if group != "die"), flush=True)
if counts["macro"] != 12 or counts["clock head"] == 0:
    sys.exit("picture: FAIL, expected 12 macros and a clock head")

# Draw the groups, the clock head last so that it stays on top
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group in ("die", "logic", "macro", "clock tree", "spare", "clock head"):
    layer, frame, fill, filled = groups[group]
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2 if group in ("die", "clock head", "spare") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out} ({args.width} x {height})", flush=True)
