#!/usr/bin/env python3
"""Crossing report among clk_adc, clk_h and clk_q."""

import argparse
import csv
import glob
import os
import re
import sys

from clock_report import CORNERS, SCRIPTS, add_arguments, parasitics_note, run_corner, table, tied_text

RELATED = ("clk_adc", "clk_h", "clk_q")
ENABLE = re.compile(r"\benable\s+([A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*)", re.IGNORECASE)


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def rtl_identifiers(patterns):
    names = set()
    for pattern in patterns:
        for path in glob.glob(pattern):
            with open(path) as source:
                names.update(re.findall(r"[A-Za-z_]\w*", source.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description="Paths, slack and exceptions among the related clocks")
    add_arguments(parser)
    parser.add_argument("--rtl", action="append", default=None, help="RTL sources for the enables (glob)")
    parser.add_argument("report", help="reStructuredText file to write")
    args = parser.parse_args()
    args.out = args.out if args.out != "build/checks/clocks" else "build/checks/crossings"

    # Drop the last run's report so that a failed run leaves none behind
    if os.path.exists(args.report):
        os.remove(args.report)
    for path in [args.def_file] + args.sdc.split():
        if not os.path.isfile(path):
            print(f"crossing report: FAIL, missing input {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # Time each corner in its own session
    rows = {}
    for corner in CORNERS:
        table_file = os.path.join(args.out, f"crossings_{corner}.tsv")
        if os.path.exists(table_file):
            os.remove(table_file)
        try:
            status = run_corner(os.path.join(SCRIPTS, "crossing_report.tcl"), corner, args, table_file,
                                os.path.join(args.out, f"crossings_{corner}.log"))
        except (ValueError, OSError) as error:
            print(f"crossing report: FAIL, {error}")
            return 1
        if os.path.exists(table_file):
            rows[corner] = read_rows(table_file)
            stopped = [row for row in rows[corner] if row["kind"] == "ideal"]
            if stopped:
                print(f"crossing report: FAIL, {stopped[0]['detail']}")
                return 1
        if status != 0 or not os.path.exists(table_file):
            print(f"crossing report: FAIL, the {corner}-corner session did not finish")
            return 1
        if not any(row["kind"] == "group" for row in rows[corner]):
            print(f"crossing report: FAIL, the {corner}-corner table has no path group")
            return 1

    problems = []

    # Path groups by launch and capture clock
    groups = {}
    for corner in CORNERS:
        for row in rows[corner]:
            if row["kind"] == "group":
                groups.setdefault((row["launch"], row["capture"]), {})[corner] = row
    group_rows = []
    for launch in RELATED:
        for capture in RELATED:
            figures = groups.get((launch, capture))
            if not figures or set(figures) != set(CORNERS):
                problems.append(f"no figures for {launch} to {capture}")
                continue
            kind = "reference" if launch == capture else "crossing"
            cells = [launch, capture, kind, figures["slow"]["setup_endpoints"]]
            for corner in CORNERS:
                cells += [figures[corner]["setup_ps"] or "no path", figures[corner]["hold_ps"] or "no path"]
            group_rows.append(cells)

    # Unconstrained endpoints
    unconstrained = sorted({(row["capture"], row["detail"]) for corner in CORNERS for row in rows[corner]
                            if row["kind"] == "unconstrained"})
    if unconstrained:
        problems.append(f"{len(unconstrained)} unconstrained endpoints on the related clocks")

    # Exceptions and the enables their comments name
    known = rtl_identifiers(args.rtl or ["rtl/*.sv"])
    exceptions = []
    others = set()
    for row in rows["slow"]:
        if row["kind"] == "other_exception":
            others.add(row["detail"].partition(": ")[0])
        if row["kind"] != "exception":
            continue
        where, _, comment = row["detail"].partition(": ")
        match = ENABLE.search(comment)
        enable = match.group(1) if match else ""
        if not enable:
            problems.append(f"{where} has no enable in its comment")
            enable = "none given"
        elif enable.split(".")[-1] not in known:
            problems.append(f"{where} names {enable}, which the RTL does not hold")
        exceptions.append([where, row["launch"], row["capture"], enable, comment or "no comment"])

    # Clock pins that a tie cell drives
    tied = {}
    for corner in CORNERS:
        setting = next((row for row in rows[corner] if row["kind"] == "setting"), None)
        if setting is None or not setting["detail"].isdigit():
            problems.append(f"no count of the tie-driven register clock pins in the {corner}-corner table")
            continue
        tied[corner] = int(setting["detail"])
    tied_note = tied_text(tied)
    print(f"crossing report: register clock pins driven by a tie cell, left out of the tree check: {tied_note}")

    # Write the report
    setting = next(row for row in rows["slow"] if row["kind"] == "setting")
    title = f"Crossing report, speed grade {os.environ['GRADE']}" if os.environ.get("GRADE") else "Crossing report"
    lines = [f".. Generated by scripts/{os.path.basename(__file__)}.", "", title, "=" * len(title), ""]
    lines += [f"The layout {os.path.basename(args.def_file)} is timed with {', '.join(args.sdc.split())} "
              f"in one session for each corner, with the SS Liberty files at the slow corner and the FF files "
              f"at the fast one. {parasitics_note(args)} The clocks are {setting['launch']}. "
              f"Register clock pins that a tie cell drives, those of the unused spare flip-flops, are on no tree "
              f"and are left out of that decision ({tied_note}). "
              f"Slack is in picoseconds and includes the constraints' derates and uncertainty. "
              f"Endpoints count each register input once.", ""]
    lines += ["Path groups", "-----------", ""]
    lines += table(["Launch", "Capture", "Kind", "Endpoints", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"],
                   group_rows)
    lines += ["Unconstrained paths", "-------------------", ""]
    if unconstrained:
        lines += table(["Clock", "Endpoint"], [[clock, name] for clock, name in unconstrained])
    else:
        lines += ["No endpoint of clk_adc, clk_h or clk_q is unconstrained.", ""]
    lines += ["Exceptions", "----------", ""]
    if exceptions:
        lines += table(["Constraint", "Launch", "Capture", "Enable", "Comment"], exceptions)
    else:
        lines += ["The constraints hold no multicycle path, false path, delay bound or clock group among "
                  "clk_adc, clk_h and clk_q, so every path among them is timed with its default relationship.", ""]
    if others:
        lines += [f"The constraints hold {len(others)} other exceptions, each on a path from clk_bb, to clk_bb "
                  f"or from an asynchronous input, which this report leaves out.", ""]
    if problems:
        lines += ["Open items", "----------", ""] + [f"- {problem}" for problem in problems] + [""]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print(f"crossing report: written to {args.report}")

    if problems:
        print(f"crossing report: FAIL, {'; '.join(problems)}")
        return 1
    print("crossing report: PASS, no unconstrained path and no unexplained exception among the related clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
