# Back end: clock tree, routing, fill, GDS and sign-off

BACKEND_DIR := build/backend
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/report_timing.tcl flow/test_controls.tcl
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
LOG_CHECK := python3 scripts/flow_log_check.py

.PHONY: cts route finish gds views backend layout-picture clocks signoff-timing signoff

# Clock tree, balancing and timing repair
$(BACKEND_DIR)/cts.stamp: FORCE $(FLOW_DIR)/place.odb
	@$(STAMP) $@ $(FLOW_DIR)/place.stamp $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON) flow/cts.tcl "$(PNR)"

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.stamp $(FLOW_DIR)/place.odb
	@mkdir -p $(BACKEND_DIR)
	OUT_DIR=$(BACKEND_DIR) PLACE_DB=$(FLOW_DIR)/place.odb SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR) flow/cts.tcl > $(BACKEND_DIR)/cts.log 2>&1 || { tail -20 $(BACKEND_DIR)/cts.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/cts.log
	@grep -E "^(cts: [0-9]|timing:|worst slack)" $(BACKEND_DIR)/cts.log

cts: $(BACKEND_DIR)/cts.odb

# Clock insertion and skew at both corners
clocks: $(BACKEND_DIR)/cts.odb
	python3 scripts/clock_report.py --def $(BACKEND_DIR)/cts.def --out $(BACKEND_DIR)/clocks \
	    --openroad "$(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)"

# Global route, repair, detailed route
$(BACKEND_DIR)/route.stamp: FORCE $(BACKEND_DIR)/cts.odb
	@$(STAMP) $@ $(BACKEND_DIR)/cts.stamp $(BACKEND_COMMON) flow/route.tcl "$(PNR)"

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.stamp $(BACKEND_DIR)/cts.odb
	OUT_DIR=$(BACKEND_DIR) CTS_DB=$(BACKEND_DIR)/cts.odb SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR) flow/route.tcl > $(BACKEND_DIR)/route.log 2>&1 || { tail -20 $(BACKEND_DIR)/route.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/route.log
	@grep -E "^(route:|timing:|worst slack)" $(BACKEND_DIR)/route.log

route: $(BACKEND_DIR)/route.odb

# Fill, final database, DEF and netlist
$(BACKEND_DIR)/final.stamp: FORCE $(BACKEND_DIR)/route.odb
	@$(STAMP) $@ $(BACKEND_DIR)/route.stamp $(BACKEND_COMMON) flow/finish.tcl "$(PNR)"

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/final.stamp $(BACKEND_DIR)/route.odb
	OUT_DIR=$(BACKEND_DIR) ROUTE_DB=$(BACKEND_DIR)/route.odb FINAL_DEF=$(FINAL_DEF) SDC=$(SDC_FUNC) \
	    PNR_HOOK=$(PNR_HOOK) $(PNR) flow/finish.tcl > $(BACKEND_DIR)/finish.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/finish.log; exit 1; }
	$(LOG_CHECK) $(BACKEND_DIR)/finish.log
	@grep -E "^finish:" $(BACKEND_DIR)/finish.log

finish: $(BACKEND_DIR)/final.odb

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

# Hand-off LEF and Liberty, one corner a session
VIEW_CORNERS := slow fast
$(BACKEND_DIR)/$(TOP)_%.lib: $(BACKEND_DIR)/final.odb flow/views.tcl
	OUT_DIR=$(BACKEND_DIR) CORNER=$* FINAL_DB=$(BACKEND_DIR)/final.odb SPEF=$(BACKEND_DIR)/final.spef SDC=$(SDC_FUNC) \
	    PNR_HOOK=$(PNR_HOOK) $(PNR) flow/views.tcl > $(BACKEND_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/views_$*.log; exit 1; }
	@grep "^views:" $(BACKEND_DIR)/views_$*.log

views: $(foreach corner,$(VIEW_CORNERS),$(BACKEND_DIR)/$(TOP)_$(corner).lib)

backend: gds views

# Picture of the routed layout for the README
layout-picture: $(BACKEND_DIR)/final.odb flow/picture.tcl
	DEF=$(FINAL_DEF) IMAGE=doc/images/layout.png RESOLUTION=0.45 $(VIEW) flow/picture.tcl \
	    > $(BACKEND_DIR)/layout_picture.log 2>&1 || { tail -20 $(BACKEND_DIR)/layout_picture.log; exit 1; }

# Sign-off: timing between layouts, everything once the layout is complete
signoff-timing: $(BACKEND_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions \
	    --out build/signoff_timing

signoff: $(FINAL_GDS) views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) own-checks || status=1; exit $$status
