# ----------------------------------------------------------------------------
# measures.mk  Layout and power figures of a routed build
# ----------------------------------------------------------------------------
# BUILD_DIR holds the flow's stage DEFs, LAYOUT_DIR the routed database
# (the ECO's layout folder for an ECO build) and SIGNOFF_OUT a sign-off
# output folder. SPARE_TABLE names the spare table, or is none for a layout
# without spares. Nothing is rebuilt here, so a missing input fails.

BUILD_DIR    ?= build/motion_estimator
LAYOUT_DIR   ?= $(BUILD_DIR)
SIGNOFF_OUT  ?= build/signoff/full
MEASURES_DIR ?= $(LAYOUT_DIR)/measures
SPARE_TABLE  ?=

MEASURE_STAGES   := floorplan place cts groute droute
MEASURE_PREFIXES := tools/repair_prefixes.tsv
MEASURE_ECO_LIST := $(LAYOUT_DIR)/reports/eco_added_cells.txt
MEASURE_SELFTEST := $(MEASURES_DIR)/selftest

measure_spares = $(if $(filter none,$(1)),--no-spares,$(if $(1),--spares $(1)))

# The ECO's added cells form the last stage; the ECO layout's own stage
# DEFs are copies of its routed DEF and are not read.
measure_stages = $(foreach stage,$(1),--stage $(stage)=$(BUILD_DIR)/$(stage).def) \
                 $(if $(filter-out $(BUILD_DIR),$(LAYOUT_DIR)),--stage eco=$(MEASURE_ECO_LIST))

# Runs the layout script with the options $(1) into the log $(2)
define run_measure_layout
	MEASURE_ARGS='$(1)' $(ROUTER) scripts/measure_layout.tcl >$(2) 2>&1
endef

define run_measure_power
	python3 scripts/measure_power.py --instances $(1)/power/instances.tsv --activity $(1)/activity/activity.tcl \
	    --netlist $(1)/layout/final.v $(2)
endef

.PHONY: measures measures-layout measures-power measures-selftest

measures: measures-layout measures-power

measures-layout:
	@test -f $(LAYOUT_DIR)/droute.odb || { echo "measures: no routed database $(LAYOUT_DIR)/droute.odb"; exit 1; }
	@mkdir -p $(MEASURES_DIR)
	@$(call run_measure_layout,--db $(LAYOUT_DIR)/droute.odb --report $(MEASURES_DIR)/layout.rpt \
	    --prefixes $(MEASURE_PREFIXES) $(call measure_spares,$(SPARE_TABLE)) $(call measure_stages,$(MEASURE_STAGES)),$(MEASURES_DIR)/layout.log); \
	status=$$?; grep -E '^(figure|measure_layout)' $(MEASURES_DIR)/layout.log; exit $$status

measures-power:
	@test -f $(SIGNOFF_OUT)/power/instances.tsv || { echo "measures: no sign-off power in $(SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(MEASURES_DIR)
	$(call run_measure_power,$(SIGNOFF_OUT),$(call measure_spares,$(SPARE_TABLE)) --report $(MEASURES_DIR)/power.rpt)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each script runs on a damaged input and must fail with the message that
# names the damage. The inputs are a cut instance table, a garbled activity
# line, no spare choice, a spare table that does not exist, a stage DEF cut
# inside its components, and a stage list without the routed stage.
MEASURE_GOOD_LAYOUT := --db $(LAYOUT_DIR)/droute.odb --report $(MEASURE_SELFTEST)/layout.rpt --prefixes $(MEASURE_PREFIXES)

measure_expect = if grep -q '$(2)' $(MEASURE_SELFTEST)/$(1).log; then echo "measures-selftest: $(1) fails as it should"; \
                 else echo "MEASURES-SELFTEST FAIL: $(1) did not fail on '$(2)'"; cat $(MEASURE_SELFTEST)/$(1).log | tail -5; exit 1; fi

measures-selftest:
	@test -f $(LAYOUT_DIR)/droute.odb || { echo "measures-selftest: no routed database $(LAYOUT_DIR)/droute.odb"; exit 1; }
	@test -f $(SIGNOFF_OUT)/power/instances.tsv || { echo "measures-selftest: no sign-off power in $(SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(MEASURE_SELFTEST)
	@mkdir -p $(MEASURE_SELFTEST)/cut $(MEASURE_SELFTEST)/garbled
	@for folder in cut garbled; do \
	    mkdir -p $(MEASURE_SELFTEST)/$$folder/power $(MEASURE_SELFTEST)/$$folder/activity $(MEASURE_SELFTEST)/$$folder/layout; \
	    ln -sf $(abspath $(SIGNOFF_OUT))/layout/final.v $(MEASURE_SELFTEST)/$$folder/layout/final.v; \
	done
	@head -n 100000 $(SIGNOFF_OUT)/power/instances.tsv >$(MEASURE_SELFTEST)/cut/power/instances.tsv
	@ln -sf $(abspath $(SIGNOFF_OUT))/activity/activity.tcl $(MEASURE_SELFTEST)/cut/activity/activity.tcl
	@ln -sf $(abspath $(SIGNOFF_OUT))/power/instances.tsv $(MEASURE_SELFTEST)/garbled/power/instances.tsv
	@sed '5000s/ {/ {fast /' $(SIGNOFF_OUT)/activity/activity.tcl >$(MEASURE_SELFTEST)/garbled/activity/activity.tcl
	@head -n 20000 $(BUILD_DIR)/place.def >$(MEASURE_SELFTEST)/cut_place.def
	@status=0; \
	if $(call run_measure_power,$(MEASURE_SELFTEST)/cut,--no-spares --report $(MEASURE_SELFTEST)/power.rpt) \
	    >$(MEASURE_SELFTEST)/power_cut.log 2>&1; then status=1; fi; \
	if $(call run_measure_power,$(MEASURE_SELFTEST)/garbled,--no-spares --report $(MEASURE_SELFTEST)/power.rpt) \
	    >$(MEASURE_SELFTEST)/power_garbled.log 2>&1; then status=1; fi; \
	if $(call run_measure_power,$(SIGNOFF_OUT),--report $(MEASURE_SELFTEST)/power.rpt) \
	    >$(MEASURE_SELFTEST)/power_unchosen.log 2>&1; then status=1; fi; \
	if $(call run_measure_layout,$(MEASURE_GOOD_LAYOUT) --spares $(MEASURE_SELFTEST)/absent.tsv,$(MEASURE_SELFTEST)/layout_spares.log); \
	    then status=1; fi; \
	if $(call run_measure_layout,$(MEASURE_GOOD_LAYOUT) --no-spares --stage place=$(MEASURE_SELFTEST)/cut_place.def,$(MEASURE_SELFTEST)/layout_cut.log); \
	    then status=1; fi; \
	if $(call run_measure_layout,$(MEASURE_GOOD_LAYOUT) --no-spares $(call measure_stages,$(filter-out droute,$(MEASURE_STAGES))),$(MEASURE_SELFTEST)/layout_stage.log); \
	    then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "MEASURES-SELFTEST FAIL: a damaged input passed"; exit 1; fi
	@$(call measure_expect,power_cut,lacks [0-9]* instances of the netlist)
	@$(call measure_expect,power_garbled,activity.tcl:5000: cannot read)
	@$(call measure_expect,power_unchosen,give a spare table)
	@$(call measure_expect,layout_spares,absent.tsv cannot be read)
	@$(call measure_expect,layout_cut,has no complete COMPONENTS section)
	@$(call measure_expect,layout_stage,cells are in no stage given)
	@echo "MEASURES-SELFTEST PASS: every damaged input fails"
