# Planted faults of the own checks

FAULTS_DIR := build/faults
FAULTS := utilization slvt scan four-state clocks crossings ideal-clocks bumps feed-points floorplan output-ports outline grades \
    spare-use spare-cluster
PLANT := python3 tests/faults/plant.py
EXPECT := tests/faults/expect.sh $(FAULTS_DIR)
TIMING_SESSION = $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)
FOUR_STATE_TREE := $(FAULTS_DIR)/four-state/project

.PHONY: own-check-faults $(addprefix fault-,$(FAULTS))

# Timing checks on given parasitics and constraints, the crossing report on a given layout too
clock_check = python3 scripts/clock_report.py --def $(FINAL_DEF) --spef-slow $(1) --spef-fast $(1) --out $(2) \
    --openroad "$(TIMING_SESSION)" $(3)
crossing_check = python3 scripts/crossing_report.py --def $(or $(4),$(FINAL_DEF)) --sdc $(1) \
    --spef-slow $(BACKEND_DIR)/final.spef --spef-fast $(BACKEND_DIR)/final.spef --out $(2) \
    --openroad "$(TIMING_SESSION)" $(3)

# Faults, each in its own folder: plant the bad input, run the check on it, and expect its message
fault-utilization:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/utilization/floorplan.def 'utilization: FAIL, .* from 56%' \
	    "$(PLANT) shrink-core $(FLOW_DIR)/floorplan.def $(FAULTS_DIR)/utilization/floorplan.def" \
	    python3 scripts/check_utilization.py --def $(FAULTS_DIR)/utilization/floorplan.def

fault-slvt:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/slvt/final.v 'slvt: FAIL, SLVT is' \
	    "$(PLANT) swap-slvt $(BACKEND_DIR)/final.v $(FAULTS_DIR)/slvt/final.v" \
	    python3 scripts/check_slvt.py $(FAULTS_DIR)/slvt/final.v

fault-scan:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/scan/final.v 'scan: FAIL, .*chain 5 breaks after' \
	    "$(PLANT) cut-scan --chains $(BACKEND_DIR)/scan_chains.tsv $(BACKEND_DIR)/final.v $(FAULTS_DIR)/scan/final.v" \
	    python3 scripts/scan_trace.py --netlist $(FAULTS_DIR)/scan/final.v --chains $(BACKEND_DIR)/scan_chains.tsv \
	    --out $(FAULTS_DIR)/scan/simulation --threads $(THREADS)

# The reset check runs in a copy of the project whose RTL holds the patch, and writes its log there.
fault-four-state:
	@$(EXPECT) $(@:fault-%=%) $(FOUR_STATE_TREE)/rtl/transmitter.sv 'four-state: .*unknown values after reset' \
	    "mkdir -p $(FOUR_STATE_TREE) && cp -r rtl $(FOUR_STATE_TREE)/rtl \
	    && for name in $(DESIGN) scripts tb tools; do ln -s $(CURDIR)/\$$name $(FOUR_STATE_TREE)/\$$name; done \
	    && patch -p1 -d $(FOUR_STATE_TREE) -i $(CURDIR)/tests/faults/out_tlast_reset.patch \
	    && echo 'plant: out_tlast left out of the reset in rtl/transmitter.sv'" \
	    $(FOUR_STATE_TREE)/scripts/four_state_reset.sh

fault-clocks:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/clocks/final.spef 'clk_adc .* skew .* FAIL' \
	    "$(PLANT) long-clock-wire $(BACKEND_DIR)/final.spef $(FAULTS_DIR)/clocks/final.spef" \
	    $(call clock_check,$(FAULTS_DIR)/clocks/final.spef,$(FAULTS_DIR)/clocks/report,$(FAULTS_DIR)/clocks/clock_report.rst)

fault-crossings:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/crossings/func.sdc 'crossing report: FAIL, .*has no enable in its comment' \
	    "cat $(SDC_FUNC) tests/faults/unexplained_multicycle.sdc > $(FAULTS_DIR)/crossings/func.sdc \
	    && echo 'plant: a multicycle path from clk_adc to clk_h that names no enable'" \
	    $(call crossing_check,$(FAULTS_DIR)/crossings/func.sdc,$(FAULTS_DIR)/crossings/report,$(FAULTS_DIR)/crossings/crossing_report.rst)

# One register clock pin moved onto a clock gate's output, ahead of the tree, would time the routed layout
# with ideal clocks.
fault-ideal-clocks:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/ideal-clocks/final.def 'crossing report: FAIL, .*clocks would be ideal' \
	    "$(PLANT) gate-clock-pin $(FINAL_DEF) $(FAULTS_DIR)/ideal-clocks/final.def" \
	    $(call crossing_check,$(SDC_FUNC),$(FAULTS_DIR)/ideal-clocks/report,$(FAULTS_DIR)/ideal-clocks/crossing_report.rst,$(FAULTS_DIR)/ideal-clocks/final.def)

fault-bumps:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/bumps/bumps.toml 'bump points: FAIL, .* differs from' \
	    "$(PLANT) move-point signoff/bumps.toml $(FAULTS_DIR)/bumps/bumps.toml" \
	    python3 scripts/bump_points.py --def $(FLOW_DIR)/floorplan.def --out $(FAULTS_DIR)/bumps/generated.toml \
	    --compare $(FAULTS_DIR)/bumps/bumps.toml

fault-feed-points:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/feed-points/bumps.toml 'feed points: FAIL, VDD pitch' \
	    "$(PLANT) drop-bump --config $(SIGNOFF_CONFIG) signoff/bumps.toml $(FAULTS_DIR)/feed-points/bumps.toml" \
	    python3 scripts/ir_feed_points.py --def $(FINAL_DEF) --config $(FAULTS_DIR)/feed-points/$(TOP).toml

fault-floorplan:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/floorplan/place.def 'FAIL +macro .* orientation FN' \
	    "$(PLANT) rotate-macro $(FLOW_DIR)/place.def $(FAULTS_DIR)/floorplan/place.def" \
	    python3 scripts/check_floorplan.py --def $(FAULTS_DIR)/floorplan/place.def --floorplan $(FLOW_DIR)/floorplan.def \
	    --settings flow/settings.tcl --chains $(FLOW_DIR)/scan_chains.tsv --netlist $(SYNTH_DIR)/$(TOP).v

fault-output-ports:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/output-ports/final.def 'output ports: FAIL, 1 of' \
	    "$(PLANT) port-load $(FINAL_DEF) $(FAULTS_DIR)/output-ports/final.def" \
	    python3 scripts/check_output_ports.py --def $(FAULTS_DIR)/output-ports/final.def

fault-outline:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/outline/final.def 'outline: FAIL, .* differences' \
	    "$(PLANT) move-pin $(FINAL_DEF) $(FAULTS_DIR)/outline/final.def" \
	    python3 scripts/check_outline.py --def $(FAULTS_DIR)/outline/final.def --reference $(OUTLINE)

fault-grades:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/grades/func.sdc 'grades: FAIL, .* not as written' \
	    "sed 's/2 { set adc_period 813.802 }/2 { set adc_period 815.000 }/' $(SDC_FUNC) > $(FAULTS_DIR)/grades/func.sdc \
	    && ! cmp -s $(SDC_FUNC) $(FAULTS_DIR)/grades/func.sdc && echo 'plant: grade 2 period 815.000 ps in the grade table'" \
	    python3 scripts/grade_design.py --check --sdc $(FAULTS_DIR)/grades/func.sdc

fault-spare-use:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/spare-use/final.def 'spares: FAIL, .*unlisted use' \
	    "$(PLANT) use-spare --netlist $(BACKEND_DIR)/final.v $(FAULTS_DIR)/spare-use/final.v \
	    $(FINAL_DEF) $(FAULTS_DIR)/spare-use/final.def" \
	    python3 scripts/check_spares.py --def $(FAULTS_DIR)/spare-use/final.def --netlist $(FAULTS_DIR)/spare-use/final.v \
	    --settings flow/settings.tcl

fault-spare-cluster:
	@$(EXPECT) $(@:fault-%=%) $(FAULTS_DIR)/spare-cluster/final.def 'spares: FAIL, .*missing cluster' \
	    "$(PLANT) drop-cluster --netlist $(BACKEND_DIR)/final.v $(FAULTS_DIR)/spare-cluster/final.v \
	    $(FINAL_DEF) $(FAULTS_DIR)/spare-cluster/final.def" \
	    python3 scripts/check_spares.py --def $(FAULTS_DIR)/spare-cluster/final.def \
	    --netlist $(FAULTS_DIR)/spare-cluster/final.v --settings flow/settings.tcl

# Every fault must be caught; an input that could not be made counts as missed
own-check-faults: $(addprefix fault-,$(FAULTS))
	@echo "own check faults:"; missed=0; \
	for fault in $(FAULTS); do \
	    if ! grep -s " | CAUGHT$$" $(FAULTS_DIR)/$$fault/result; then \
	        cat $(FAULTS_DIR)/$$fault/result 2>/dev/null || echo "fault: $$fault | no result | MISSED"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "own check faults: $$(( $(words $(FAULTS)) - missed )) caught, $$missed missed"; [ $$missed -eq 0 ]
