#!/usr/bin/env python3
"""Metal-only change: patch file, chain file and DEF splice."""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_NAME as SPARE
ARGUMENTS = {"use": 1, "net": 1, "connect": 3, "disconnect": 2, "chain": 4}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def say(text):
    print(f"metal eco: {text}", flush=True)


class PatchError(ValueError):
    pass


def plain(name):
    return name.replace("\\", "")


def read_patch(path):
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind, arguments = words[0], words[1:]
        if kind not in ARGUMENTS:
            raise PatchError(f"{path}:{number}: unknown statement '{kind}'")
        if len(arguments) != ARGUMENTS[kind]:
            raise PatchError(f"{path}:{number}: '{kind}' takes {ARGUMENTS[kind]} names, found {len(arguments)}")
        if kind == "use" and not SPARE.match(plain(arguments[0])):
            raise PatchError(f"{path}:{number}: '{arguments[0]}' is not a spare cell's name")
        if kind == "chain":
            if not arguments[0].isdigit():
                raise PatchError(f"{path}:{number}: chain '{arguments[0]}' is not a chain number")
            if arguments[1] != "after":
                raise PatchError(f"{path}:{number}: write 'chain CHAIN after FLOP SPARE'")
            arguments = [arguments[0], arguments[2], arguments[3]]
        statements.append((number, kind, arguments))
    if not statements:
        raise PatchError(f"{path}: no statements")

    # Cross-check the statements among themselves
    used = {arguments[0] for _, kind, arguments in statements if kind == "use"}
    created = set()
    for number, kind, arguments in statements:
        if kind == "net":
            if arguments[0] in created:
                raise PatchError(f"{path}:{number}: net {arguments[0]} is created twice")
            created.add(arguments[0])
        if kind == "chain" and arguments[2] not in used:
            raise PatchError(f"{path}:{number}: {arguments[2]} joins a chain but no 'use' line takes it")
        if kind in ("connect", "disconnect") and SPARE.match(plain(arguments[0])) and arguments[0] not in used:
            raise PatchError(f"{path}:{number}: spare {arguments[0]} is rewired but no 'use' line takes it")
    return statements


def parse(args):
    statements = read_patch(args.patch)
    with open(args.out, "w") as handle:
        for number, kind, arguments in statements:
            handle.write("\t".join([str(number), kind] + arguments) + "\n")
    counts = {kind: sum(1 for _, k, _ in statements if k == kind) for kind in ARGUMENTS}
    say(f"{args.patch}: {counts['use']} spares used, {counts['net']} nets created, {counts['connect']} connects, "
        f"{counts['disconnect']} disconnects, {counts['chain']} chain insertions")


def chains(args):
    statements = read_patch(args.patch)
    with open(args.chains, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = reader.fieldnames
        rows = list(reader)
    members = {}
    clocks = {}
    for row in rows:
        members.setdefault(row["chain"], []).append(row)
        clocks[row["chain"]] = row["clock"]
    for chain in members:
        members[chain].sort(key=lambda row: int(row["position"]))
    placed = {plain(row["flop"]) for row in rows}

    # Insert each spare flop behind the flop that the patch names
    for number, kind, arguments in statements:
        if kind != "chain":
            continue
        chain, flop, spare = arguments
        if chain not in members:
            raise PatchError(f"{args.patch}:{number}: the chain file has no chain {chain}")
        if plain(spare) in placed:
            raise PatchError(f"{args.patch}:{number}: {spare} is already on a chain")
        order = [plain(row["flop"]) for row in members[chain]]
        if plain(flop) not in order:
            raise PatchError(f"{args.patch}:{number}: {flop} is not on chain {chain}")
        index = order.index(plain(flop)) + 1
        members[chain].insert(index, {"chain": chain, "clock": clocks[chain], "flop": spare, "first_stage": "0"})
        placed.add(plain(spare))
        say(f"chain {chain}: {spare} inserted at position {index}, behind {flop}, "
            f"{len(members[chain])} flops")

    # Number the chains again
    # Every SDFH stage inverts, so a flop's polarity against the scan input follows from its position alone.
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for chain in members:
            for position, row in enumerate(members[chain]):
                row["position"] = str(position)
                row["inverted"] = str((position + 1) % 2)
                writer.writerow(row)
    say(f"wrote {args.out}")


def sections(path):
    """Split a DEF into its lines and the entries of its COMPONENTS, PINS, SPECIALNETS and NETS sections."""
    lines = Path(path).read_text().splitlines(keepends=True)
    found = {}
    section = None
    entry = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if section is None:
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                found[section] = {"start": index, "entries": {}, "order": []}
            continue
        if stripped.startswith(f"END {section}"):
            found[section]["end"] = index
            section = None
            continue
        if stripped.startswith("- "):
            name = stripped.split()[1]
            entry = [index, index, name]
            found[section]["order"].append(name)
        if entry is None:
            raise ValueError(f"{path}:{index + 1}: text outside an entry of {section}")
        entry[1] = index
        if stripped.endswith(";"):
            found[section]["entries"][entry[2]] = (entry[0], entry[1])
            entry = None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found or "end" not in found[name]:
            raise ValueError(f"{path}: no complete {name} section")
    return lines, found


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def connections(text):
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(CONNECTION.findall(head))


def read_names(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise ValueError(f"{path}: no net names")
    return names


def splice(args):
    changed = set(read_names(args.nets))
    patched_lines, patched = sections(args.patched)
    routed_lines, routed = sections(args.routed)

    # Take each changed net's wiring from the routed copy
    replacements = {}
    for name in changed:
        if name not in patched["NETS"]["entries"]:
            raise ValueError(f"{args.patched}: no net {name}")
        if name not in routed["NETS"]["entries"]:
            raise ValueError(f"{args.routed}: net {name} is not among its routed nets")
        old = entry_text(patched_lines, patched["NETS"]["entries"][name])
        new = entry_text(routed_lines, routed["NETS"]["entries"][name])
        if connections(old) != connections(new):
            raise ValueError(f"net {name} has other pins in the routed copy")
        if "+ ROUTED" not in new and len(connections(new)) > 1:
            raise ValueError(f"net {name} has {len(connections(new))} pins and no wiring in the routed copy")
        replacements[patched["NETS"]["entries"][name][0]] = (patched["NETS"]["entries"][name][1], new)
    # The held nets stand there too, with their pins alone, since their wiring went to SPECIALNETS
    extra = sorted(name for name, span in routed["NETS"]["entries"].items()
                   if name not in changed and "+ ROUTED" in entry_text(routed_lines, span))
    if extra:
        raise ValueError(f"{args.routed}: {len(extra)} nets were routed that the patch does not change, "
                         f"first {extra[0]}")

    # Write the patched DEF with the new wiring in place
    with open(args.out, "w") as handle:
        index = 0
        while index < len(patched_lines):
            if index in replacements:
                last, text = replacements[index]
                handle.write(text)
                index = last + 1
                continue
            handle.write(patched_lines[index])
            index += 1
    say(f"spliced the wiring of {len(replacements)} nets into {args.out}")


def compare(args):
    changed = set(read_names(args.nets))
    start_lines, start = sections(args.start)
    final_lines, final = sections(args.final)
    problems = []

    # Cells, pins and supply wiring must be the start's
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in start:
            continue
        before = {key: entry_text(start_lines, span) for key, span in start[name]["entries"].items()}
        after = {key: entry_text(final_lines, span) for key, span in final.get(name, {"entries": {}})["entries"].items()}
        differing = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
        say(f"{name.lower()}: {len(before)} in the start, {len(differing)} differ")
        if differing:
            problems.append(f"{len(differing)} {name.lower()} entries differ, first {differing[0]}")

    # Only the changed nets may have other pins or wiring
    before = {key: entry_text(start_lines, span) for key, span in start["NETS"]["entries"].items()}
    after = {key: entry_text(final_lines, span) for key, span in final["NETS"]["entries"].items()}
    rerouted = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
    unlisted = [name for name in rerouted if name not in changed]
    unchanged = sorted(changed - set(rerouted))
    say(f"nets rerouted {len(rerouted)} of {len(after)}, {len(unlisted)} of them not changed by the patch")
    if unchanged:
        say(f"{len(unchanged)} changed nets kept their wiring, first {unchanged[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} nets that the patch does not change differ, first {unlisted[0]}")
    if problems:
        say(f"FAIL, {'; '.join(problems)}")
        return 1
    say("PASS, cells, pins, supply wiring and unchanged nets are the start's")
    return 0


def instance_pins(netlist_text, name):
    """Pin-to-net map of one instance in a flat netlist."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*(\S+)\s+" + escaped + r"\s*\((.*?)\);", netlist_text, re.MULTILINE | re.DOTALL)
    if not match:
        return None, {}
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    return match.group(1), pins


def reference(args):
    """Reference netlist of a change that adds registers but no RTL: the synthesized netlist with each used
    spare flip-flop added on the clock of a register that shares its new leaf."""
    statements = read_patch(args.patch)
    synth = Path(args.synth).read_text()
    final = Path(args.netlist).read_text()
    clocked = {}
    for _, kind, arguments in statements:
        if kind == "connect" and arguments[1] == "CLK":
            match = SPARE.match(plain(arguments[0]))
            if match and match.group(2) == "dff":
                clocked[arguments[0]] = arguments[2]
    rewired = {(arguments[0], arguments[1]) for _, kind, arguments in statements if kind in ("connect", "disconnect")}
    lines = []
    for spare, leaf in sorted(clocked.items()):
        if (spare, "D") in rewired:
            raise PatchError(f"{spare}: its D input is rewired, so the change has RTL and its resynthesized netlist "
                             "is the reference")
        master, _ = instance_pins(final, spare)
        if master is None:
            raise PatchError(f"{args.netlist}: no instance {spare}")
        neighbour = None
        for register, pins in re.findall(r"^\s*SDFH\S+\s+(\\\S+|\w+)\s*\((.*?)\);", final, re.MULTILINE | re.DOTALL):
            name = plain(register).strip()
            if SPARE.match(name):
                continue
            if re.search(r"\.CLK\(\s*" + re.escape(leaf) + r"\s*\)", pins):
                neighbour = name
                break
        if neighbour is None:
            raise PatchError(f"{args.netlist}: no register on {leaf} beside {spare}")
        _, neighbour_pins = instance_pins(synth, neighbour)
        if "CLK" not in neighbour_pins:
            raise PatchError(f"{args.synth}: no register {neighbour}")
        clock = neighbour_pins["CLK"]
        lines.append(f"  {master} {spare} (.CLK({clock}), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());\n")
        say(f"{spare} ({master}) added on {clock}, the clock of {neighbour}, which shares its leaf {leaf}")
    if not lines:
        raise PatchError(f"{args.patch}: no spare flip-flop is clocked, so the synthesized netlist is the reference")
    end = synth.rfind("endmodule")
    if end < 0:
        raise PatchError(f"{args.synth}: no endmodule")
    header = f"// Generated by scripts/metal_eco.py reference from {args.synth} and {args.patch}.\n"
    Path(args.out).write_text(header + synth[:end] + "".join(lines) + synth[end:])
    say(f"reference netlist {args.out}: the synthesized netlist with {len(lines)} spare flip-flops")


def main():
    parser = argparse.ArgumentParser(description="Patch files and DEF splicing of a metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("parse", help="check a patch file and write its statements for the layout session")
    command.add_argument("patch")
    command.add_argument("--out", required=True)
    command.set_defaults(run=parse)

    command = commands.add_parser("chains", help="write the chain file with the patch's spare flops in it")
    command.add_argument("--patch", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=chains)

    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="hold the final DEF to the start outside the changed nets")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.set_defaults(run=compare)

    command = commands.add_parser("reference", help="write the synthesized netlist with the change's spare flops")
    command.add_argument("--patch", required=True)
    command.add_argument("--synth", required=True)
    command.add_argument("--netlist", required=True, help="the patched final netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=reference)

    args = parser.parse_args()
    try:
        return args.run(args) or 0
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
