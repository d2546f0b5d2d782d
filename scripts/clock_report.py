#!/usr/bin/env python3
"""Clock insertion and skew at both corners."""

import argparse
import csv
import os
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk_adc", "clk_h", "clk_q", "clk_bb")
CROSSINGS = (("clk_adc", "clk_h"), ("clk_adc", "clk_q"), ("clk_h", "clk_q"))
COLUMNS = ("corner", "item", "clock", "pins", "min_ps", "mean_ps", "max_ps", "skew_ps", "limit_ps", "result",
           "first_pin", "second_pin", "detail")


def corner_libraries(corner):
    # The flow's libraries are the slow corner's; the fast set has the same files at FF
    slow = os.environ.get("LIBRARIES", "").split()
    if not slow:
        raise ValueError("LIBRARIES is not set to the flow's slow-corner Liberty files")
    libraries = slow if corner == "slow" else [path.replace("_SS_", "_FF_") for path in slow]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise ValueError(f"no {corner}-corner Liberty file {missing[0]}")
    return libraries


def run_corner(script, corner, args, report, log):
    environment = dict(os.environ, CORNER=corner, REPORT=report, DEF=args.def_file, SDC=args.sdc,
                       LIBRARIES=" ".join(corner_libraries(corner)), SPEF=getattr(args, f"spef_{corner}") or "")
    command = shlex.split(args.openroad) + [script]
    print(f"{os.path.basename(script)}: {corner} corner, log in {log}", flush=True)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"  {corner}-corner session stopped after {args.timeout} s")
            return 1
    with open(log) as output:
        for line in output:
            if line.startswith(("clocks:", "crossings:", "Error")):
                print(f"  {line.rstrip()}")
    return status


def parasitics_note(args):
    slow, fast = args.spef_slow, args.spef_fast
    if not slow and not fast:
        return "Both corners use placement estimates of the wires, since no extraction was given."
    if slow and fast and os.path.realpath(slow) == os.path.realpath(fast):
        return (f"Both corners read the same extraction, {os.path.basename(slow)}, because the ASAP7 platform "
                f"has one RC set, so the corners differ in cell delay only.")
    def source(path):
        return f"the extraction {os.path.basename(path)}" if path else "placement estimates"
    return f"The slow corner reads {source(slow)} and the fast corner {source(fast)}."


def add_arguments(parser):
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
    parser.add_argument("--spef-slow", help="extracted parasitics for the SS corner (default: placement estimates)")
    parser.add_argument("--spef-fast", help="extracted parasitics for the FF corner (default: placement estimates); "
                        "ASAP7 has one RC set, so give both corners the same SPEF")
    parser.add_argument("--out", default="build/checks/clocks", help="folder for logs and tables")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 4",
                        help="timing session command")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for each corner's session")


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise ValueError(f"{path} has the columns {reader.fieldnames}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise ValueError(f"{path}:{number} does not have the {len(COLUMNS)} columns of the header")
        for key in ("min_ps", "mean_ps", "max_ps", "skew_ps", "limit_ps"):
            if row[key]:
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise ValueError(f"{path}:{number} has {key} '{row[key]}'") from None
        row["pins"] = int(row["pins"])
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def register(pin):
    return f"``{pin.rpartition('/')[0] or pin}``"


def tied_counts(rows):
    counts = {}
    for corner in CORNERS:
        for row in rows.get(corner, []):
            if row["item"] == "tied":
                counts[corner] = row["pins"]
    return counts


def tied_text(counts):
    if set(counts) == set(CORNERS) and len(set(counts.values())) == 1:
        return f"{counts['slow']} at both corners"
    return " and ".join(f"{counts[corner] if corner in counts else 'no count'} at {CORNER_NAMES[corner]}"
                        for corner in CORNERS)


def write_report(path, args, rows):
    items = {}
    for corner in CORNERS:
        for row in rows.get(corner, []):
            items[(corner, row["item"], row["clock"])] = row
    problems = []

    # Insertion and skew per clock
    insertion_rows = []
    skew_rows = []
    skew_limit = None
    for clock in CLOCKS:
        cells = [clock, ""]
        skew_cells = [clock]
        insertion_failed = skew_failed = False
        limit = ""
        for corner in CORNERS:
            row = items.get((corner, "insertion", clock))
            skew = items.get((corner, "skew", clock))
            if not row or not skew:
                cells += ["no figure"] * 3
                skew_cells.append("no figure")
                insertion_failed = skew_failed = True
                problems.append(f"no insertion or skew of {clock} at {CORNER_NAMES[corner]}")
                continue
            cells[1] = str(row["pins"])
            cells += [f"{row[key]:.1f}" for key in ("min_ps", "mean_ps", "max_ps")]
            skew_cells.append(f"{skew['skew_ps']:.1f}")
            limit = f"{row['limit_ps']:.0f}"
            skew_limit = skew["limit_ps"]
            if row["result"] != "pass":
                insertion_failed = True
                problems.append(f"{clock} insertion {row['max_ps']:.1f} ps at {CORNER_NAMES[corner]}, "
                                f"latest at {register(row['second_pin'])}")
            if skew["result"] != "pass":
                skew_failed = True
                problems.append(f"{clock} skew {skew['skew_ps']:.1f} ps at {CORNER_NAMES[corner]}, "
                                f"from {register(skew['first_pin'])} to {register(skew['second_pin'])}")
        insertion_rows.append(cells + [limit, "FAIL" if insertion_failed else "pass"])
        skew_rows.append(skew_cells + ["FAIL" if skew_failed else "pass"])

    # Worst pair of each two related clocks, over both directions
    crossing_rows = []
    for first, second in CROSSINGS:
        for corner in CORNERS:
            directions = [items.get((corner, "crossing", f"{launch}>{capture}"))
                          for launch, capture in ((first, second), (second, first))]
            if None in directions:
                problems.append(f"no crossing figures for {first} and {second} at {CORNER_NAMES[corner]}")
                crossing_rows.append([f"{first}, {second}", CORNER_NAMES[corner], "no figure", "", "", "", ""])
                continue
            pairs = sum(row["pins"] for row in directions)
            named = [row for row in directions if row["first_pin"]]
            if not named:
                problems.append(f"no register pair joins {first} and {second} at {CORNER_NAMES[corner]}")
                crossing_rows.append([f"{first}, {second}", CORNER_NAMES[corner], "0", "", "", "", ""])
                continue
            worst = max(named, key=lambda row: abs(row["skew_ps"]))
            result = "pass" if all(row["result"] == "pass" for row in directions) else "FAIL"
            if result != "pass":
                problems.append(f"{worst['clock'].replace('>', ' to ')} skew {worst['skew_ps']:+.1f} ps "
                                f"at {CORNER_NAMES[corner]}")
            crossing_rows.append([f"{first}, {second}", CORNER_NAMES[corner], str(pairs), f"{worst['skew_ps']:+.1f}",
                                  register(worst["first_pin"]), register(worst["second_pin"]), result])

    # Failures the session found before measuring
    for corner in CORNERS:
        for row in rows.get(corner, []):
            if row["item"] == "tree":
                problems.append(f"{row['clock']} at {CORNER_NAMES[corner]}: {row['detail']}")

    # Clock pins that a tie cell drives
    tied = tied_counts(rows)
    for corner in CORNERS:
        if corner not in tied:
            problems.append(f"no count of the tie-driven register clock pins at {CORNER_NAMES[corner]}")

    limit_text = f"{skew_limit:.0f} ps" if skew_limit is not None else "its limit"
    lines = [f".. Generated by scripts/{os.path.basename(__file__)}.", "",
             "Clock report", "============", ""]
    lines += [f"The layout {os.path.basename(args.def_file)} is timed with {args.sdc} in one session for each "
              f"corner, with the SS Liberty files at the slow corner and the FF files at the fast one. "
              f"{parasitics_note(args)} The clocks are propagated through the built tree and the derates are "
              f"taken off, so that arrivals at the two ends of a pair compare like with like.", ""]
    lines += ["Insertion is the latest rising clock arrival at a register clock pin, counted from the clk_adc or "
              "clk_bb input port. For clk_h and clk_q it includes the divider gate. A register that both clk_adc "
              "and a divided clock reach is counted with the divided clock. All figures are in picoseconds.", ""]
    lines += [f"Register clock pins that a tie cell drives, those of the unused spare flip-flops, are on no tree "
              f"and are left out: {tied_text(tied)}.", ""]
    lines += ["Insertion", "---------", ""]
    lines += table(["Clock", "Registers", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max", "Limit",
                    "Result"],
                   insertion_rows)
    lines += ["Skew within each clock", "----------------------", ""]
    lines += [f"Skew is the spread of the insertion over a clock's registers, and must be at most {limit_text}. "
              f"The same limit holds at the crossing pairs below.", ""]
    lines += table(["Clock", "Skew, SS", "Skew, FF", "Result"], skew_rows)
    lines += ["Skew at crossing register pairs", "-------------------------------", ""]
    lines += ["A crossing pair is a launch register and a capture register that a timed path joins between two "
              "of clk_adc, clk_h and clk_q, in either direction. Its skew is the capture register's insertion "
              "less the launch register's. The table gives the pair of largest magnitude. Clock gate enables "
              "are left out, because the gate sits above the tree it drives and the gating check times them.", ""]
    lines += table(["Clocks", "Corner", "Register pairs", "Worst skew", "Launch register", "Capture register",
                    "Result"], crossing_rows)
    if problems:
        lines += ["Open items", "----------", ""] + [f"- {problem}" for problem in problems] + [""]

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"clock report: written to {path}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at the slow and fast corners")
    add_arguments(parser)
    parser.add_argument("report", nargs="?", help="reStructuredText file to write (default: clock_report.rst in --out)")
    args = parser.parse_args()
    report = args.report or os.path.join(args.out, "clock_report.rst")

    # Drop the last run's report so that a failed run leaves none behind
    if os.path.exists(report):
        os.remove(report)
    for path in (args.def_file, args.sdc):
        if not os.path.isfile(path):
            print(f"clock report: FAIL, missing input {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # Time each corner in its own session
    failed = []
    rows = {}
    for corner in CORNERS:
        table_file = os.path.join(args.out, f"clocks_{corner}.tsv")
        if os.path.exists(table_file):
            os.remove(table_file)
        try:
            status = run_corner(os.path.join(SCRIPTS, "clock_report.tcl"), corner, args, table_file,
                                os.path.join(args.out, f"clocks_{corner}.log"))
        except (ValueError, OSError) as error:
            print(f"clock report: FAIL, {error}")
            return 1
        if status != 0:
            failed.append(corner)
        if not os.path.exists(table_file):
            print(f"clock report: FAIL, the {corner}-corner session wrote no table")
            return 1
        try:
            rows[corner] = read_table(table_file)
        except ValueError as error:
            print(f"clock report: FAIL, {error}")
            return 1

    problems = write_report(report, args, rows)
    print(f"clock report: register clock pins driven by a tie cell, left out: {tied_text(tied_counts(rows))}")
    for problem in problems:
        print(f"  {problem.replace('``', '')}")
    if failed or problems:
        sessions = f", the session failed at {' and '.join(CORNER_NAMES[corner] for corner in failed)}" if failed else ""
        print(f"clock report: FAIL, {len(problems)} open items in {report}{sessions}")
        return 1
    print("clock report: PASS at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
