#!/usr/bin/env python3
# Top-level bench at both build sizes

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

from unit_benches import compare_pending, simulator_command

ROOT = pathlib.Path(__file__).resolve().parents[1]
SIZES = (1, 2)


def read_runs(design, runs_file):
    """Return (name, plusargs) for the sign-off's runs and then the runs listed in runs_file."""
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words).replace("test=", "", 1)
        runs.append((name, words))
    for number, line in enumerate(runs_file.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, *words = line.split()
        if not words or not all(word.startswith("+") for word in words):
            sys.exit(f"bench: FAIL, {runs_file.name} line {number} is not 'NAME +PLUSARG ...': {line}")
        runs.append((name, words))
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        sys.exit(f"bench: FAIL, a run name appears twice in design.json and {runs_file.name}")
    return runs


def read_pending(path):
    listed = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            if key.startswith("bench_"):
                listed[key] = reason.strip()
    return listed


def run(simulator, top, files, size, name, plusargs, out, timeout):
    """Run one bench run and return None for a pass or the reason it failed."""
    label = f"{name}_m{size}"
    file_list = out / f"{label}.f"
    defines = [] if size == 1 else [f"+define+DFE_FIR_MULTIPLIERS={size}"]
    file_list.write_text("\n".join(defines + files + plusargs) + "\n")
    log = out / f"{label}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(simulator + [top, str(file_list)], cwd=ROOT,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"no verdict after {timeout} s, log in {log}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if status != 0:
        return f"status {status} without a BENCH FAIL line, log in {log}"
    if not lines or lines[-1] != "BENCH PASS":
        return f"status 0 but the last line is not BENCH PASS, log in {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the top-level bench at one and two FIR multipliers per rail "
                                                 "and compare the failures with tb/pending.")
    parser.add_argument("--sim", required=True, help="simulator command, called with TOP FILE_LIST")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="tb/runs")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    args = parser.parse_args()

    # check the simulator and read the runs
    simulator = simulator_command(args.sim, "bench")
    design = json.loads((ROOT / args.design).read_text())
    runs = read_runs(design, ROOT / args.runs)
    listed = read_pending(ROOT / args.pending)
    known = {f"bench_{name}_m{size}" for name, _ in runs for size in SIZES}
    for key in listed:
        if key not in known:
            sys.exit(f"bench: FAIL, {args.pending} lists {key}, which is no run")
    sources = subprocess.run([sys.executable, "scripts/flow_sources.py", args.design], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split()
    files = sources + design["bench"]["files"]
    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    print(f"bench: {len(runs)} runs at {len(SIZES)} sizes, {len(listed)} listed in {args.pending}, logs in {args.out}")

    # run each at each size
    failed = {}
    for size in SIZES:
        for name, plusargs in runs:
            began = time.time()
            reason = run(simulator, design["bench"]["top"], files, size, name, plusargs, out, args.timeout)
            print(f"bench: {name} at {size} FIR multipliers: {'PASS' if reason is None else 'FAIL, ' + reason} "
                  f"({time.time() - began:.1f} s)", flush=True)
            if reason:
                failed[f"bench_{name}_m{size}"] = reason

    # compare with tb/pending
    return compare_pending("bench", sorted(known), failed, listed, args.pending)


if __name__ == "__main__":
    sys.exit(main())
