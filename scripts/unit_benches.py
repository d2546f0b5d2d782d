#!/usr/bin/env python3
# Unit benches against tb/pending

import argparse
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH_DIR = ROOT / "tb" / "unit"

# Benches that read generated inputs: the generator and the plusarg that names its folder. A bench whose
# generator writes one folder a case is run once for each case.
INPUTS = {
    "path_front_tb": ("path_front_vectors.py", "path_front", "vectors", False),
    "path_filter_tb": ("path_filter_cases.py", "path_filter", "case", True),
}


def pending_benches(path, benches):
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key in benches:
            listed[key] = reason.strip()
        elif key.endswith("_tb") and not (ROOT / "tb" / f"{key}.sv").exists():
            sys.exit(f"unit: FAIL, {path.name} line {number} names {key}, which is no bench")
    return listed


def make_inputs(bench, out):
    """Run the bench's generator and return its runs as (label, plusargs), or a reason it has none."""
    if bench not in INPUTS:
        return [(bench, [])], None
    script, folder, plusarg, per_case = INPUTS[bench]
    target = out / folder
    shutil.rmtree(target, ignore_errors=True)
    log = out / bench / "inputs.log"
    with open(log, "w") as stream:
        status = subprocess.run([sys.executable, str(BENCH_DIR / script), "--out", str(target)], cwd=ROOT,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return [], f"{script} ended with status {status}, see {log}"
    if not per_case:
        return [(bench, [f"+{plusarg}={target}"])], None
    cases = sorted(path for path in target.iterdir() if path.is_dir())
    if not cases:
        return [], f"{script} wrote no case into {target}"
    return [(f"{bench} {case.name}", [f"+{plusarg}={case}"]) for case in cases], None


def run(simulator, bench, label, plusargs, sources, out, timeout):
    """Run one bench and return None for a pass or the reason it failed."""
    name = label.replace(" ", "_")
    file_list = out / bench / f"{name}.f"
    file_list.write_text("\n".join(sources + [str(BENCH_DIR / f"{bench}.sv")] + plusargs) + "\n")
    log = out / bench / f"{name}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(simulator + [bench, str(file_list)], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"no verdict after {timeout} s, log in {log}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if status != 0:
        failures = [line for line in lines if "FAIL" in line]
        return f"status {status}: {failures[0] if failures else lines[-1] if lines else 'empty log'}"
    if not lines or "PASS" not in lines[-1]:
        return f"status 0 without a pass line, log in {log}"
    return None


def simulator_command(text, label):
    """Split the simulator command, or stop when its program is missing."""
    simulator = shlex.split(text)
    command = simulator[0] if simulator else ""
    if not command or not (shutil.which(command) if "/" not in command else (ROOT / command).is_file()):
        sys.exit(f"{label}: FAIL, the simulator command '{text}' is missing")
    return simulator


def compare_pending(label, keys, failed, listed, pending):
    """Print the listed failures and return 1 when a failure is not listed or a listed key passes."""
    problems = []
    for key in keys:
        if key in failed and key in listed:
            print(f"{label}: {key} fails, listed in {pending}: {listed[key]}")
        elif key in failed:
            problems.append(f"{key} fails and {pending} does not list it")
        elif key in listed:
            problems.append(f"{key} passes but {pending} still lists it")
    print(f"{label}: {len(keys) - len(failed)} passed, {len(failed)} failed")
    for problem in problems:
        print(f"{label}: FAIL, {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Run every unit bench and compare the failures with tb/pending.")
    parser.add_argument("--sim", required=True, help="simulator command, called with TOP FILE_LIST")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    # check the simulator and the inputs
    simulator = simulator_command(args.sim, "unit")
    benches = sorted(path.stem for path in BENCH_DIR.glob("*_tb.sv"))
    if not benches:
        sys.exit(f"unit: FAIL, no bench in {BENCH_DIR}")
    listed = pending_benches(ROOT / args.pending, benches)
    sources = subprocess.run([sys.executable, "scripts/flow_sources.py", args.design], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split()
    sources += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    out = (ROOT / args.out).resolve()
    print(f"unit: {len(benches)} benches, {len(listed)} listed in {args.pending}, logs in {args.out}")

    # run every bench
    failed = {}
    for bench in benches:
        (out / bench).mkdir(parents=True, exist_ok=True)
        runs, reason = make_inputs(bench, out)
        if reason:
            failed[bench] = reason
        for label, plusargs in runs:
            began = time.time()
            reason = run(simulator, bench, label, plusargs, sources, out, args.timeout)
            verdict = "PASS" if reason is None else f"FAIL, {reason}"
            print(f"unit: {label}: {verdict} ({time.time() - began:.1f} s)", flush=True)
            if reason and bench not in failed:
                failed[bench] = reason

    # compare with tb/pending
    return compare_pending("unit", benches, failed, listed, args.pending)


if __name__ == "__main__":
    sys.exit(main())
