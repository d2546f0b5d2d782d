#!/usr/bin/env python3
"""Clock insertion and skew at both corners."""

import argparse
import os
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")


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
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as output:
        for line in output:
            if line.startswith(("clocks:", "crossings:", "Error")):
                print(f"  {line.rstrip()}")
    return status


def add_arguments(parser):
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
    parser.add_argument("--spef-slow", help="extracted parasitics at maximum RC (default: placement estimates)")
    parser.add_argument("--spef-fast", help="extracted parasitics at minimum RC (default: placement estimates)")
    parser.add_argument("--out", default="build/checks/clocks", help="folder for logs and tables")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 4",
                        help="timing session command")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew at the slow and fast corners")
    add_arguments(parser)
    args = parser.parse_args()

    for path in (args.def_file, args.sdc):
        if not os.path.isfile(path):
            print(f"clock report: FAIL, missing input {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    failed = []
    for corner in CORNERS:
        try:
            status = run_corner(os.path.join(SCRIPTS, "clock_report.tcl"), corner, args,
                                os.path.join(args.out, f"clocks_{corner}.tsv"),
                                os.path.join(args.out, f"clocks_{corner}.log"))
        except (ValueError, OSError) as error:
            print(f"clock report: FAIL, {error}")
            return 1
        if status != 0:
            failed.append(corner)
    if failed:
        print(f"clock report: FAIL at the {' and '.join(failed)} corner")
        return 1
    print("clock report: PASS at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
