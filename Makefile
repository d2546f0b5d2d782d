# Lyndhurst-DFE build
# Each stage runs again only when the content of its inputs changes: a stamp file holds their hash and is
# rewritten only when that hash moves.

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

TOP := lyndhurst_dfe

# Speed grade that the functional constraints take in synthesis and layout (specification, Speed grades).
# The one layout is built at grade 2, the faster, and signed off at both grades.
GRADE ?= 2
export GRADE
DESIGN := design.json
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_GRADE2 := signoff/$(TOP)_grade2.toml
SCAN_OUTPUTS := scan_out
OUTLINE := flow/outline_1_2.txt

RTL_FILES = $(shell python3 scripts/flow_sources.py $(DESIGN))

# Slow-corner Liberty, macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARIES := $(foreach vt,RVT LVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_64x64.lib)
export LIBRARIES
FLOW_COMMON := flow/settings.tcl flow/kit.tcl flow/rc.tcl $(PNR_HOOK) $(TOOLS_DIR)/tools.mk "$(LIBRARIES)" "GRADE=$(GRADE)"
STAMP := python3 scripts/flow_stamp.py

.PHONY: all synth floorplan place pictures equiv early check bumps own-checks unit bench ci ci-function ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place pictures

# Synthesis
$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) $(SDC_FUNC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk "$(SYNTH)" "$(LIBRARIES)" "GRADE=$(GRADE)"

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	python3 scripts/flow_sources.py $(DESIGN) > $(SYNTH_DIR)/files.f
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH) $(TOP) $(SYNTH_DIR)/files.f $(SDC_FUNC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.rpt

synth: $(SYNTH_DIR)/$(TOP).v

# Floorplan, macros, pins, taps, scan swap and power grid
$(FLOW_DIR)/floorplan.stamp: FORCE $(SYNTH_DIR)/$(TOP).v
	@$(STAMP) $@ $(SYNTH_DIR)/$(TOP).v $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(OUTLINE) "$(PNR)"

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(FLOW_DIR)
	OUT_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	python3 scripts/flow_log_check.py $(FLOW_DIR)/floorplan.log

floorplan: $(FLOW_DIR)/floorplan.odb

# Spare cell clusters, planned on the floorplan
$(FLOW_DIR)/spare_plan.tsv: $(FLOW_DIR)/floorplan.odb flow/settings.tcl scripts/spare_plan.py scripts/check_floorplan.py
	python3 scripts/spare_plan.py --def $(FLOW_DIR)/floorplan.def --settings flow/settings.tcl --out $@

# Global placement, scan stitch, spare cells and detailed placement
$(FLOW_DIR)/place.stamp: FORCE $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/spare_plan.tsv
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.stamp $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_nets.tcl \
	    flow/spares.tcl flow/spare_flops.tcl $(FLOW_DIR)/spare_plan.tsv flow/report_timing.tcl flow/checks.tcl "$(PNR)"

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp $(FLOW_DIR)/floorplan.odb
	OUT_DIR=$(FLOW_DIR) FLOORPLAN_DB=$(FLOW_DIR)/floorplan.odb SDC=$(SDC_FUNC) PNR_HOOK=$(PNR_HOOK) \
	    SPARE_PLAN=$(FLOW_DIR)/spare_plan.tsv \
	    $(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	python3 scripts/flow_log_check.py $(FLOW_DIR)/place.log
	@grep "^timing:" $(FLOW_DIR)/place.log

place: $(FLOW_DIR)/place.odb

# Pictures of the floorplan and the placed design
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/$*.def IMAGE=$@ $(VIEW) flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*.picture.log; exit 1; }

pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png

# Equivalence of the placed netlist with the RTL
EQUIV_DIR = $(realpath build)/flow/equiv
equiv: $(FLOW_DIR)/place.odb $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/flow_sources.py $(DESIGN) > $(EQUIV_DIR)/in/files.f
	$(SYNTH_REF) --top $(TOP) $(foreach lib,$(LIBRARIES),--lib $(lib)) \
	    $(foreach cell,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,--blackbox $(cell)) \
	    -o $(EQUIV_DIR)/in/ref.v -f $(EQUIV_DIR)/in/files.f > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	THREADS=$(THREADS) python3 scripts/flow_equiv_job.py $(EQUIV_TEMPLATE) $(FLOW_DIR)/place.v $(SYNTH_DIR)/hints $(EQUIV_DIR) $(SCAN_OUTPUTS)
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# Constraints and taps on the placed design
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place.def

# Floorplan and scan targets
check: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/floorplan.def \
	    --settings flow/settings.tcl --chains $(FLOW_DIR)/scan_chains.tsv --netlist $(SYNTH_DIR)/$(TOP).v

# Clock tree, routing, GDS and sign-off
include flow/backend.mk
include flow/metal_eco.mk

# Feed points of the drop analysis, written into the sign-off configuration from the floorplan's grid
bumps: $(FLOW_DIR)/floorplan.odb
	python3 scripts/bump_points.py --def $(FLOW_DIR)/floorplan.def --out signoff/bumps.toml

# The project's own checks beside sign-off: each runs, and the target fails if any of them failed
# They judge the released layout, or the patched copy of a metal-only change (make metal-eco-checks), whose
# folder, DEF, GDS and patch the CHECKED_ variables then name. The floorplan is the release's in both.
CHECKS_DIR := build/checks
CHECKED_DIR ?= $(BACKEND_DIR)
CHECKED_DEF ?= $(FINAL_DEF)
CHECKED_GDS ?= $(FINAL_GDS)
CHECKED_PATCH ?=
own-checks: $(CHECKED_GDS)
	@mkdir -p $(CHECKS_DIR); failed=""; \
	python3 scripts/check_utilization.py --def $(FLOW_DIR)/floorplan.def || failed="$$failed utilization"; \
	python3 scripts/check_slvt.py $(CHECKED_DIR)/final.v || failed="$$failed slvt"; \
	python3 scripts/scan_trace.py --netlist $(CHECKED_DIR)/final.v --chains $(CHECKED_DIR)/scan_chains.tsv \
	    --out $(CHECKS_DIR)/scan --threads $(THREADS) || failed="$$failed scan"; \
	scripts/four_state_reset.sh || failed="$$failed four-state"; \
	python3 scripts/clock_report.py --def $(CHECKED_DEF) --spef-slow $(CHECKED_DIR)/final.spef \
	    --spef-fast $(CHECKED_DIR)/final.spef --out $(CHECKS_DIR)/clocks $(CHECKS_DIR)/clock_report.rst \
	    || failed="$$failed clocks"; \
	for grade in 2 1; do \
	    GRADE=$$grade python3 scripts/crossing_report.py --def $(CHECKED_DEF) --spef-slow $(CHECKED_DIR)/final.spef \
	        --spef-fast $(CHECKED_DIR)/final.spef --out $(CHECKS_DIR)/crossings_grade$$grade \
	        $(CHECKS_DIR)/crossing_report_grade$$grade.rst || failed="$$failed crossing-report-grade$$grade"; \
	done; \
	python3 scripts/bump_points.py --def $(FLOW_DIR)/floorplan.def --out $(CHECKS_DIR)/bumps.toml \
	    --compare signoff/bumps.toml || failed="$$failed bumps"; \
	python3 scripts/ir_feed_points.py --def $(CHECKED_DEF) || failed="$$failed feed-points"; \
	python3 scripts/check_output_ports.py --def $(CHECKED_DEF) || failed="$$failed output-ports"; \
	python3 scripts/check_outline.py --def $(CHECKED_DEF) --reference $(OUTLINE) || failed="$$failed outline"; \
	python3 scripts/check_spares.py --def $(CHECKED_DEF) --netlist $(CHECKED_DIR)/final.v --settings flow/settings.tcl \
	    $(if $(CHECKED_PATCH),--patch $(CHECKED_PATCH)) || failed="$$failed spares"; \
	python3 scripts/grade_design.py --check || failed="$$failed grades"; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; echo "own checks: PASS"

# Cells, area and power by unit and kind, from the synthesized and final netlists and the power check's table
BREAKDOWN_FROM ?= build
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: breakdown
breakdown:
	@test -n "$(RUN)" || { echo "breakdown: FAIL, no run named, e.g. make breakdown RUN=R15"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/breakdown.py --run $(RUN) --synth $(BREAKDOWN_FROM)/synth/$(TOP).v \
	    --final $(BREAKDOWN_FROM)/backend/final.v --power $(BREAKDOWN_FROM)/signoff/$(TOP)/power/instances.tsv \
	    $(foreach vt,R L,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,--lef $(LEF_DIR)/$(macro).lef) \
	    --out $(CHECKS_DIR)/breakdown.rst --tsv $(CHECKS_DIR)/breakdown.tsv

# Copy the crossing and clock reports of a run into signoff/reports/ with the run and commit on their first line
COMMIT ?= $(shell git rev-parse --short HEAD)
REPORTS := crossing_report_grade2 crossing_report_grade1 clock_report
.PHONY: reports
reports:
	@test -n "$(RUN)" || { echo "reports: FAIL, no run named, e.g. make reports RUN=R14"; exit 1; }
	@for name in $(REPORTS); do \
	    source=$(CHECKS_DIR)/$$name.rst; \
	    generator=$${name%_grade*}; \
	    head -1 $$source 2>/dev/null | grep -qx "\.\. Generated by scripts/$$generator\.py\." \
	        || { echo "reports: FAIL, $$source is missing or names no generator"; exit 1; }; \
	    test $$source -nt $(FINAL_DEF) || { echo "reports: FAIL, $$source is older than $(FINAL_DEF)"; exit 1; }; \
	done
	@for name in $(REPORTS); do \
	    { echo ".. Generated by scripts/$${name%_grade*}.py in run $(RUN) (commit $(COMMIT), make own-checks), copied here unchanged."; \
	      tail -n +2 $(CHECKS_DIR)/$$name.rst; } > signoff/reports/$$name.rst || exit 1; \
	    echo "reports: signoff/reports/$$name.rst from run $(RUN), commit $(COMMIT)"; \
	done

# Unit benches, each failure compared with the rows of tb/pending
unit:
	python3 scripts/unit_benches.py --sim "$(SIM)" --out build/unit

# Top-level bench, the sign-off's runs and those of tb/runs, at one and two FIR multipliers per rail
bench:
	python3 scripts/bench_runs.py --sim "$(SIM)" --out build/bench

# Continuous integration
# The unit benches take seconds and run first. The function checks and the flow share nothing, so they run
# side by side, and so do the three checks of the placed design.
ci:
	$(MAKE) unit
	$(MAKE) bench
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_GRADE2) -j $(THREADS) --only design,bench --out build/signoff/ci_grade2
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	python3 scripts/grade_design.py --check

ci-flow:
	$(MAKE) place pictures
	$(MAKE) -j3 equiv early check

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# Faults planted for the own checks
include tests/faults/faults.mk
