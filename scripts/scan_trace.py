#!/usr/bin/env python3
"""Scan chain trace and shift simulation."""

import argparse
import collections
import csv
import glob
import os
import re
import shlex
import subprocess
import sys

from check_floorplan import SPARE_NAME

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch;
    always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    body = match.group(1)

    # Join the nets that assign statements tie together
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body, re.MULTILINE):
        alias[plain(right)] = plain(left)

    instances = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = plain(net)
            if net:
                net = alias.get(net, net)
                pins[pin] = net
                loads[net].append((plain(name), pin))
        instances[plain(name)] = (master, pins)
    return instances, loads, alias


def read_chains(path):
    chains = collections.defaultdict(list)
    clocks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            chains[chain].append((int(row["position"]), plain(row["flop"]), int(row["inverted"])))
            clocks[chain] = row["clock"]
    return {chain: [flop for _, flop, _ in sorted(members)] for chain, members in chains.items()}, clocks


def next_stage(net, instances, loads, end_gate):
    # Walk through buffers and inverters to the scan inputs and the chain's output gate
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif name == end_gate:
                found.append(("end", name, inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = pins.get("Y")
                if output:
                    frontier.append((output, inversions + (1 if "INV" in master else 0)))
    return found


def trace(chain, expected, instances, loads):
    net = f"scan_in[{chain}]"
    order = []
    inversions = 0
    end_gate = f"scan_out_gate_{chain}"
    while True:
        found = next_stage(net, instances, loads, end_gate)
        flops = [item for item in found if item[0] == "flop"]
        ends = [item for item in found if item[0] == "end"]
        where = f"after {order[-1]}" if order else "at scan_in"
        if len(flops) + len(ends) == 0:
            return order, inversions, f"chain {chain} breaks {where}: the net reaches no scan input"
        if len(flops) + len(ends) > 1:
            return order, inversions, f"chain {chain} forks {where} into {len(flops) + len(ends)} scan inputs"
        kind, name, steps = (flops + ends)[0]
        inversions += steps
        if kind == "end":
            return order, inversions, None
        if name in order or len(order) > len(expected) + 1000:
            return order, inversions, f"chain {chain} loops back at {name}"
        order.append(name)
        inversions += 1
        net = instances[name][1].get("QN", "")


def write_library(masters, folder, macros, lefs):
    # Cells from Liberty, in the flavors that the netlist uses
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    flavors = sorted({FLAVORS[m.rsplit("_", 1)[1]] for m in masters if m.rsplit("_", 1)[-1] in FLAVORS})
    libraries = []
    for flavor in flavors:
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise ValueError(f"no typical Liberty file for {group} {flavor}")
            libraries.append(found[-1])
    reads = "; ".join(f"read_liberty -ignore_miss_func {shlex.quote(path)}" for path in libraries)
    cells = os.path.join(folder, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"Liberty to Verilog failed: {result.stderr.strip()[-300:]}")
    sources = [cells]

    # Clock gates, which Liberty leaves without a function
    with open(cells) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))
    gates = os.path.join(folder, "clock_gates.v")
    with open(gates, "w") as handle:
        for master in sorted(masters):
            if master.startswith("ICG") and master not in defined:
                handle.write(ICG_MODEL.format(name=master))
                defined.add(master)
    sources.append(gates)

    # Macros: the project's models, else empty shells from the LEF
    stubs = os.path.join(folder, "macro_shells.v")
    with open(stubs, "w") as handle:
        for master in sorted(masters - defined):
            if master in macros:
                sources.append(macros[master])
                print(f"scan: model of {master} from {os.path.relpath(macros[master], PROJECT)}")
                continue
            ports = lef_ports(master, lefs)
            if ports is None:
                raise ValueError(f"no model and no LEF view of {master}")
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for port, (direction, width) in ports.items():
                bus = f" [{width - 1}:0]" if width > 1 else ""
                handle.write(f"    {direction}{bus} {port};\n")
                if direction == "output":
                    handle.write(f"    assign {port} = '0;\n")
            handle.write("endmodule\n\n")
            print(f"scan: {master} has no model, so an empty shell with its LEF pins stands in")
    sources.append(stubs)
    return sources


def lef_ports(master, lefs):
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}\s*$", text,
                          re.MULTILINE | re.DOTALL)
        if not match:
            continue
        ports = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.MULTILINE | re.DOTALL):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            use = re.search(r"USE\s+(\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            base, _, index = pin.partition("[")
            width = int(index.rstrip("]")) + 1 if index else 1
            kind = direction.group(1).lower() if direction else "input"
            previous = ports.get(base, (kind, 0))[1]
            ports[base] = (kind, max(width, previous))
        return ports
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and shift a pattern through it")
    parser.add_argument("--netlist", default="build/flow/place.v", help="scan-stitched netlist")
    parser.add_argument("--chains", default="build/backend/scan_chains.tsv", help="scan chain description")
    parser.add_argument("--top", default="lyndhurst_dfe")
    parser.add_argument("--out", default="build/checks/scan", help="simulation build folder")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print(f"scan: FAIL, missing input {path}")
            return 1
    problems = []

    # Trace each chain through the netlist
    print(f"scan: reading {args.netlist} and {args.chains}")
    try:
        instances, loads, _ = read_netlist(args.netlist, args.top)
        chains, clocks = read_chains(args.chains)
    except (ValueError, KeyError) as error:
        print(f"scan: FAIL, {error}")
        return 1
    if not chains:
        print("scan: FAIL, the chain description lists no chain")
        return 1
    expected = {}
    for chain in sorted(chains):
        order, inversions, error = trace(chain, chains[chain], instances, loads)
        if error:
            problems.append(error)
            print(f"scan: {error}")
            continue
        if order != chains[chain]:
            index = next((i for i, (a, b) in enumerate(zip(order, chains[chain])) if a != b), min(len(order), len(chains[chain])))
            problems.append(f"chain {chain} differs from its description at position {index}")
            print(f"scan: chain {chain} holds {len(order)} flops, the description {len(chains[chain])}, "
                  f"first difference at position {index}")
        expected[chain] = (len(order), inversions % 2)
        print(f"scan: chain {chain:2d} on {clocks[chain]}: traced {len(order)} flops, output inverted {inversions % 2}")

    # Unused spare flops stay off the chains; a spare that a metal change stitched in is listed like any other
    chained = {flop for members in chains.values() for flop in members}
    spares = sum(1 for name, (master, _) in instances.items()
                 if master.startswith("SDF") and SPARE_NAME.match(name) and name not in chained)
    scanned = sum(1 for master, _ in instances.values() if master.startswith("SDF")) - spares
    listed = sum(len(members) for members in chains.values())
    print(f"scan: {listed} flops in the chains, {scanned} scan flops in the netlist, "
          f"{spares} unused spare flops left out")
    if listed != scanned:
        problems.append(f"{scanned - listed} scan flops are on no chain")

    # Build the shift simulation
    os.makedirs(args.out, exist_ok=True)
    masters = {master for master, _ in instances.values()}
    macros = {os.path.splitext(os.path.basename(path))[0]: path
              for path in glob.glob(os.path.join(PROJECT, "tb/models/*.sv"))}
    lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/fake*.lef"))
    try:
        library = write_library(masters, args.out, macros, lefs)
    except (ValueError, OSError) as error:
        print(f"scan: FAIL, {error}")
        return 1
    count = max(chains) + 1
    longest = max(len(members) for members in chains.values())
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "-j", str(args.threads), "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--top-module", "scan_shift_tb", f"-GCHAINS={count}",
        f"-GMAX_LENGTH={longest + 50}", "--Mdir", os.path.join(args.out, "obj"), "-o", "scan_shift",
        os.path.join(PROJECT, "tb/scan_shift_tb.sv"), args.netlist] + library
    print(f"scan: building the simulation of {len(instances)} instances")
    with open(os.path.join(args.out, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"scan: FAIL, the simulation did not build, see {args.out}/build.log")
        return 1

    # Shift and compare with the traced chains
    result = subprocess.run([os.path.join(args.out, "obj", "scan_shift")], capture_output=True, text=True)
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    measured = {}
    for line in result.stdout.splitlines():
        match = re.match(r"scan: chain (\d+) length (\d+) inverted (\d)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("scan: chain"):
            print(line)
    for chain in sorted(chains):
        if chain not in measured:
            problems.append(f"chain {chain} returned no pattern in simulation")
            continue
        length, inverted = measured[chain]
        wanted = (len(chains[chain]), expected.get(chain, (0, None))[1])
        state = "pass" if (length, inverted) == wanted else "FAIL"
        print(f"scan: chain {chain:2d} shifted: length {length} (described {wanted[0]}), inverted {inverted} "
              f"(traced {wanted[1]})  {state}")
        if state == "FAIL":
            problems.append(f"chain {chain} shifts {length} flops, inverted {inverted}")
    if result.returncode != 0 and not problems:
        problems.append(f"the simulation ended with status {result.returncode}")

    if problems:
        print(f"scan: FAIL, {len(problems)} problems: {'; '.join(problems[:6])}")
        return 1
    print(f"scan: PASS, {len(chains)} chains of up to {longest} flops trace and shift as described")
    return 0


if __name__ == "__main__":
    sys.exit(main())
