#!/usr/bin/env python3
"""Worst path of every timing path group of a routed layout, at one speed grade, in both modes and corners."""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
import threading
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLOCKS = ("clk_adc", "clk_h", "clk_q", "clk_bb", "none")
KINDS = ("clock", "clock gating", "path delay", "recovery/removal", "inferred gating", "unconstrained")
COLUMNS = ("kind", "mode", "corner", "group", "sta_group", "launch", "capture", "setup_ps", "setup_endpoints",
           "hold_ps", "hold_endpoints", "setup_start", "setup_end", "setup_depth", "setup_vt", "setup_wire_pct",
           "hold_start", "hold_end", "hold_depth", "hold_vt", "hold_wire_pct", "detail")
VT_NAMES = ("R", "L", "SL", "other")
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


class Failure(Exception):
    """A session, a table or an input that stops the run."""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the routed block (final.v)")
    parser.add_argument("--spef-slow", required=True, help="extracted parasitics for the SS corner")
    parser.add_argument("--spef-fast", required=True, help="extracted parasitics for the FF corner")
    parser.add_argument("--grade", required=True, choices=("1", "2"), help="speed grade that func.sdc times")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs, tables and Liberty copies")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--run", required=True, help="run name for the table's heading line")
    parser.add_argument("--tool", default="openroad -exit -no_init -no_splash -threads 1",
                        help="timer command, to which the session script is appended")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once (at most 4)")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for each session")
    return parser.parse_args()


def check_inputs(args):
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set, and the Liberty files are found under it")
    for label, path in (("netlist", args.netlist), ("SS parasitics", args.spef_slow),
                        ("FF parasitics", args.spef_fast)):
        if not os.path.isfile(path):
            raise Failure(f"missing {label} {path}")
        if os.path.getsize(path) == 0:
            raise Failure(f"empty {label} {path}")
    for mode in MODES:
        sdc = os.path.join(PROJECT, "constraints", f"{mode}.sdc")
        if not os.path.isfile(sdc):
            raise Failure(f"missing constraints {sdc}")
    if not 1 <= args.jobs <= 4:
        raise Failure(f"--jobs {args.jobs}: give 1 to 4 sessions at once")


def run_session(args, mode, corner):
    """One timer session; returns the table it wrote."""
    name = f"{mode}_{corner}"
    table = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    for path in (table, table + ".part"):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, NETLIST=os.path.abspath(args.netlist),
                       SPEF=os.path.abspath(args.spef_slow if corner == "SS" else args.spef_fast),
                       SDC=os.path.join(PROJECT, "constraints", f"{mode}.sdc"), MODE=mode, CORNER=corner,
                       GRADE=args.grade, TSV=os.path.abspath(table), WORK=os.path.abspath(os.path.join(args.out, name)))
    command = shlex.split(args.tool) + [os.path.join(SCRIPTS, "path_groups.tcl")]
    say(f"path groups: {mode} {corner} started, log in {log}")
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout, cwd=PROJECT).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the {mode} {corner} session was stopped after {args.timeout} s") from None
        except OSError as error:
            raise Failure(f"the {mode} {corner} session could not start: {error}") from None
    seconds = time.monotonic() - started
    if status != 0:
        reasons = []
        with open(log, errors="replace") as output:
            for line in output:
                if line.startswith(("path groups: FAIL", "Error", "[ERROR")):
                    reasons.append(line.strip())
        detail = f": {reasons[-1]}" if reasons else ""
        raise Failure(f"the {mode} {corner} session ended with status {status} after {seconds:.0f} s{detail} "
                      f"(log {log})")
    say(f"path groups: {mode} {corner} finished in {seconds:.0f} s")
    return table


def number(text, path, line, column, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise Failure(f"{path}:{line} has {column} '{text}', which is no number") from None
    if not math.isfinite(value):
        raise Failure(f"{path}:{line} has {column} '{text}', which is no finite number")
    return value


def read_table(path, mode, corner):
    """The rows of one session's table, checked field by field."""
    if not os.path.isfile(path):
        raise Failure(f"the {mode} {corner} session wrote no table {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"the {mode} {corner} table {path} is empty")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise Failure(f"{path}:1 does not start with the header of {len(COLUMNS)} columns")
    rows = []
    ended = False
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number_} has {len(fields)} fields, not {len(COLUMNS)}")
        if ended:
            raise Failure(f"{path}:{number_} follows the end line")
        row = dict(zip(COLUMNS, fields))
        if (row["mode"], row["corner"]) != (mode, corner):
            raise Failure(f"{path}:{number_} is for {row['mode']} {row['corner']}, not {mode} {corner}")
        if row["kind"] == "end":
            ended = True
            row["note"] = row["detail"]
            tied = re.search(r"(\d+) register clock pins driven by a tie cell left out", row["detail"])
            if not tied:
                raise Failure(f"{path}:{number_} gives no count of the register clock pins driven by a tie cell")
            row["tied"] = int(tied.group(1))
            rows.append(row)
            continue
        if row["kind"] not in KINDS:
            raise Failure(f"{path}:{number_} has the kind '{row['kind']}'")
        if row["kind"] != "unconstrained" and (row["launch"] or row["capture"]):
            for column in ("launch", "capture"):
                if row[column] not in CLOCKS:
                    raise Failure(f"{path}:{number_} has the {column} clock '{row[column]}'")
        if row["kind"] == "unconstrained":
            if any(row[f"{side}_{column}"] for side in ("setup", "hold") for column in ("ps", "endpoints")):
                raise Failure(f"{path}:{number_} gives figures for the unconstrained paths, which are not timed")
            row.update(setup_ps=None, hold_ps=None, setup_endpoints=None, hold_endpoints=None)
            rows.append(row)
            continue
        for side in ("setup", "hold"):
            row[f"{side}_endpoints"] = number(row[f"{side}_endpoints"], path, number_, f"{side}_endpoints", int)
            value = row[f"{side}_ps"]
            row[f"{side}_ps"] = number(value, path, number_, f"{side}_ps") if value else None
            if (row[f"{side}_ps"] is None) != (row[f"{side}_endpoints"] == 0):
                raise Failure(f"{path}:{number_} has {side} slack '{value}' over {row[f'{side}_endpoints']} endpoints")
            if row[f"{side}_ps"] is not None:
                if not row[f"{side}_start"] or not row[f"{side}_end"]:
                    raise Failure(f"{path}:{number_} has a {side} slack and no {side} path")
                row[f"{side}_depth"] = number(row[f"{side}_depth"], path, number_, f"{side}_depth", int)
                parts = row[f"{side}_vt"].split("/")
                if len(parts) != len(VT_NAMES):
                    raise Failure(f"{path}:{number_} has the {side} Vt mix '{row[f'{side}_vt']}'")
                row[f"{side}_vt"] = dict(zip(VT_NAMES, (number(part, path, number_, f"{side}_vt", int)
                                                         for part in parts)))
                share = row[f"{side}_wire_pct"]
                row[f"{side}_wire_pct"] = number(share, path, number_, f"{side}_wire_pct") if share else None
        rows.append(row)
    if not ended:
        raise Failure(f"{path} has no end line, so the session did not finish it")
    if not any(row["kind"] == "clock" for row in rows):
        raise Failure(f"{path} has no clock group")
    return rows


def register(pin):
    """The instance of a register pin, or the port."""
    return pin.rpartition("/")[0] or pin


def slack_text(value):
    return "" if value is None else f"{value:+.1f}"


def count_text(value):
    return "" if value is None else str(value)


def vt_text(mix):
    text = f"{mix['R']}/{mix['L']}/{mix['SL']}"
    return text + (f" +{mix['other']} macro" if mix["other"] else "")


def path_cells(row, side):
    if row[f"{side}_ps"] is None:
        return ["", "", "", ""]
    share = row[f"{side}_wire_pct"]
    return [f"``{register(row[side + '_start'])}`` to ``{row[side + '_end']}``", str(row[f"{side}_depth"]),
            vt_text(row[f"{side}_vt"]), "" if share is None else f"{share:.1f}%"]


def order(row):
    kind = KINDS.index(row["kind"])
    return (MODES.index(row["mode"]), CORNERS.index(row["corner"]), kind,
            CLOCKS.index(row["launch"]) if row["launch"] in CLOCKS else 9,
            CLOCKS.index(row["capture"]) if row["capture"] in CLOCKS else 9, row["group"])


def group_label(row):
    if row["kind"] == "unconstrained":
        return "unconstrained (no required time, not timed)"
    if not row["launch"]:
        names = {"recovery/removal": "recovery/removal", "inferred gating": "inferred clock gating"}
        return f"{names.get(row['kind'], row['kind'])} (timer group '{row['sta_group']}')"
    return row["group"]


def write_table(path, args, tables):
    rows = sorted((row for rows in tables.values() for row in rows if row["kind"] != "end"), key=order)
    notes = {key: next(row["note"] for row in rows_ if row["kind"] == "end") for key, rows_ in tables.items()}
    heading = f"Path groups of {args.run} at speed grade {args.grade}"
    lines = [f".. Generated by scripts/{os.path.basename(__file__)}.", "", heading, "=" * len(heading), ""]
    if len(set(notes.values())) == 1:
        sessions = f"Every session: {next(iter(notes.values()))}."
    else:
        sessions = "Sessions: " + "; ".join(f"{mode} {corner}: {note}" for (mode, corner), note in notes.items()) + "."
    lines += [f"The netlist {args.netlist} is timed with constraints/func.sdc (GRADE={args.grade}) and "
              f"constraints/shift.sdc (which has no grade), one session for each mode and corner, with "
              f"{args.spef_slow} at SS and {args.spef_fast} at FF. {sessions}", ""]
    lines += ["A group is a launch and capture clock pair of one kind of check: clock (setup and hold of registers, "
              "macros and ports, a port with the clock of its delay), clock gating (the enables of ICG cells), path "
              "delay (set_max_delay bounds, which the timer groups apart) and recovery/removal. Slack is in "
              "picoseconds over the endpoints of the group. Depth counts the combinational cell arcs of the worst "
              "path's data part, without the launching register; Vt gives its cells, the launching register "
              "included, as RVT/LVT/SLVT; wire is the interconnect share of the data path delay from the launch "
              "clock pin (or input port) to the endpoint.", ""]
    header = ["Mode", "Corner", "Group", "Setup", "Endpoints", "Hold", "Endpoints", "Worst setup path", "Depth",
              "Vt", "Wire", "Worst hold path", "Depth", "Vt", "Wire"]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + [[row["mode"], row["corner"], group_label(row), slack_text(row["setup_ps"]),
                              count_text(row["setup_endpoints"]), slack_text(row["hold_ps"]),
                              count_text(row["hold_endpoints"])]
                             + path_cells(row, "setup") + path_cells(row, "hold") for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    lines.append("")
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    args = parse_arguments()
    if os.path.exists(args.table):
        os.remove(args.table)
    try:
        check_inputs(args)
        os.makedirs(args.out, exist_ok=True)
        sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
        tables = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_session, args, mode, corner): (mode, corner) for mode, corner in sessions}
            errors = []
            for future in concurrent.futures.as_completed(futures):
                mode, corner = futures[future]
                try:
                    table = future.result()
                    tables[(mode, corner)] = read_table(table, mode, corner)
                except Failure as error:
                    say(f"path groups: {mode} {corner} failed: {error}")
                    errors.append(error)
            if errors:
                raise Failure(f"{len(errors)} of {len(sessions)} sessions failed; the first: {errors[0]}")
        tables = {key: tables[key] for key in sessions}
        write_table(args.table, args, tables)
    except Failure as error:
        print(f"path groups: FAIL, {error}", flush=True)
        return 1
    for (mode, corner), rows in tables.items():
        negative = [row for row in rows if row["kind"] != "end"
                    and any(row[f"{side}_ps"] is not None and row[f"{side}_ps"] < 0 for side in ("setup", "hold"))]
        setups = [row["setup_ps"] for row in rows if row["kind"] not in ("end", "unconstrained")
                  and row["setup_ps"] is not None]
        holds = [row["hold_ps"] for row in rows if row["kind"] not in ("end", "unconstrained")
                 and row["hold_ps"] is not None]
        timed = [row for row in rows if row["kind"] not in ("end", "unconstrained")
                 and (row["setup_endpoints"] or row["hold_endpoints"])]
        tied = next(row["tied"] for row in rows if row["kind"] == "end")
        say(f"path groups: {mode} {corner}: {len(timed)} groups with paths, worst setup {min(setups):+.1f} ps, "
            f"worst hold {min(holds):+.1f} ps, {len(negative)} groups negative, "
            f"{tied} register clock pins driven by a tie cell left out"
            + "".join(f"\n  {row['group']}: setup {slack_text(row['setup_ps'])} ps, hold {slack_text(row['hold_ps'])} ps"
                      for row in negative))
    print(f"path groups: table written to {args.table}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
