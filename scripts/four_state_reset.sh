#!/usr/bin/env bash
# Four-state reset simulation
set -u
cd "$(dirname "$0")/.."
out=build/checks/four_state
design=${DESIGN:-design.json}
mkdir -p "$out"

# Find the simulator command
if [ -z "${SIM:-}" ]; then
    SIM=$(make -s --no-print-directory -f tools/tools.mk TOOLS_DIR=tools --eval 'print-sim: ; @echo $(SIM)' print-sim 2>/dev/null)
fi
if [ -z "$SIM" ]; then
    echo "four-state: FAIL, tools/tools.mk defines no simulator command (SIM)"
    exit 1
fi
read -r -a simulator <<< "$SIM"
if ! command -v "${simulator[0]}" > /dev/null; then
    echo "four-state: FAIL, the simulator ${simulator[0]} is missing"
    exit 1
fi

# List the RTL, the models and the testbench
if [ ! -f "$design" ]; then
    echo "four-state: FAIL, missing $design"
    exit 1
fi
python3 scripts/flow_sources.py "$design" > "$out/files.f" || { echo "four-state: FAIL, cannot read $design"; exit 1; }
ls tb/models/*.sv >> "$out/files.f"
echo tb/four_state_tb.sv >> "$out/files.f"
echo "four-state: $(grep -c . "$out/files.f") source files, log in $out/sim.log"

# Run and read the verdict from the log
timeout 900 "${simulator[@]}" four_state_tb "$out/files.f" > "$out/sim.log" 2>&1
status=$?
grep "four-state:" "$out/sim.log" | head -30
if [ $status -ne 0 ]; then
    tail -5 "$out/sim.log"
    echo "four-state: FAIL, the simulation ended with status $status"
    exit 1
fi
if ! grep -q "four-state: no control output and no clock gate output is unknown" "$out/sim.log"; then
    echo "four-state: FAIL, the simulation ended without its verdict"
    exit 1
fi
echo "four-state: PASS"
