# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of motion_estimator
# ----------------------------------------------------------------------------
# Tool command lines live in tools/tools.mk. A stage is redone when the
# content of its inputs changes, not their dates (scripts/content_stamp.sh).

TOP       := motion_estimator
BUILD_DIR := build/$(TOP)
STAMP_DIR := $(BUILD_DIR)/stamps

CONTENT_STAMP := scripts/content_stamp.sh

comma := ,
empty :=
space := $(empty) $(empty)

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# design.json at the root lists the RTL; until it exists every rtl/*.sv is
# read with motion_estimator as top.
DESIGN_JSON := design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
design_key        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"] or []))')
RTL_FILES        := $(call design_key,files)
RTL_INCLUDE_DIRS := $(call design_key,inc)
else
RTL_FILES        := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE_DIRS := rtl
endif
RTL_HEADERS := $(sort $(foreach folder,$(RTL_INCLUDE_DIRS),$(wildcard $(folder)/*.svh)))

# Parameters of the top for a trial, such as SAD_LANES=10; empty for the RTL's own
RTL_PARAMETERS :=
ifneq ($(SAD_LANES),)
RTL_PARAMETERS := SAD_LANES=$(SAD_LANES)
endif

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_SLOW   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
FUNC_SDC        := constraints/func.sdc
SHIFT_SDC       := constraints/shift.sdc
SDC_AFTER_TREE  := constraints/after_tree.tcl
SIGNOFF_TCL_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Stage outputs
# ----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The layout include may set these to its own stage names.
PLACED_DEF       := $(BUILD_DIR)/place.def
FINAL_NETLIST    := $(BUILD_DIR)/final.v
FLOW_CI_STAGE    := place
FLOW_FINAL_STAGE := place

include tools/tools.mk
include tools/equivalence.mk
-include tb/bench.mk
-include flow/flow.mk
-include tests/checks.mk
-include flow/eco.mk
-include flow/measures.mk
-include flow/spares.mk

.PHONY: all cases cases-check model-test lint bench unit synth equivalence floorplan place picture \
        check-floorplan early ci signoff-ci route-check route-check-selftest signoff signoff-command \
        FORCE

all: synth

FORCE:

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------
CASES_DIR       := tests/cases
CASES_GENERATOR := model/gen_cases.py

cases:
	python3 $(CASES_GENERATOR) --out $(CASES_DIR)

# The committed cases must be exactly what the model writes today.
cases-check:
	python3 $(CASES_GENERATOR) --check $(CASES_DIR)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
lint:
	$(run_lint)

bench unit: cases-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units.rpt

$(STAMP_DIR)/synth.stamp: FORCE
	@$(CONTENT_STAMP) $@ $(SYNTH_SETTINGS) $(RTL_FILES) $(RTL_HEADERS) $(FUNC_SDC) $(SYNTH_SCRIPT)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.stamp
	$(run_synthesis)

$(SYNTH_DIR)/units.rpt: $(SYNTH_NETLIST) scripts/unit_area.py
	python3 scripts/unit_area.py $(SYNTH_NETLIST) --top $(TOP) --depth 2 \
	    --lib $(STD_LIB_SLOW) $(addprefix --macro-lib ,$(SRAM_LIBS_SLOW)) >$@
	head -1 $@; grep '^$(TOP) ' $@

equivalence: $(EQUIVALENCE_RESULT)

# ----------------------------------------------------------------------------
# Layout (stages in flow/flow.mk)
# ----------------------------------------------------------------------------
# The layout include gives the recipes, check-floorplan's among them.
floorplan: synth
place: floorplan
picture: layout-picture
check-floorplan: place

early: place
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
# Two lanes run side by side: the steps that need only the sources, and
# synthesis with the layout and its checks.
CI_SOURCE_STEPS := cases-check model-test lint unit signoff-ci
CI_LAYOUT_STEPS := synth equivalence $(FLOW_CI_STAGE) \
                   check-floorplan check-floorplan-selftest early \
                   scan-shift scan-shift-selftest reset-x reset-x-selftest \
                   route-check route-check-selftest clock-check clock-check-selftest \
                   spare-check spare-check-selftest \
                   connectivity-check connectivity-check-selftest \
                   equivalence-routed equivalence-routed-selftest

ci:
	@mkdir -p build/ci
	@scripts/run_steps.sh $(CI_SOURCE_STEPS) >build/ci/sources.txt 2>&1 & sources=$$!; \
	scripts/run_steps.sh $(CI_LAYOUT_STEPS) >build/ci/layout.txt 2>&1; layout=$$?; \
	wait $$sources; sources=$$?; \
	cat build/ci/sources.txt build/ci/layout.txt; \
	[ $$sources -eq 0 ] && [ $$layout -eq 0 ]

model-test:
	python3 -m pytest -q model

# The routed layout: no router or antenna violation, no negative slack
route-check: droute
	python3 scripts/check_route.py $(BUILD_DIR)/reports

route-check-selftest: droute
	python3 scripts/check_route.py --selftest $(BUILD_DIR)/reports

signoff-ci:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off: the command on the routed layout, then the project's
# own checks of what the command does not measure. Every step runs, and any
# miss fails the target.
SIGNOFF_STEPS := signoff-command check-floorplan scan-shift reset-x clock-check views-check \
                 views-timing lef-route-check connectivity-check route-check spare-check \
                 equivalence-routed

signoff: $(FLOW_FINAL_STAGE) gds equivalence
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-command: $(FLOW_FINAL_STAGE) gds
	$(SIGNOFF) $(SIGNOFF_CONFIG) --out build/signoff/full
