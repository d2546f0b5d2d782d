# Back end: clock tree, routing, fill, GDS and sign-off

BACKEND_DIR := build/backend
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/report_timing.tcl flow/test_controls.tcl flow/spare_flops.tcl
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
LOG_CHECK := python3 scripts/flow_log_check.py

.PHONY: cts route finish eco gds views backend path-groups layout-picture clocks signoff-timing signoff

# Clock tree, balancing and timing repair
$(BACKEND_DIR)/cts.stamp: FORCE $(FLOW_DIR)/place.odb
	@$(STAMP) $@ $(FLOW_DIR)/place.stamp $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON) flow/cts.tcl flow/scan_reorder.tcl flow/scan_nets.tcl \
	    $(FLOW_DIR)/scan_chains.tsv "$(PNR)"

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.stamp $(FLOW_DIR)/place.odb
	@mkdir -p $(BACKEND_DIR)
	OUT_DIR=$(BACKEND_DIR) PLACE_DB=$(FLOW_DIR)/place.odb CHAINS=$(FLOW_DIR)/scan_chains.tsv SDC=$(SDC_FUNC) \
	    SHIFT_SDC=$(SDC_SHIFT) PNR_HOOK=$(PNR_HOOK) $(PNR) flow/cts.tcl > $(BACKEND_DIR)/cts.log 2>&1 || { tail -20 $(BACKEND_DIR)/cts.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/cts.log
	@grep -E "^(cts: [0-9]|timing:|worst slack)" $(BACKEND_DIR)/cts.log

cts: $(BACKEND_DIR)/cts.odb

# Clock insertion and skew at both corners
clocks: $(BACKEND_DIR)/cts.odb
	python3 scripts/clock_report.py --def $(BACKEND_DIR)/cts.def --out $(BACKEND_DIR)/clocks \
	    --openroad "$(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)"

# Global route, repair, detailed route
$(BACKEND_DIR)/route.stamp: FORCE $(BACKEND_DIR)/cts.odb
	@$(STAMP) $@ $(BACKEND_DIR)/cts.stamp $(BACKEND_COMMON) flow/route.tcl flow/router_report.tcl "$(PNR)"

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.stamp $(BACKEND_DIR)/cts.odb
	OUT_DIR=$(BACKEND_DIR) CTS_DB=$(BACKEND_DIR)/cts.odb SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR) flow/route.tcl > $(BACKEND_DIR)/route.log 2>&1 || { tail -20 $(BACKEND_DIR)/route.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/route.log
	@grep -E "^(route:|timing:|worst slack)" $(BACKEND_DIR)/route.log

route: $(BACKEND_DIR)/route.odb

# Fill, and the filled database, DEF and netlists
$(BACKEND_DIR)/filled.stamp: FORCE $(BACKEND_DIR)/route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/route.stamp $(BACKEND_COMMON) flow/finish.tcl flow/router_report.tcl "$(PNR)"

$(BACKEND_DIR)/filled.odb: $(BACKEND_DIR)/filled.stamp $(BACKEND_DIR)/route.odb
	OUT_DIR=$(BACKEND_DIR) ROUTE_DB=$(BACKEND_DIR)/route.odb SDC=$(SDC_FUNC) \
	    PNR_HOOK=$(PNR_HOOK) $(PNR) flow/finish.tcl > $(BACKEND_DIR)/finish.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/finish.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/finish.log
	@grep -E "^finish:" $(BACKEND_DIR)/finish.log

finish: $(BACKEND_DIR)/filled.odb

# Timing ECO on the routed and filled block: the last setup and hold misses at both corners, repaired on the
# extracted wires, rerouted incrementally and filled again; then the final database, DEF and netlists
$(BACKEND_DIR)/final.stamp: FORCE $(BACKEND_DIR)/filled.odb
	@$(STAMP) $@ $(BACKEND_DIR)/filled.stamp $(BACKEND_COMMON) flow/eco.tcl flow/router_report.tcl "$(PNR)"

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/final.stamp $(BACKEND_DIR)/filled.odb
	OUT_DIR=$(BACKEND_DIR) FILLED_DB=$(BACKEND_DIR)/filled.odb FILLED_SPEF=$(BACKEND_DIR)/filled.spef \
	    FINAL_DEF=$(FINAL_DEF) SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) PNR_HOOK=$(PNR_HOOK) $(PNR) flow/eco.tcl \
	    > $(BACKEND_DIR)/eco.log 2>&1 || { tail -20 $(BACKEND_DIR)/eco.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/eco.log
	@grep -E "^(eco:|timing:|worst slack)" $(BACKEND_DIR)/eco.log

eco: $(BACKEND_DIR)/final.odb

# GDS of the final DEF and the library cells; the macros have none and stay black boxes
$(FINAL_GDS): $(BACKEND_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(foreach vt,R L,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(BACKEND_DIR)/gds.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }
	@grep "^gds: wrote" $(BACKEND_DIR)/gds.log

gds: $(FINAL_GDS)

# Hand-off: stand-alone constraints, LEF and Liberty, their checks and the folder
# Once the routed layout exists it is taken as it stands, through a stamp of its content. The flow's own
# stamps hold the thread count, so a THREADS setting on the command line would otherwise start it again.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner)))
VIEWS := $(foreach name,$(VIEW_NAMES),$(BACKEND_DIR)/$(name).lib)
HANDOFF_GRADES := 1 2
VIEW_GRADE := 2
FUNC_SDC_NAMES := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_func_grade$(grade)_$(corner)))
HANDOFF_SDC := $(foreach name,$(FUNC_SDC_NAMES) $(foreach corner,$(VIEW_CORNERS),$(TOP)_shift_$(corner)),\
    $(BACKEND_DIR)/$(name).sdc)
ROUTED := $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final_power.v
SDC_CHECK := $(HANDOFF_WORK)/sdc_check.txt
VIEWS_CHECK := $(HANDOFF_WORK)/views_check.txt
SIGNOFF_NAMES := $(TOP)_grade2 $(TOP)
SIGNOFF_REPORTS := $(foreach name,$(SIGNOFF_NAMES),build/signoff/$(name)/report.json)
TIMER = $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: handoff handoff-sdc handoff-sdc-check views-check

$(HANDOFF_WORK)/routed.stamp: FORCE $(if $(wildcard $(BACKEND_DIR)/final.odb),,$(BACKEND_DIR)/final.odb)
	@ls $(ROUTED) > /dev/null
	@$(STAMP) $@ $(ROUTED)

# Stand-alone constraints of one mode and corner a session, with the port delays fixed
# They are written by the timer that sign-off runs, since the reference pin that the project's constraints
# choose is the one that its sessions take.
# The functional constraints are written for each speed grade, those of scan shift once.
define write_sdc
GRADE=$(4) MODE=$(1) CORNER=$(2) SDC=$(3) OUT=$(BACKEND_DIR)/$(TOP)_$(1)_$(2).sdc NETLIST=$(BACKEND_DIR)/final.v \
    SPEF=$(BACKEND_DIR)/final.spef $(TIMER) flow/handoff_sdc.tcl > $(BACKEND_DIR)/handoff_sdc_$(1)_$(2).log 2>&1 \
    || { tail -20 $(BACKEND_DIR)/handoff_sdc_$(1)_$(2).log; exit 1; }
@grep "^handoff:" $(BACKEND_DIR)/handoff_sdc_$(1)_$(2).log
endef

$(BACKEND_DIR)/$(TOP)_func_grade1_%.sdc: $(SDC_FUNC) $(HANDOFF_WORK)/routed.stamp flow/handoff_sdc.tcl /opt/signoff/sdc.tcl
	$(call write_sdc,func_grade1,$*,$<,1)

$(BACKEND_DIR)/$(TOP)_func_grade2_%.sdc: $(SDC_FUNC) $(HANDOFF_WORK)/routed.stamp flow/handoff_sdc.tcl /opt/signoff/sdc.tcl
	$(call write_sdc,func_grade2,$*,$<,2)

$(BACKEND_DIR)/$(TOP)_shift_%.sdc: $(SDC_SHIFT) $(HANDOFF_WORK)/routed.stamp flow/handoff_sdc.tcl /opt/signoff/sdc.tcl
	$(call write_sdc,shift,$*,$<,$(VIEW_GRADE))

handoff-sdc: $(HANDOFF_SDC)

# Liberty of one mode and corner a session, and the LEF once
# The functional views are written from grade 2's constraints. Their arcs are the block's delays and checks,
# which do not depend on the grade.
define write_view
MODE=$(1) CORNER=$(2) OUT_DIR=$(BACKEND_DIR) SDC=$(BACKEND_DIR)/$(3).sdc FINAL_DB=$(BACKEND_DIR)/final.odb \
    SPEF=$(BACKEND_DIR)/final.spef $(if $(filter func_slow,$(1)_$(2)),LEF=$(BACKEND_DIR)/$(TOP).lef) \
    THREADS=$(THREADS) PNR_HOOK=$(PNR_HOOK) $(PNR) flow/views.tcl > $(BACKEND_DIR)/views_$(1)_$(2).log 2>&1 \
    || { tail -20 $(BACKEND_DIR)/views_$(1)_$(2).log; exit 1; }
@grep "^views:" $(BACKEND_DIR)/views_$(1)_$(2).log
endef

$(BACKEND_DIR)/$(TOP)_func_%.lib: $(BACKEND_DIR)/$(TOP)_func_grade$(VIEW_GRADE)_%.sdc $(HANDOFF_WORK)/routed.stamp flow/views.tcl
	$(call write_view,func,$*,$(TOP)_func_grade$(VIEW_GRADE)_$*)

$(BACKEND_DIR)/$(TOP)_shift_%.lib: $(BACKEND_DIR)/$(TOP)_shift_%.sdc $(HANDOFF_WORK)/routed.stamp flow/views.tcl
	$(call write_view,shift,$*,$(TOP)_shift_$*)

$(BACKEND_DIR)/$(TOP).lef: $(BACKEND_DIR)/$(TOP)_func_slow.lib
	@test -f $@ || { echo "views: $@ is missing, remove $< and make views again"; exit 1; }

views: $(VIEWS) $(BACKEND_DIR)/$(TOP).lef

# Stand-alone constraints timed against the project's, a fresh session for each file
$(SDC_CHECK): $(HANDOFF_SDC) $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_WORK)/routed.stamp flow/handoff_timing.tcl \
    scripts/handoff.py
	python3 scripts/handoff.py sdc-check --tool "$(VIEW_TOOL) -exit -no_init -no_splash -threads 1" --jobs $(THREADS) \
	    --netlist $(BACKEND_DIR)/final.v \
	    --spef $(BACKEND_DIR)/final.spef $(foreach corner,$(VIEW_CORNERS),\
	    $(foreach grade,$(HANDOFF_GRADES),--case func_grade$(grade) $(corner) $(grade) $(SDC_FUNC) \
	    $(BACKEND_DIR)/$(TOP)_func_grade$(grade)_$(corner).sdc) \
	    --case shift $(corner) $(VIEW_GRADE) $(SDC_SHIFT) $(BACKEND_DIR)/$(TOP)_shift_$(corner).sdc) \
	    --out $(HANDOFF_WORK)/sdc_check --table $@

handoff-sdc-check:
	@rm -f $(SDC_CHECK)
	@$(MAKE) --no-print-directory $(SDC_CHECK)

# Liberty views against the routed block on a few port paths
# A view may be pessimistic by 5 ps but optimistic by only 2 ps, since a pessimistic view costs the top
# margin and an optimistic one a miss.
VIEWS_CHECK_PORTS := --ports func "adc_data[0] cfg_tvalid" "out_tvalid cfg_tready" \
    --ports shift "adc_data[0] scan_in[0] scan_in[27]" "scan_out[0] scan_out[27] out_tvalid"
$(VIEWS_CHECK): $(VIEWS) $(HANDOFF_WORK)/routed.stamp flow/views_check.tcl scripts/handoff.py
	THREADS=$(THREADS) PNR_HOOK=$(PNR_HOOK) python3 scripts/handoff.py views-check --tool "$(PNR)" --top $(TOP) \
	    --db $(BACKEND_DIR)/final.odb --spef $(BACKEND_DIR)/final.spef --views $(BACKEND_DIR) $(VIEWS_CHECK_PORTS) \
	    --clocks clk_adc clk_bb --tolerance 2 --pessimism 5 --out $(HANDOFF_WORK)/views_check --table $@

views-check:
	@rm -f $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory $(VIEWS_CHECK)

# Hand-off folder and its manifest
# The GDS, the project's checks and the sign-off report come from their own targets, which are not started
# here, so a missing one stops this target.
handoff: $(VIEWS) $(BACKEND_DIR)/$(TOP).lef $(HANDOFF_SDC) $(SDC_CHECK) $(VIEWS_CHECK)
	python3 scripts/handoff.py folder --top $(TOP) --out $(HANDOFF_DIR) \
	    $(foreach report,$(SIGNOFF_REPORTS),--signoff-report $(report)) \
	    --made-after $(BACKEND_DIR)/final.odb gds --made-after $(FINAL_DEF) own-checks \
	    --file $(BACKEND_DIR)/final.odb "routed database" all all finish \
	    --file $(FINAL_DEF) DEF all all finish \
	    --file $(FINAL_GDS) GDS all all gds \
	    --file $(BACKEND_DIR)/$(TOP).lef "LEF abstract" all all views \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    --file $(BACKEND_DIR)/$(TOP)_$(mode)_$(corner).lib Liberty $(mode) $(corner) views)) \
	    --file $(BACKEND_DIR)/final.v netlist all all finish \
	    --file $(BACKEND_DIR)/final_power.v "netlist with supply pins" all all finish \
	    --file $(BACKEND_DIR)/final.spef SPEF all all finish \
	    $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(VIEW_CORNERS),\
	    --file $(BACKEND_DIR)/$(TOP)_func_grade$(grade)_$(corner).sdc "constraints, grade $(grade)" func $(corner) handoff-sdc)) \
	    $(foreach corner,$(VIEW_CORNERS),\
	    --file $(BACKEND_DIR)/$(TOP)_shift_$(corner).sdc constraints shift $(corner) handoff-sdc) \
	    --file $(BACKEND_DIR)/scan_chains.tsv "scan chains" shift all cts \
	    $(foreach grade,$(HANDOFF_GRADES),--file $(CHECKS_DIR)/crossing_report_grade$(grade).rst \
	    "crossing report, grade $(grade)" func all own-checks \
	    $(foreach corner,$(VIEW_CORNERS),\
	    --file $(CHECKS_DIR)/crossings_grade$(grade)/crossings_$(corner).tsv=crossings_grade$(grade)_$(corner).tsv \
	    "crossing table, grade $(grade)" func $(corner) own-checks)) \
	    --file $(CHECKS_DIR)/clock_report.rst "clock report" func all own-checks \
	    $(foreach corner,$(VIEW_CORNERS),--file $(CHECKS_DIR)/clocks/clocks_$(corner).tsv \
	    "clock table" func $(corner) own-checks) \
	    $(foreach name,$(SIGNOFF_NAMES),\
	    --file build/signoff/$(name)/report.json=$(name)_report.json "sign-off report, $(name)" all all signoff \
	    --file build/signoff/$(name).log "sign-off output, $(name)" all all signoff) \
	    --file $(SDC_CHECK) "constraints check" all all handoff-sdc-check \
	    --file $(VIEWS_CHECK) "views check" all all views-check

backend: gds views

# Worst path of every path group at both grades, both modes and both corners
path-groups: $(BACKEND_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	for grade in 2 1; do \
	    python3 scripts/path_groups.py --netlist $(BACKEND_DIR)/final.v --spef-slow $(BACKEND_DIR)/final.spef \
	        --spef-fast $(BACKEND_DIR)/final.spef --grade $$grade --out $(CHECKS_DIR)/path_groups_grade$$grade \
	        --table $(CHECKS_DIR)/path_groups_grade$$grade.rst --run "$(RUN)" || exit 1; \
	done

# Picture of the routed layout for the README
# The cells are drawn from the final DEF with routing and fill left out, so that the macros, the placement,
# the clock tree buffers and the clock head stand apart at README size.
PICTURE_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
layout-picture: $(BACKEND_DIR)/final.odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $(FINAL_DEF) $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	    --out doc/images/layout.png

# Sign-off: timing between layouts, everything once the layout is complete
# Both grades judge the one layout, grade 2 first. Each run's output is kept beside its folder for the
# hand-off, and the target fails if either run or the own checks fail.
signoff-timing: $(BACKEND_DIR)/final.odb
	for config in $(SIGNOFF_GRADE2) $(SIGNOFF_CONFIG); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions \
	        --out build/signoff_timing/$$name || exit 1; \
	done

signoff: $(FINAL_GDS) views
	@mkdir -p build/signoff
	status=0; for config in $(SIGNOFF_GRADE2) $(SIGNOFF_CONFIG); do \
	    log=build/signoff/$$(basename $$config .toml).log; \
	    { signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $$log.status; } 2>&1 | tee $$log; \
	    [ "$$(cat $$log.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) own-checks || status=1; exit $$status
