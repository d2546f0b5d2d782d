#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db

SIGNAL_VIAS = ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67")


def routed_vias(def_path):
    """Count the routed nets' vias of each technology via in the DEF."""
    counts = dict.fromkeys(SIGNAL_VIAS, 0)
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for name in re.findall(r"\b(VIA\d\d)\b", line):
                    if name in counts:
                        counts[name] += 1
    return counts


def via_instances(layout, top, name):
    """Count the placements of a via cell in the top cell."""
    total = 0
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(("VIA_" + name, name)):
            total += instance.size()
    return total


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell GDS files")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
    # loses its vias with only a warning, so the LEFs are given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_path}", flush=True)
    layout.read(args.def_path, options)
    top_index = layout.cell(args.top).cell_index()

    # Empty the cells that the LEF drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the library's GDS
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Keep the top and what it uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))
    top = merged.cell(args.top)

    problems = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        if allowed and allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays a black box")
        else:
            problems.append(f"cell {name} has no layout")

    # Check that the routed vias came through
    expected = routed_vias(args.def_path)
    for name in SIGNAL_VIAS:
        found = via_instances(merged, top, name)
        print(f"gds: {name} placed {found} times, routed nets use it {expected[name]} times")
        if expected[name] and found == 0:
            problems.append(f"no {name} in the GDS, though the routed nets use it")
    if not any(expected.values()):
        problems.append("the DEF has no routed signal vias")

    if problems:
        for problem in problems:
            print(f"gds: FAIL, {problem}")
        return 1

    merged.write(args.out)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
