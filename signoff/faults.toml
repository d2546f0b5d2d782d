# Planted faults of the own checks
# Each build damages a built file of the copy in place, and its command runs the own check on the usual inputs, as
# own-checks does. The same faults are planted in copies under build/faults by make own-check-faults, with two
# more that stay there alone: the clock and crossing reports take four timing sessions of 8 to 10 minutes each.

[[fault]]
name = "utilization_core_cut"
build = "python3 tests/faults/plant.py shrink-core build/flow/floorplan.def build/flow/floorplan.def"
command = "python3 scripts/check_utilization.py --def build/flow/floorplan.def"
says = "utilization: FAIL"
needs = ["build/flow/floorplan.def"]
release = true

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/plant.py swap-slvt build/backend/final.v build/backend/final.v"
command = "python3 scripts/check_slvt.py build/backend/final.v"
says = "slvt: FAIL"
needs = ["build/backend/final.v"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/plant.py cut-scan --chains build/backend/scan_chains.tsv build/backend/final.v build/backend/final.v"
command = "python3 scripts/scan_trace.py --netlist build/backend/final.v --chains build/backend/scan_chains.tsv --threads 1"
says = "chain 5 breaks after"
needs = ["build/backend/final.v", "build/backend/scan_chains.tsv"]
release = true

# The patch takes the reset off out_tlast, which out_tvalid qualifies but the testbench watches.
[[fault]]
name = "out_tlast_reset"
patch = "tests/faults/out_tlast_reset.patch"
command = "scripts/four_state_reset.sh"
says = "unknown values after reset"
release = true

[[fault]]
name = "bump_point_moved"
build = "python3 tests/faults/plant.py move-point signoff/bumps.toml signoff/bumps.toml"
command = "mkdir -p build/checks && python3 scripts/bump_points.py --def build/flow/floorplan.def --out build/checks/bumps.toml --compare signoff/bumps.toml"
says = "bump points: FAIL"
needs = ["build/flow/floorplan.def"]
release = true

[[fault]]
name = "feed_bump_dropped"
build = "python3 tests/faults/plant.py drop-bump signoff/bumps.toml signoff/bumps.toml"
command = "python3 scripts/ir_feed_points.py --def build/flow/final.def"
says = "feed points: FAIL"
needs = ["build/flow/final.def"]
release = true

[[fault]]
name = "macro_flipped"
build = "python3 tests/faults/plant.py rotate-macro build/flow/place.def build/flow/place.def"
command = "python3 scripts/check_floorplan.py --def build/flow/place.def --floorplan build/flow/floorplan.def --settings flow/settings.tcl --chains build/flow/scan_chains.tsv --netlist build/synth/lyndhurst_dfe.v"
says = "orientation FN, pins west"
needs = ["build/flow/place.def", "build/flow/floorplan.def", "build/flow/scan_chains.tsv", "build/synth/lyndhurst_dfe.v"]
release = true

[[fault]]
name = "output_port_load"
build = "python3 tests/faults/plant.py port-load build/flow/final.def build/flow/final.def"
command = "python3 scripts/check_output_ports.py --def build/flow/final.def"
says = "output ports: FAIL"
needs = ["build/flow/final.def"]
release = true

[[fault]]
name = "outline_pin_moved"
build = "python3 tests/faults/plant.py move-pin build/flow/final.def build/flow/final.def"
command = "python3 scripts/check_outline.py --def build/flow/final.def --reference flow/outline_1_2.txt"
says = "outline: FAIL"
needs = ["build/flow/final.def"]
release = true

[[fault]]
name = "spare_unlisted_use"
build = "python3 tests/faults/plant.py use-spare --netlist build/backend/final.v build/backend/final.v build/flow/final.def build/flow/final.def"
command = "python3 scripts/check_spares.py --def build/flow/final.def --netlist build/backend/final.v --settings flow/settings.tcl"
says = "unlisted use"
needs = ["build/flow/final.def", "build/backend/final.v"]
release = true

[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/faults/plant.py drop-cluster --netlist build/backend/final.v build/backend/final.v build/flow/final.def build/flow/final.def"
command = "python3 scripts/check_spares.py --def build/flow/final.def --netlist build/backend/final.v --settings flow/settings.tcl"
says = "missing cluster"
needs = ["build/flow/final.def", "build/backend/final.v"]
release = true
