#!/usr/bin/env python3
"""Hand-off checks and folder."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

SESSION_TIMEOUT = 1800


def run_session(tool, script, environment, log, name=""):
    """Run one timing session and return its log text, or None if it failed."""
    command = shlex.split(tool) + [script]
    started = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=os.environ | environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        print(f"  {name} stopped after {SESSION_TIMEOUT} s, see {log}", flush=True)
        return None
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        print(f"  {name} failed (exit {status}), see {log}:")
        for line in text.splitlines()[-10:]:
            print(f"    {line}")
        return None
    print(f"  {name} done in {time.time() - started:.0f} s", flush=True)
    return text


def print_table(header, rows, path):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).rjust(width) if column >= 3 else str(value).ljust(width)
                       for column, (value, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(path, "w") as handle:
        handle.write(text)


# Stand-alone constraints against the project's

def sdc_check(args):
    os.makedirs(args.out, exist_ok=True)
    sessions = []
    failed = False
    for mode, corner, grade, project, standalone in args.case:
        for label, sdc in (("project", project), ("standalone", standalone)):
            if not os.path.isfile(sdc):
                print(f"sdc check: missing {sdc}")
                failed = True
                continue
            if label == "standalone":
                with open(sdc) as handle:
                    text = handle.read()
                found = re.search(r"^\s*(source|set|if|proc)\s.*|at_mean_arrival|\{\*\}|(?<![\w.\]\[])\$\{?[A-Za-z_:]",
                                  text, re.M)
                if found:
                    print(f"sdc check: {sdc} is not plain SDC, it holds '{found[0].strip()}'")
                    failed = True
            environment = {"LABEL": label, "CORNER": corner, "SDC": sdc, "NETLIST": args.netlist, "SPEF": args.spef,
                           "GRADE": grade}
            sessions.append((f"{mode} {corner} with {sdc}", environment,
                             os.path.join(args.out, f"{mode}_{corner}_{label}.log"), mode))

    # Run the sessions side by side, one thread each
    def run(session):
        name, environment, log, _ = session
        print(f"sdc check: {name}", flush=True)
        return run_session(args.tool, args.script, environment, log, name)

    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for session, text in zip(sessions, pool.map(run, sessions)):
            if text is None:
                failed = True
                continue
            label, corner, mode = session[1]["LABEL"], session[1]["CORNER"], session[3]
            for line in text.splitlines():
                match = re.match(r"slack: (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
                if match and match[1] == label and match[2] == corner:
                    slacks[(mode, corner, match[3], match[4], label)] = match[5]

    # Compare the worst slack of all paths and of the port paths
    rows = []
    for mode, corner, _, _, _ in args.case:
        for scope in ("all", "inputs", "outputs"):
            for check in ("setup", "hold"):
                project = slacks.get((mode, corner, scope, check, "project"), "missing")
                standalone = slacks.get((mode, corner, scope, check, "standalone"), "missing")
                if "missing" in (project, standalone) or "none" in (project, standalone):
                    good = project == standalone != "missing"
                    rows.append([mode, corner, scope, check, project, standalone, "", f"{args.tolerance:g}",
                                 "pass" if good else "FAIL"])
                else:
                    difference = float(standalone) - float(project)
                    good = abs(difference) <= args.tolerance
                    rows.append([mode, corner, scope, check, f"{float(project):.3f}", f"{float(standalone):.3f}",
                                 f"{difference:+.3f}", f"{args.tolerance:g}", "pass" if good else "FAIL"])
                failed |= not good
    print()
    print_table(["mode", "corner", "paths", "check", "project_ps", "standalone_ps", "difference_ps", "limit_ps",
                 "result"], rows, args.table)
    print(f"sdc check: {'FAIL' if failed else 'PASS'}, worst slack of {len(args.case)} stand-alone constraint files "
          "against the project's")
    return int(failed)


# Liberty views against the routed block

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


def parse_liberty(path):
    """Read a Liberty file into nested groups: (name, arguments, attributes, subgroups)."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text)
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                attributes[name] = value.strip('"')
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = arguments
        return attributes, groups

    attributes, groups = group_body()
    if not groups:
        raise ValueError(f"{path}: no library group")
    return groups[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, point):
    """Index and weight of point on a sorted axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    """Value of a table group at the given variables, linear between and past its indexes."""
    _, arguments, attributes, _ = table
    rows = [numbers([row]) for row in attributes["values"]]
    if arguments[0] == "scalar":
        return rows[0][0]
    template = templates[arguments[0]]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            continue
        index = attributes.get(f"index_{number}", template[f"index_{number}"])
        axes.append((variable, numbers(index)))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, weight = interpolate(axes[0][1], point[axes[0][0]])
        if len(values) == 1:
            return values[0]
        return values[index] + weight * (values[index + 1] - values[index])
    (first, first_axis), (second, second_axis) = axes
    row, row_weight = interpolate(first_axis, point[first])
    column, column_weight = interpolate(second_axis, point[second])

    def along(values):
        if len(values) == 1:
            return values[0]
        return values[column] + column_weight * (values[column + 1] - values[column])

    low = along(rows[row])
    if len(rows) == 1:
        return low
    return low + row_weight * (along(rows[row + 1]) - low)


class View:
    def __init__(self, path):
        library = parse_liberty(path)
        self.name = library[1][0]
        self.templates = {group[1][0]: {key: value for key, value in group[2].items()}
                          for group in library[3] if group[0] == "lu_table_template"}
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0][1][0]
        self.pins = {}
        for group in cells[0][3]:
            if group[0] == "pin":
                self.pins[group[1][0]] = group
            elif group[0] == "bus":
                for pin in group[3]:
                    if pin[0] == "pin":
                        self.pins[pin[1][0]] = pin

    def timings(self, pin, timing_type, related=None):
        if pin not in self.pins:
            raise ValueError(f"the view has no pin {pin}")
        return [group for group in self.pins[pin][3] if group[0] == "timing"
                and group[2].get("timing_type") == timing_type
                and (related is None or group[2].get("related_pin") == related)]

    def value(self, timing, table_names, point, pick):
        tables = [group for group in timing[3] if group[0] in table_names]
        if not tables:
            raise ValueError(f"no {'/'.join(table_names)} table")
        return pick(lookup(table, self.templates, point) for table in tables)


REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([v^]\s)?\s*(.+?)\s*$")


def read_path(path):
    """Times of the worst path of a full report_checks, or an error when it holds none."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    if not start:
        raise ValueError(f"{path} holds no path")
    found = {"startpoint": start[1], "edges": []}
    section = "data"
    last_pin = None
    for line in text.splitlines():
        match = REPORT_LINE.match(line)
        if not match:
            continue
        delay, at, mark, what = match[1], float(match[2]), match[3], match[4]
        edge = re.match(r"clock (\S+) \((rise|fall) edge\)$", what)
        if edge:
            found["edges"].append((edge[1], at))
        elif what == f"{found['startpoint']} (in)" and section == "data":
            found["port_arrival"] = at
        elif what == "data arrival time" and section == "data":
            found["data_arrival"] = at
            section = "required"
        elif mark and section == "required":
            last_pin = at
        elif what in ("library setup time", "library hold time"):
            found["library"] = float(delay)
            found["capture_pin"] = last_pin
        elif what == "data required time":
            break
    if "data_arrival" not in found or not found["edges"]:
        raise ValueError(f"{path} has no data arrival or clock edge")
    return found


def read_latencies(path):
    """Least and greatest clock arrival over the clocks of a latency report, for each edge."""
    found = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"(rise|fall) -> (rise|fall)", line.strip()):
                edge = line.split()[0]
            match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*$", line)
            if match and edge:
                low, high = float(match[1]), float(match[2])
                before = found.get(edge, (low, high))
                found[edge] = (min(before[0], low), max(before[1], high))
    if set(found) != {"rise", "fall"}:
        raise ValueError(f"{path} gives no rise and fall latency")
    return found


def views_check(args):
    os.makedirs(args.out, exist_ok=True)
    rows = []
    failed = False
    for mode, inputs, outputs in args.ports:
        for corner in args.corners:
            view_path = os.path.join(args.views, f"{args.top}_{mode}_{corner}.lib")
            sdc_path = os.path.join(args.views, f"views_{mode}_{corner}.sdc")
            print(f"views check: {mode} {corner}, {view_path} against the routed block")
            missing = [path for path in (view_path, sdc_path) if not os.path.isfile(path)]
            if missing:
                print(f"  missing {', '.join(missing)}")
                rows.append([mode, corner, "view", "", "", "", "", "", "FAIL"])
                failed = True
                continue
            reports = os.path.join(args.out, f"{mode}_{corner}")
            shutil.rmtree(reports, ignore_errors=True)
            environment = {"MODE": mode, "CORNER": corner, "SDC": sdc_path, "FINAL_DB": args.db, "SPEF": args.spef,
                           "OUT_DIR": reports, "INPUTS": inputs, "OUTPUTS": outputs, "CLOCKS": " ".join(args.clocks)}
            text = run_session(args.tool, args.script, environment, os.path.join(args.out, f"{mode}_{corner}.log"),
                               f"{mode} {corner}")
            if text is None:
                rows.append([mode, corner, "session", "", "", "", "", "", "FAIL"])
                failed = True
                continue
            with open(sdc_path) as handle:
                load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", handle.read(), re.M)
            try:
                if not load:
                    raise ValueError(f"{sdc_path} sets no load on all outputs")
                view = View(view_path)
                if view.cell != args.top or view.name != f"{args.top}_{mode}_{corner}":
                    raise ValueError(f"{view_path} holds cell {view.cell} of library {view.name}")
                measured = measure(view, reports, mode, corner, inputs.split(), outputs.split(), args.clocks,
                                   float(load[1]))
            except (OSError, ValueError, KeyError, IndexError) as error:
                print(f"  can't compare: {error}")
                rows.append([mode, corner, "compare", "", "", "", "", "", "FAIL"])
                failed = True
                continue
            for item, arc, model, block, safe_side in measured:
                difference = model - block
                limit = args.pessimism if difference * safe_side > 0 else args.tolerance
                good = abs(difference) <= limit
                failed |= not good
                rows.append([mode, corner, item, arc, f"{model:.2f}", f"{block:.2f}", f"{difference:+.2f}",
                             f"{limit:g}", "pass" if good else "FAIL"])
    print()
    print_table(["mode", "corner", "port", "arc", "view_ps", "block_ps", "difference_ps", "limit_ps", "result"],
                rows, args.table)
    print(f"views check: {'FAIL' if failed else 'PASS'}, {len(rows)} arcs of {len(args.ports) * len(args.corners)} "
          "views against the routed block")
    return int(failed)


def measure(view, reports, mode, corner, inputs, outputs, clocks, load):
    """(port, arc, view value, block value, side) for every compared arc, in ps.

    The side is the sign of a difference that makes the view pessimistic, or 0 where neither is.
    """
    found = []
    ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}

    def report(check, port):
        tag = port.replace("[", "_").replace("]", "")
        return read_path(os.path.join(reports, f"{mode}_{corner}_{check}_{tag}.rpt"))

    # Setup and hold at the inputs
    # The view's checks leave out the clock uncertainty, which the top gives its own clocks, and the common
    # clock path with the reference pin, which the view can't know.
    for port in inputs:
        for check in ("setup", "hold"):
            path = report(check, port)
            if len(path["edges"]) != 2 or "port_arrival" not in path or path.get("capture_pin") is None:
                raise ValueError(f"the {check} report from {port} is not an input to a register")
            clock, edge = path["edges"][1]
            timings = view.timings(port, f"{check}_rising", clock)
            if len(timings) != 1:
                raise ValueError(f"{len(timings)} {check} arcs from {clock} at {port}")
            model = view.value(timings[0], ("rise_constraint", "fall_constraint"), ideal, max)
            data = path["data_arrival"] - path["port_arrival"]
            latency = path["capture_pin"] - edge
            block = data - path["library"] - latency if check == "setup" else latency + path["library"] - data
            found.append((port, f"{check} to {clock}", model, block, 1))

    # Clock to output, latest and earliest
    # The view holds the early arcs in the groups with an sdf_cond, and indexes them by the whole load on the
    # port, its own pin capacitance included.
    for port in outputs:
        for check in ("late", "early"):
            path = report(check, port)
            clock, edge = path["edges"][0]
            timings = [timing for timing in view.timings(port, "rising_edge", clock)
                       if ("sdf_cond" in timing[2]) == (check == "early")]
            if len(timings) != 1:
                raise ValueError(f"{len(timings)} {check} arcs from {clock} to {port}")
            loaded = ideal | {"total_output_net_capacitance": load + float(view.pins[port][2]["capacitance"])}
            model = view.value(timings[0], ("cell_rise", "cell_fall"), loaded, max if check == "late" else min)
            side = 1 if check == "late" else -1
            found.append((port, f"{check} from {clock}", model, path["data_arrival"] - edge, side))

    # Clock insertion at each clock pin
    for clock in clocks:
        latencies = read_latencies(os.path.join(reports, f"{mode}_{corner}_latency_{clock}.rpt"))
        for check, pick, side in (("min", min, 0), ("max", max, 1)):
            timings = view.timings(clock, f"{check}_clock_tree_path")
            if len(timings) != 1:
                raise ValueError(f"{len(timings)} {check} clock tree arcs at {clock}")
            for edge in ("rise", "fall"):
                model = view.value(timings[0], (f"cell_{edge}",), ideal, pick)
                found.append((clock, f"{check} insertion, {edge}", model, latencies[edge][side], 0))
    return found


# Hand-off folder

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder(args):
    entries = [dict(zip(("path", "view", "mode", "corner", "target"), entry)) for entry in args.file]

    # Take a folder name after '=', where two inputs share a file name
    for entry in entries:
        path, _, name = entry["path"].partition("=")
        entry["path"], entry["name"] = path, name or os.path.basename(path)

    # Check every input before the folder is touched
    missing = [entry["path"] for entry in entries if not os.path.isfile(entry["path"])]
    for path in missing:
        print(f"handoff: missing {path}")
    names = [entry["name"] for entry in entries]
    doubles = sorted({name for name in names if names.count(name) > 1})
    for name in doubles:
        print(f"handoff: two inputs are named {name}")
    if missing or doubles:
        print(f"handoff: FAIL, {len(missing)} inputs missing, {len(doubles)} names taken twice")
        return 1

    # Check that each target's files are newer than what they were made from
    older = []
    for source, target in args.made_after:
        for entry in entries:
            if entry["target"] == target and os.path.getmtime(entry["path"]) < os.path.getmtime(source):
                older.append(entry["path"])
                print(f"handoff: {entry['path']} is older than {source}, run make {target} again")
    if older:
        print(f"handoff: FAIL, {len(older)} inputs older than the layout")
        return 1

    # Check that the sign-off report is of the files as they are now
    stale = []
    for signoff_report in args.signoff_report:
        with open(signoff_report) as handle:
            report = json.load(handle)
        recorded = report.get("inputs", {})
        for path, digest in sorted(recorded.items()):
            if not os.path.isfile(path) or sha256(path) != digest:
                stale.append(path)
                print(f"handoff: {path} changed after the sign-off run of {signoff_report}")
        print(f"handoff: {signoff_report}: sign-off verdict {report.get('verdict')}, "
              f"{len(recorded) - len([path for path in recorded if path in stale])} of {len(recorded)} "
              "recorded inputs unchanged")
    if stale:
        print(f"handoff: FAIL, the sign-off report is of another state of {len(stale)} files")
        return 1

    # Copy into a fresh folder, then put it in place
    # The files are copied, not linked, so that a build that rewrites a file in place can't change the hand-off
    # under its manifest.
    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for entry in entries:
        name = entry["name"]
        shutil.copy2(entry["path"], os.path.join(staging, name))
        digest = sha256(os.path.join(staging, name))
        rows.append([name, entry["view"], entry["mode"], entry["corner"], digest, entry["target"], entry["path"]])
        print(f"handoff: {name:<34} {os.path.getsize(entry['path']) / 1e6:8.1f} MB  from {entry['path']}")
    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as handle:
        handle.write(f"# written by scripts/handoff.py for {args.top}\n")
        handle.write("file\tview\tmode\tcorner\tsha256\ttarget\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"handoff: PASS, {len(rows)} files and MANIFEST.tsv in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off checks and folder")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("sdc-check", help="time the stand-alone constraints against the project's")
    check.add_argument("--tool", required=True, help="timer command line, without the script")
    check.add_argument("--script", default="flow/handoff_timing.tcl")
    check.add_argument("--netlist", required=True)
    check.add_argument("--spef", required=True)
    check.add_argument("--case", nargs=5, action="append", required=True,
                       metavar=("MODE", "CORNER", "GRADE", "PROJECT", "STANDALONE"))
    check.add_argument("--tolerance", type=float, default=0.5, help="ps")
    check.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    check.add_argument("--out", required=True, help="folder for the session logs")
    check.add_argument("--table", required=True)
    check.set_defaults(run=sdc_check)

    views = commands.add_parser("views-check", help="compare the Liberty views with the routed block")
    views.add_argument("--tool", required=True, help="timer command line, without the script")
    views.add_argument("--script", default="flow/views_check.tcl")
    views.add_argument("--top", required=True)
    views.add_argument("--db", required=True)
    views.add_argument("--spef", required=True)
    views.add_argument("--views", required=True, help="folder of the views and their constraints")
    views.add_argument("--ports", nargs=3, action="append", required=True, metavar=("MODE", "INPUTS", "OUTPUTS"))
    views.add_argument("--clocks", nargs="+", required=True)
    views.add_argument("--corners", nargs="+", default=["slow", "fast"])
    views.add_argument("--tolerance", type=float, default=2.0, help="ps, for a view more optimistic than the block")
    views.add_argument("--pessimism", type=float, default=5.0, help="ps, for a view more pessimistic than the block")
    views.add_argument("--out", required=True, help="folder for the session logs and reports")
    views.add_argument("--table", required=True)
    views.set_defaults(run=views_check)

    handoff = commands.add_parser("folder", help="gather the hand-off folder and its manifest")
    handoff.add_argument("--top", required=True)
    handoff.add_argument("--out", required=True)
    handoff.add_argument("--file", nargs=5, action="append", default=[],
                         metavar=("PATH", "VIEW", "MODE", "CORNER", "TARGET"))
    handoff.add_argument("--signoff-report", action="append", default=[],
                         help="report.json of a sign-off run, whose recorded inputs must all be unchanged; once a run")
    handoff.add_argument("--made-after", nargs=2, action="append", default=[], metavar=("FILE", "TARGET"),
                         help="the files of TARGET must be newer than FILE")
    handoff.set_defaults(run=folder)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
