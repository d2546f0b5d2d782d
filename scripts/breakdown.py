#!/usr/bin/env python3
"""Area and power breakdown"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KINDS = ["flip-flops", "hold multiplexers", "inverters at flops", "clock gates", "clock tree buffers",
         "clock balancing stages", "hold buffers", "other logic", "macros"]


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
    alias = {clean(a): clean(b) for a, b in ASSIGN.findall(body)}
    return cells, alias


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def unit_of(name):
    parts = []
    for part in name.split("$")[0].split(".")[:-1]:
        if not part.startswith("u_"):
            break
        parts.append(re.sub(r"_ram\d+$", "_rams", part.split("[")[0]))
    depth = 3 if parts and parts[0].startswith("u_path") else 2 if parts and parts[0] == "u_stream" else 1
    return ".".join(parts[:depth]) or None


def connectivity(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def classify(cells, drivers, loads):
    kind = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("fakeram", "fakeregfile")):
            kind[name] = "macros"
        elif is_flop(master):
            kind[name] = "flip-flops"
        elif master.startswith("ICG"):
            kind[name] = "clock gates"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind[name] = None

    # clock network buffers, from every clock gate and clock port down to the sinks
    clock_nets = set()
    pending = ["clk_adc", "clk_bb"]
    pending += [pins["GCLK"] for name, (master, pins) in cells.items() if master.startswith("ICG") and "GCLK" in pins]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for load, pin in loads.get(net, []):
            master, pins = cells[load]
            if is_buffer(master) and pin == "A":
                kind[load] = "clock tree buffers"
                pending.append(pins["Y"])
            elif master.startswith("ICG") and pin == "CLK":
                pending.append(pins.get("GCLK", ""))
    # balancing stages: tree buffers whose net feeds one or two other clock cells and no sink
    for name, value in kind.items():
        if value != "clock tree buffers":
            continue
        out_loads = loads.get(cells[name][1]["Y"], [])
        if 0 < len(out_loads) <= 2 and all(
                (is_buffer(cells[load][0]) or cells[load][0].startswith("ICG")) for load, _ in out_loads):
            kind[name] = "clock balancing stages"

    for name, (master, pins) in cells.items():
        if name in kind:
            continue
        if is_buffer(master) and name.startswith("hold"):
            kind[name] = "hold buffers"

    # inverters on a flop's QN, and the cell that feeds that flop's D from its own output
    flop_of_net = {}
    for name, (master, pins) in cells.items():
        if is_flop(master):
            flop_of_net[pins.get("QN", pins.get("Q"))] = name
    inverter_of = {}
    for name, (master, pins) in cells.items():
        if name in kind or not master.startswith("INV"):
            continue
        flop = flop_of_net.get(pins.get("A"))
        if flop:
            kind[name] = "inverters at flops"
            inverter_of[flop] = pins["Y"]
    hold_flops = set()
    for name, (master, pins) in cells.items():
        if not is_flop(master):
            continue
        net = pins.get("D")
        own = {pins.get("QN"), inverter_of.get(name)}
        for _ in range(8):
            driver = drivers.get(net)
            if not driver:
                break
            dmaster, dpins = cells[driver[0]]
            if is_buffer(dmaster):
                net = dpins.get("A")
                continue
            if own & {net for pin, net in dpins.items() if pin not in OUTPUT_PINS}:
                if kind.get(driver[0]) is None or kind.get(driver[0]) == "hold multiplexers":
                    kind[driver[0]] = "hold multiplexers"
                    hold_flops.add(name)
            break
    for name in cells:
        kind.setdefault(name, "other logic")
    return kind, hold_flops


def attribute(cells, kind, drivers, loads):
    unit = {}
    for name in cells:
        if kind[name] in ("flip-flops", "clock gates", "macros"):
            unit[name] = unit_of(name) or "top"
        elif kind[name] in ("clock tree buffers", "clock balancing stages"):
            unit[name] = "clock tree"

    # inferred clock gates go with the registers below them
    for name in cells:
        if kind[name] != "clock gates" or unit_of(name):
            continue
        votes = collections.Counter()
        pending = [cells[name][1].get("GCLK")]
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                if kind.get(load) in ("clock tree buffers", "clock balancing stages"):
                    pending.append(cells[load][1]["Y"])
                elif kind.get(load) == "flip-flops":
                    votes[unit[load]] += 1
        if votes:
            unit[name] = votes.most_common(1)[0][0]
    # other cells take the unit that most of their loads have, in reverse order of depth
    sys.setrecursionlimit(100000)
    memo = {}

    def resolve(name, depth=0):
        if name in unit:
            return unit[name]
        if name in memo:
            return memo[name]
        memo[name] = "shared"
        votes = collections.Counter()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                if kind.get(load) is None:
                    continue
                votes[resolve(load, depth + 1)] += 1
        result = votes.most_common(1)[0][0] if votes else "ports"
        memo[name] = result
        return result

    stack_order = sorted(cells)
    for name in stack_order:
        if kind[name] is not None and name not in unit:
            unit[name] = resolve(name)
    return unit


def unit_label(unit):
    if unit is None:
        return "top"
    return unit.replace("u_path0.", "path 0 ").replace("u_path1.", "path 1 ").replace("u_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    print(f"breakdown: {len(sizes)} cell sizes read")
    cells, alias = read_netlist(args.final)
    print(f"breakdown: {len(cells)} instances in {args.final}")
    drivers, loads = connectivity(cells)
    kind, hold_flops = classify(cells, drivers, loads)
    unit = attribute(cells, kind, drivers, loads)

    power = {}
    parts = {}
    with open(args.power) as table:
        header = [field.strip() for field in table.readline().split("\t")]
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("breakdown: unexpected power table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"breakdown: unparsed power table line: {line.strip()}")
            power[clean(fields[0])] = float(fields[-1]) * 1e3
            parts[clean(fields[0])] = [float(value) * 1e3 for value in fields[2:5]]
    missing = [name for name in cells if kind[name] is not None and name not in power]
    if missing:
        sys.exit(f"breakdown: {len(missing)} instances have no power, such as {missing[:3]}")
    unsized = {cells[name][0] for name in cells if kind[name] is not None and cells[name][0] not in sizes}
    if unsized:
        sys.exit(f"breakdown: no size for {sorted(unsized)}")

    # enabled registers from the synthesized netlist and whether a gate stands in front of them
    synth_cells, _ = read_netlist(args.synth)
    synth_drivers, _ = connectivity(synth_cells)
    gated_by_enable = 0
    enabled = 0
    enabled_by_unit = collections.Counter()
    gated_by_unit = collections.Counter()
    synth_by_unit = collections.Counter()
    synth_kind, _ = classify(synth_cells, synth_drivers, connectivity(synth_cells)[1])
    synth_unit = attribute(synth_cells, synth_kind, synth_drivers, connectivity(synth_cells)[1])
    for name, (master, pins) in synth_cells.items():
        if synth_kind[name] is not None:
            synth_by_unit[unit_label(synth_unit[name])] += 1
        if not is_flop(master):
            continue
        driver = synth_drivers.get(pins["CLK"])
        gated = bool(driver and synth_cells[driver[0]][0].startswith("ICG") and not driver[0].startswith("u_clock_gen."))
        mapped_with_enable = "$_" in name and "E_" in name.split("$_")[1]
        if not (gated or mapped_with_enable):
            continue
        enabled += 1
        label = unit_label(unit_of(name))
        enabled_by_unit[label] += 1
        if gated:
            gated_by_enable += 1
            gated_by_unit[label] += 1

    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage = collections.Counter()
    flavors = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, value in kind.items():
        if value is None:
            continue
        key = (unit_label(unit[name]), value)
        table[key][0] += 1
        table[key][1] += sizes[cells[name][0]]
        table[key][2] += power[name]
        leakage[value] += parts[name][2]
        flavor = "macros" if value == "macros" else FLAVORS.get(cells[name][0].rsplit("_", 1)[-1], "other")
        entry = flavors[flavor]
        entry[0] += 1
        entry[1] += sizes[cells[name][0]]
        for index in range(3):
            entry[2 + index] += parts[name][index]
        entry[5] += power[name]
    with open(args.tsv, "w") as out:
        out.write("unit\tkind\tcells\tarea_um2\tpower_mw\n")
        for (label, value), (count, area, watts) in sorted(table.items()):
            out.write(f"{label}\t{value}\t{count}\t{area:.2f}\t{watts:.4f}\n")
        out.write("\nunit\tenabled_bits\tgated_bits\tsynthesized_cells\n")
        for label in sorted(set(enabled_by_unit) | set(synth_by_unit)):
            out.write(f"{label}\t{enabled_by_unit[label]}\t{gated_by_unit[label]}\t{synth_by_unit[label]}\n")

    units = sorted({label for label, _ in table}, key=lambda label: (-round(sum(
        table[(label, value)][1] for value in KINDS if (label, value) in table), 1), label))
    lines = [f".. Generated by scripts/breakdown.py from run {args.run} (make breakdown); do not edit.", "",
             "Power is the sign-off power check's table of the workload, so macros carry only their Liberty power",
             "here. Cells without hierarchy (repair, hold and port buffers, and logic) take the unit that most of",
             "their loads have.", ""]

    def emit(title, columns, rows):
        lines.extend([f".. list-table:: {title}", "   :header-rows: 1", ""])
        for row in [columns] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        lines.append("")

    rows = []
    for value in KINDS:
        count = sum(table[(label, value)][0] for label in units if (label, value) in table)
        area = sum(table[(label, value)][1] for label in units if (label, value) in table)
        watts = sum(table[(label, value)][2] for label in units if (label, value) in table)
        rows.append([value, f"{count:,}", f"{area:,.1f}", f"{watts:.2f}", f"{leakage[value] * 1e3:.2f}"])
    total = [sum(v[0] for v in table.values()), sum(v[1] for v in table.values()), sum(v[2] for v in table.values())]
    rows.append(["total", f"{total[0]:,}", f"{total[1]:,.1f}", f"{total[2]:.2f}",
                 f"{sum(leakage.values()) * 1e3:.2f}"])
    emit("By kind", ["Kind", "Cells", "Area (um2)", "Power (mW)", "Of it leakage (uW)"], rows)

    rows = []
    for flavor in ["RVT", "LVT", "SLVT", "other", "macros"]:
        if flavor not in flavors:
            continue
        count, area, internal, switching, leak, watts = flavors[flavor]
        rows.append([flavor, f"{count:,}", f"{area:,.1f}", f"{internal:.2f}", f"{switching:.2f}",
                     f"{leak * 1e3:.2f}", f"{watts:.2f}"])
    emit("By threshold voltage", ["Flavor", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)",
                                  "Leakage (uW)", "Power (mW)"], rows)

    rows = []
    for label in units:
        entry = [table[(label, value)] if (label, value) in table else [0, 0.0, 0.0] for value in KINDS]
        count = sum(e[0] for e in entry)
        area = sum(e[1] for e in entry)
        watts = sum(e[2] for e in entry)
        flops = entry[0][0]
        rows.append([label, f"{count:,}", f"{area:,.1f}", f"{watts:.2f}", f"{flops:,}",
                     f"{entry[1][0]:,}", f"{entry[2][0]:,}", f"{entry[3][0]:,}", f"{entry[6][0]:,}",
                     f"{entry[7][0]:,}", f"{enabled_by_unit[label]:,}", f"{gated_by_unit[label]:,}"])
    emit("By unit", ["Unit", "Cells", "Area (um2)", "Power (mW)", "Flip-flops", "Hold multiplexers",
                     "Inverters at flops", "Clock gates", "Hold buffers", "Other logic", "Enabled bits",
                     "Gated enabled bits"], rows)
    lines.append(f"Enabled register bits: {enabled:,}, of which {gated_by_enable:,} "
                 f"({100.0 * gated_by_enable / enabled:.1f}%) sit behind a clock gate of their own (a path or divider gate does not count). "
                 f"Flip-flops with a hold multiplexer: {len(hold_flops):,}.")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"breakdown: {total[0]:,} cells, {total[1]:,.1f} um2, {total[2]:.2f} mW; "
          f"{gated_by_enable:,} of {enabled:,} enabled bits gated; {len(hold_flops):,} hold multiplexers")


if __name__ == "__main__":
    main()
