# Tool commands for the flow

THREADS ?= 8

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck
VIEW_TOOL   ?= openroad

# synthesis: gatesyn SCRIPT TOP FILE_LIST SDC OUT_DIR THREADS
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# equivalence reference of the RTL, outputs that scan rewires left off
SYNTH_REF = $(SYNTH_TOOL) ref --threads $(THREADS) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port))

# four-state simulation: SIM TOP FILE_LIST, exits non-zero on an error or a failed assertion
SIM = $(TOOLS_DIR)/hooks/sim.sh

# place and route: OpenROAD Tcl, laypnr's own settings from the hook
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOK = $(TOOLS_DIR)/hooks/pnr_settings.tcl

# pictures: openroad, since the place and route tool draws none
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# equivalence job from its template
EQUIV = $(EQUIV_TOOL) --config
EQUIV_TEMPLATE = $(TOOLS_DIR)/equiv.yaml.in
