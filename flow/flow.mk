# ----------------------------------------------------------------------------
# flow.mk  Layout stages of motion_estimator
# ----------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which sets ROUTER (the
# place-and-route command). Each stage writes its database and DEF, and is
# redone only when the content of its inputs changes.

LAYOUT_DIR     ?= build/motion_estimator
STAMP_DIR      ?= $(LAYOUT_DIR)/stamps
CONTENT_STAMP  ?= scripts/content_stamp.sh
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/motion_estimator.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_PICTURE ?= runs/layout_place.png
PICTURE_WIDTH  ?= 1000

LAYOUT_ENV := RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SDC) flow/settings.tcl flow/setup.tcl \
                    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl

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

$(STAMP_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) FORCE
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
# Clock tree and routing
# ----------------------------------------------------------------------------
# From the tree on, the constraints are read a second time once the tree
# stands, so that the port budgets count from its mean arrival.
LAYOUT_SDC_AFTER_TREE ?= constraints/after_tree.tcl
LAYOUT_ENV += SDC_AFTER_TREE=$(LAYOUT_SDC_AFTER_TREE)

TREE_CONSTRAINTS := $(sort $(LAYOUT_SDC) $(LAYOUT_SDC_AFTER_TREE) constraints/func.sdc)
CTS_INPUTS       := $(LAYOUT_DIR)/place.odb $(TREE_CONSTRAINTS) flow/settings.tcl flow/setup.tcl \
                    flow/timing.tcl flow/cts.tcl flow/scan_reorder.tcl flow/spares.tcl

GROUTE_INPUTS    := $(LAYOUT_DIR)/cts.odb $(TREE_CONSTRAINTS) flow/settings.tcl flow/setup.tcl \
                    flow/timing.tcl flow/groute.tcl

DROUTE_INPUTS    := $(LAYOUT_DIR)/groute.odb $(TREE_CONSTRAINTS) flow/settings.tcl flow/setup.tcl \
                    flow/timing.tcl flow/droute.tcl

.PHONY: cts groute droute
cts: place
cts: $(LAYOUT_DIR)/cts.odb
groute: cts
groute: $(LAYOUT_DIR)/groute.odb
droute: groute
droute: $(LAYOUT_DIR)/droute.odb

$(STAMP_DIR)/cts.stamp: $(LAYOUT_DIR)/place.odb FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(CTS_INPUTS)

$(LAYOUT_DIR)/cts.odb: $(STAMP_DIR)/cts.stamp
	$(call run_layout_stage,cts)
	cat $(LAYOUT_DIR)/reports/cts_slack.rpt

$(STAMP_DIR)/groute.stamp: $(LAYOUT_DIR)/cts.odb FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(GROUTE_INPUTS)

$(LAYOUT_DIR)/groute.odb: $(STAMP_DIR)/groute.stamp
	$(call run_layout_stage,groute)
	cat $(LAYOUT_DIR)/reports/groute_slack.rpt $(LAYOUT_DIR)/reports/groute_route.rpt

# The global route's summary is an input too, since the detailed route
# reads its overflow
$(STAMP_DIR)/droute.stamp: $(LAYOUT_DIR)/groute.odb FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(DROUTE_INPUTS) \
	    $(LAYOUT_DIR)/reports/groute_route.rpt

$(LAYOUT_DIR)/droute.odb: $(STAMP_DIR)/droute.stamp
	$(call run_layout_stage,droute)
	cat $(LAYOUT_DIR)/reports/droute_slack.rpt $(LAYOUT_DIR)/reports/droute_route.rpt

$(LAYOUT_DIR)/cts.def:    $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/groute.def: $(LAYOUT_DIR)/groute.odb
$(LAYOUT_DIR)/droute.def: $(LAYOUT_DIR)/droute.odb

# The routed DEF under the name that sign-off reads
.PHONY: final
final: $(LAYOUT_DIR)/final.def

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/droute.odb
	cp $(LAYOUT_DIR)/droute.def $@

# The routed netlist for the equivalence check, without fill or antenna cells
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: netlist
netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(LAYOUT_DIR)/droute.odb flow/write_netlist.tcl flow/setup.tcl flow/settings.tcl
	$(call run_layout_stage,write_netlist)
	grep '^netlist:' $(LAYOUT_DIR)/write_netlist.log

# ----------------------------------------------------------------------------
# Clock arrival check
# ----------------------------------------------------------------------------
# Arrival at the port registers of each interface and the offset between
# the domains, on the routed database at every corner. The self-test hangs
# one fill register on the clock port and must see the check fail.
CLOCK_CHECK_ENV := RESULTS_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC)

.PHONY: clock-check clock-check-selftest
clock-check: $(LAYOUT_DIR)/droute.odb
	@$(CLOCK_CHECK_ENV) $(ROUTER) scripts/check_clocks.tcl >$(LAYOUT_DIR)/clock_check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|MISS|CLOCK-CHECK)|Error' $(LAYOUT_DIR)/clock_check.log; \
	grep -q '^CLOCK-CHECK PASS' $(LAYOUT_DIR)/clock_check.log && [ $$status -eq 0 ]

clock-check-selftest: $(LAYOUT_DIR)/droute.odb
	@CLOCK_CHECK_DAMAGE=1 $(CLOCK_CHECK_ENV) $(ROUTER) scripts/check_clocks.tcl \
	    >$(LAYOUT_DIR)/clock_check_damaged.log 2>&1; \
	status=$$?; \
	grep -E '^(damage|MISS)' $(LAYOUT_DIR)/clock_check_damaged.log; \
	if [ $$status -eq 0 ]; then echo "CLOCK-CHECK-SELFTEST FAIL: the damaged layout passed"; exit 1; fi; \
	if ! grep -q '^MISS fill' $(LAYOUT_DIR)/clock_check_damaged.log; then \
	    echo "CLOCK-CHECK-SELFTEST FAIL: the check did not run to the fill registers"; exit 1; fi; \
	echo "CLOCK-CHECK-SELFTEST PASS: the damaged layout fails"

# ----------------------------------------------------------------------------
# Connectivity check
# ----------------------------------------------------------------------------
# Every signal net routed and every supply pin on a supply net, on the
# routed database. The self-test strips one wire and unhooks one supply pin.
.PHONY: connectivity-check connectivity-check-selftest
connectivity-check: $(LAYOUT_DIR)/droute.odb
	@RESULTS_DIR=$(LAYOUT_DIR) $(ROUTER) scripts/check_connectivity.tcl >$(LAYOUT_DIR)/connectivity_check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|MISS|CONNECTIVITY-CHECK)|Error' $(LAYOUT_DIR)/connectivity_check.log; \
	grep -q '^CONNECTIVITY-CHECK PASS' $(LAYOUT_DIR)/connectivity_check.log && [ $$status -eq 0 ]

connectivity-check-selftest: $(LAYOUT_DIR)/droute.odb
	@CONNECTIVITY_DAMAGE=1 RESULTS_DIR=$(LAYOUT_DIR) $(ROUTER) scripts/check_connectivity.tcl \
	    >$(LAYOUT_DIR)/connectivity_check_damaged.log 2>&1; \
	status=$$?; \
	grep -E '^(damage|MISS)' $(LAYOUT_DIR)/connectivity_check_damaged.log; \
	if [ $$status -eq 0 ]; then echo "CONNECTIVITY-CHECK-SELFTEST FAIL: the damaged layout passed"; exit 1; fi; \
	if ! grep -q '^MISS nets' $(LAYOUT_DIR)/connectivity_check_damaged.log || \
	   ! grep -q '^MISS supply' $(LAYOUT_DIR)/connectivity_check_damaged.log; then \
	    echo "CONNECTIVITY-CHECK-SELFTEST FAIL: a damage went unseen"; exit 1; fi; \
	echo "CONNECTIVITY-CHECK-SELFTEST PASS: the damaged layout fails"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF merged with the kit's cell and SRAM layouts by KLayout.
# Every LEF is named in full, since the reader would otherwise look for it
# beside the DEF and stream the layout without its vias.
GDS_KIT     ?= $(PDK_ROOT)/ihp-sg13g2
GDS_LAYERS  := $(GDS_KIT)/libs.tech/klayout/tech/sg13g2.map
GDS_SRAMS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS    := $(GDS_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $(GDS_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS   := $(GDS_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)

.PHONY: gds
gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --top motion_estimator --map $(GDS_LAYERS) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --out $@ >$(LAYOUT_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	grep '^gds: ' $(LAYOUT_DIR)/gds.log

# Continuous integration runs the flow through the detailed route
FLOW_CI_STAGE    := droute
FLOW_FINAL_STAGE := final

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
LAYOUT_ROUTED_PICTURE ?= runs/layout_routed.png

layout-picture: $(LAYOUT_PICTURE) $(LAYOUT_ROUTED_PICTURE)

# Both are drawn straight from the DEF with the cell sizes of the LEF views,
# as palette PNGs small enough for the README.
PICTURE_COMMAND = python3 flow/layout_picture.py $(addprefix --lef ,$(GDS_LEFS)) \
                  --width $(PICTURE_WIDTH)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/place.def flow/layout_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_COMMAND) --def $< --out $@ --title "motion_estimator placed" \
	    --note "Generated by flow/layout_picture.py from the placed DEF"
	test $$(stat -c %s $@) -lt 307200

$(LAYOUT_ROUTED_PICTURE): $(LAYOUT_DIR)/droute.def flow/layout_picture.py
	mkdir -p $(dir $@)
	$(PICTURE_COMMAND) --def $< --out $@ --wires --title "motion_estimator routed" \
	    --note "Generated by flow/layout_picture.py from the routed DEF"
	test $$(stat -c %s $@) -lt 307200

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract, each corner's constraints and each corner's timing view come
# from sessions of their own; the rest are copies of the routed stage's own
# outputs. The hand-off constraints are written for each mode and corner,
# because the port budgets count from the clock tree's arrival, which
# differs by corner.
VIEWS_DIR     := $(LAYOUT_DIR)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func shift
VIEW_SDCS     := func constraints/func.sdc shift constraints/shift.sdc
VIEW_INPUTS   := $(LAYOUT_DIR)/droute.odb flow/views.tcl flow/settings.tcl
VIEW_ENV      := RESULTS_DIR=$(LAYOUT_DIR) VIEW_SDCS='$(VIEW_SDCS)'
VIEW_STA      := sta -threads $(THREADS) -no_init -no_splash -exit

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/motion_estimator_$(corner).lib)
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/motion_estimator_$(mode)_$(corner).sdc))

.PHONY: views views-sta views-timing views-timing-selftest views-check views-check-selftest
views: $(VIEWS_DIR)/motion_estimator.lef $(VIEWS_DIR)/motion_estimator_pins.csv $(VIEW_LIBS) $(VIEW_SDC_FILES) \
       $(VIEWS_DIR)/motion_estimator.spef $(VIEWS_DIR)/motion_estimator.v $(VIEWS_DIR)/motion_estimator.gds
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/motion_estimator.lef $(VIEWS_DIR)/motion_estimator_pins.csv &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=abstract $(VIEW_ENV) $(ROUTER) flow/views.tcl >$(VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/motion_estimator_func_%.sdc $(VIEWS_DIR)/motion_estimator_shift_%.sdc $(VIEWS_DIR)/port_slack_flow_%.csv: \
        $(VIEW_INPUTS) $(LAYOUT_DIR)/droute.spef scripts/scale_spef.py constraints/func.sdc constraints/shift.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=constraints VIEW_CORNER=$* $(VIEW_ENV) $(ROUTER) flow/views.tcl >$(VIEWS_DIR)/constraints_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/constraints_$*.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/constraints_$*.log

$(VIEWS_DIR)/motion_estimator_%.lib: $(VIEW_INPUTS) $(LAYOUT_DIR)/droute.spef scripts/scale_spef.py \
        $(VIEWS_DIR)/motion_estimator_func_%.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=timing VIEW_CORNER=$* $(VIEW_ENV) $(ROUTER) flow/views.tcl >$(VIEWS_DIR)/timing_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/timing_$*.log

$(VIEWS_DIR)/motion_estimator.spef: $(LAYOUT_DIR)/droute.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/motion_estimator.v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/motion_estimator.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off constraints in a plain timing session
# ----------------------------------------------------------------------------
# OpenSTA with the kit's libraries of one corner, the routed netlist and
# the hand-off constraints alone. Every mode's constraints must read without
# a warning. The func session then times the ports on the corner's scaled
# extraction, for the comparison with the flow and the Liberty views.
VIEW_STA_ENV := VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME)

$(VIEWS_DIR)/plain_%.log: $(VIEWS_DIR)/motion_estimator.v $(VIEW_SDC_FILES) scripts/views_sta.tcl flow/settings.tcl
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_STA_ENV) $(VIEW_STA) scripts/views_sta.tcl >$@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }; \
	if grep -E '^(Warning|Error)' $@.part; then exit 1; fi
	mv $@.part $@
	grep '^plain:' $@

$(VIEWS_DIR)/port_timing_%.csv $(VIEWS_DIR)/port_slack_handoff_%.csv: $(VIEWS_DIR)/motion_estimator.v \
        $(VIEWS_DIR)/motion_estimator_func_%.sdc $(LAYOUT_DIR)/droute.spef scripts/views_sta.tcl scripts/scale_spef.py
	VIEW_MODE=func VIEW_CORNER=$* VIEW_SPEF=$(LAYOUT_DIR)/droute.spef $(VIEW_STA_ENV) $(VIEW_STA) scripts/views_sta.tcl \
	    >$(VIEWS_DIR)/port_timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/port_timing_$*.log; exit 1; }
	if grep -E '^(Warning|Error)' $(VIEWS_DIR)/port_timing_$*.log; then exit 1; fi
	grep '^plain:' $(VIEWS_DIR)/port_timing_$*.log

views-sta: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/plain_$(mode)_$(corner).log))

# The flow's port slack against the hand-off constraints', and the layout's
# port timing against the Liberty views, each within 0.05 ns. The layout's
# setup and hold are timed with the block's derates and its clock to output
# without, as the views carry them. The self-test shifts a setup and a hold
# arc by 0.1 ns and spoils the port timing files in copies, and each copy
# must fail.
VIEW_TIMING_INPUTS := $(VIEW_LIBS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/port_timing_$(corner).csv \
                      $(VIEWS_DIR)/port_slack_flow_$(corner).csv) scripts/compare_port_timing.py scripts/check_views.py

views-timing: $(VIEW_TIMING_INPUTS)
	python3 scripts/compare_port_timing.py --views $(VIEWS_DIR) --limit 0.05 >$(VIEWS_DIR)/port_timing.rpt; \
	status=$$?; cat $(VIEWS_DIR)/port_timing.rpt; exit $$status

views-timing-selftest: $(VIEW_TIMING_INPUTS)
	python3 scripts/compare_port_timing.py --views $(VIEWS_DIR) --limit 0.05 --selftest

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------
# Every port of the netlist is a pin of the LEF, of each Liberty view and of
# the pin list, with its direction, on its edge and with its clock's arcs;
# the LEF matches the GDS and keeps the supply and chip layers. The
# self-test damages a copy of the views and must see every damage.
VIEW_CHECK := python3 scripts/check_views.py --views $(VIEWS_DIR) --config $(SIGNOFF_CONFIG)

views-check: views scripts/check_views.py
	$(VIEW_CHECK)

views-check-selftest: views scripts/check_views.py
	$(VIEW_CHECK) --selftest

# ----------------------------------------------------------------------------
# Abstract routed at chip level
# ----------------------------------------------------------------------------
# The kit's LEFs and the block's abstract alone, the block fixed in a die
# with a margin on every side, and each pin routed from a port on the die
# edge across from it. The self-test routes to a copy with one pin moved
# under the obstruction and one put on Metal2, and must see each named.
LEF_ROUTE_DIR   := $(LAYOUT_DIR)/lef_route
LEF_ROUTE_INPUT := $(VIEWS_DIR)/motion_estimator.lef
LEF_ROUTE_LOG   := $(LEF_ROUTE_DIR)/lef_route_check.log
LEF_ROUTE_BAD   := $(LEF_ROUTE_DIR)/damaged

.PHONY: lef-route-check lef-route-check-selftest
lef-route-check: $(LEF_ROUTE_INPUT) scripts/check_lef_route.tcl flow/settings.tcl
	@mkdir -p $(LEF_ROUTE_DIR)
	@BLOCK_LEF=$(LEF_ROUTE_INPUT) TRIAL_DIR=$(LEF_ROUTE_DIR) $(ROUTER) scripts/check_lef_route.tcl \
	    >$(LEF_ROUTE_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(NOTE|MISS|LEF-ROUTE-CHECK)|ERROR|^Error' $(LEF_ROUTE_LOG); \
	grep -q '^LEF-ROUTE-CHECK PASS' $(LEF_ROUTE_LOG) && [ $$status -eq 0 ]

lef-route-check-selftest: $(LEF_ROUTE_INPUT) scripts/check_lef_route.tcl flow/settings.tcl
	@mkdir -p $(LEF_ROUTE_BAD)
	@TRIAL_DAMAGE=1 BLOCK_LEF=$(LEF_ROUTE_INPUT) TRIAL_DIR=$(LEF_ROUTE_BAD) $(ROUTER) scripts/check_lef_route.tcl \
	    >$(LEF_ROUTE_BAD)/lef_route_check.log 2>&1; \
	status=$$?; \
	log=$(LEF_ROUTE_BAD)/lef_route_check.log; \
	grep -E '^(damage|MISS|LEF-ROUTE-CHECK)|ERROR|^Error' $$log; \
	if [ $$status -eq 0 ]; then echo "LEF-ROUTE-CHECK-SELFTEST FAIL: the damaged LEF passed"; exit 1; fi; \
	if ! grep -q '^LEF-ROUTE-CHECK FAIL' $$log; then \
	    echo "LEF-ROUTE-CHECK-SELFTEST FAIL: the check did not run to its end"; exit 1; fi; \
	damaged=$$(sed -n 's/^damage: \([^ ]*\) .*/\1/p' $$log); \
	if [ -z "$$damaged" ]; then echo "LEF-ROUTE-CHECK-SELFTEST FAIL: no pin was damaged"; exit 1; fi; \
	for pin in $$damaged; do \
	    if ! grep -q -F "MISS $$pin:" $$log; then \
	        echo "LEF-ROUTE-CHECK-SELFTEST FAIL: $$pin was damaged but not named"; exit 1; fi; \
	done; \
	echo "LEF-ROUTE-CHECK-SELFTEST PASS: the damaged LEF fails on" $$damaged

# ----------------------------------------------------------------------------
# Layout reports
# ----------------------------------------------------------------------------
# Repair and hold buffers of each stage by region and unit, and the spread
# of the box-sum registers by integral lane, into the reports folder
.PHONY: layout-reports
layout-reports: $(LAYOUT_DIR)/droute.odb
	for stage in place cts groute droute; do \
	    RESULTS_DIR=$(LAYOUT_DIR) STAGE=$$stage SDC_FILE=$(LAYOUT_SDC) \
	        $(ROUTER) scripts/report_buffers.tcl >$(LAYOUT_DIR)/buffers_$$stage.log 2>&1 \
	        || { tail -20 $(LAYOUT_DIR)/buffers_$$stage.log; exit 1; }; \
	    grep '^buffers:' $(LAYOUT_DIR)/buffers_$$stage.log; \
	done
	RESULTS_DIR=$(LAYOUT_DIR) STAGE=place SDC_FILE=$(LAYOUT_SDC) \
	    $(ROUTER) scripts/report_lanes.tcl >$(LAYOUT_DIR)/lanes.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/lanes.log; exit 1; }
	grep '^lanes:' $(LAYOUT_DIR)/lanes.log
