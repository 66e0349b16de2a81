# ----------------------------------------------------------------------------
# flow.mk  Layout stages of motion_estimator
# ----------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which sets ROUTER (the
# place-and-route command) and PICTURE (OpenROAD for pictures). Each stage
# writes its database and DEF, and is redone only when the content of its
# inputs changes.

LAYOUT_DIR     ?= build/motion_estimator
STAMP_DIR      ?= $(LAYOUT_DIR)/stamps
CONTENT_STAMP  ?= scripts/content_stamp.sh
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/motion_estimator.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_PICTURE ?= runs/layout_place.png
PICTURE_WIDTH  ?= 800

LAYOUT_ENV := RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SDC) flow/settings.tcl flow/setup.tcl \
                    flow/place.tcl flow/scan_stitch.tcl

# Runs a stage script and keeps its log beside its results
define run_layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(ROUTER) flow/$(1).tcl >$(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

.PHONY: floorplan place layout-picture check-floorplan check-floorplan-selftest

floorplan: $(LAYOUT_DIR)/floorplan.odb
place:     $(LAYOUT_DIR)/place.odb

FORCE:

$(STAMP_DIR)/floorplan.stamp: FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(FLOORPLAN_INPUTS)

$(STAMP_DIR)/place.stamp: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(PLACE_INPUTS)

$(LAYOUT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.stamp
	$(call run_layout_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(STAMP_DIR)/place.stamp
	$(call run_layout_stage,place)
	grep -E '^(worst slack|tns)' $(LAYOUT_DIR)/reports/place_timing.rpt

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/place.def:     $(LAYOUT_DIR)/place.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/place.def flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE) flow/picture.tcl >$(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 307200

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# The start is held to the utilization target, the placed layout to the
# rest. The self-test passes only if the check fails a damaged copy for
# both of the faults put into it.
check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def
	status=0; \
	for stage in floorplan place; do \
	    CHECK_DEF=$(LAYOUT_DIR)/$$stage.def CHECK_STAGE=$$stage \
	        $(ROUTER) scripts/check_floorplan.tcl >$(LAYOUT_DIR)/check_$$stage.log 2>&1 || status=1; \
	    grep -E '^(PASS|MISS|NOTE|FAIL|OK) ' $(LAYOUT_DIR)/check_$$stage.log; \
	done; \
	exit $$status

check-floorplan-selftest: $(LAYOUT_DIR)/place.def
	CHECK_DEF=$< DAMAGED_DEF=$(LAYOUT_DIR)/place_damaged.def \
	    $(ROUTER) scripts/damage_floorplan.tcl >$(LAYOUT_DIR)/damage.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/damage.log; exit 1; }
	if CHECK_DEF=$(LAYOUT_DIR)/place_damaged.def CHECK_STAGE=place \
	    $(ROUTER) scripts/check_floorplan.tcl >$(LAYOUT_DIR)/check_damaged.log 2>&1; then \
	    echo "check-floorplan passed a damaged layout"; exit 1; fi
	grep '^MISS macro: window_bank_1 is R180' $(LAYOUT_DIR)/check_damaged.log
	grep '^MISS pins: fill_valid is on the west edge' $(LAYOUT_DIR)/check_damaged.log
	@echo "check-floorplan-selftest: the damaged layout failed as it should"
