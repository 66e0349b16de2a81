# ----------------------------------------------------------------------------
# eco.mk  Functional ECO of a new netlist on the routed layout
# ----------------------------------------------------------------------------
# ECO_NETLIST names the netlist of the changed RTL, synthesized by the same
# script. The ECO starts from the routed stage of this build and writes its
# layout under the routed stage's own names, so every check of the routed
# layout reads it with LAYOUT_DIR set to ECO_LAYOUT_DIR.

ECO_DIR       ?= build/$(TOP)/eco
ECO_STAMP_DIR := $(ECO_DIR)/stamps
ECO_NETLIST   ?=

ECO_LAYOUT_DIR   := $(ECO_DIR)/layout
ECO_START_DUMP   := $(ECO_DIR)/start.dump
ECO_PATCHED_DUMP := $(ECO_DIR)/patched.dump
ECO_PATCH_FILE   := $(ECO_DIR)/patch.tcl
ECO_PATCH_REPORT := $(ECO_DIR)/patch.rpt
ECO_LIBERTY      := $(STD_LIB_SLOW)

.PHONY: eco eco-patch eco-record eco-picture

eco-netlist-given:
	@test -n "$(ECO_NETLIST)" || { echo "eco: give ECO_NETLIST, the netlist of the changed RTL"; exit 1; }
	@test -f "$(ECO_NETLIST)" || { echo "eco: $(ECO_NETLIST) does not exist"; exit 1; }

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Both netlists are linked flat by the router and compared endpoint by
# endpoint; the patch holds the cones that changed.
$(ECO_START_DUMP): $(LAYOUT_NETLIST) flow/eco_dump.tcl flow/settings.tcl
	mkdir -p $(ECO_DIR)
	ECO_NETLIST=$< ECO_DUMP=$@ $(ROUTER) flow/eco_dump.tcl >$(ECO_DIR)/start_dump.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/start_dump.log; rm -f $@; exit 1; }

$(ECO_PATCHED_DUMP): $(ECO_NETLIST) flow/eco_dump.tcl flow/settings.tcl
	mkdir -p $(ECO_DIR)
	ECO_NETLIST=$< ECO_DUMP=$@ $(ROUTER) flow/eco_dump.tcl >$(ECO_DIR)/patched_dump.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/patched_dump.log; rm -f $@; exit 1; }

$(ECO_PATCH_FILE): $(ECO_START_DUMP) $(ECO_PATCHED_DUMP) scripts/eco_patch.py
	python3 scripts/eco_patch.py --start $(ECO_START_DUMP) --patched $(ECO_PATCHED_DUMP) \
	    --liberty $(ECO_LIBERTY) --patch $@ --report $(ECO_PATCH_REPORT) || { rm -f $@; exit 1; }

eco-patch: eco-netlist-given $(ECO_PATCH_FILE)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO_INPUTS := $(LAYOUT_DIR)/droute.odb $(LAYOUT_DIR)/droute.spef $(ECO_PATCH_FILE) $(TREE_CONSTRAINTS) tools/eco_repair.tcl \
              flow/settings.tcl flow/setup.tcl flow/timing.tcl flow/eco.tcl

$(ECO_STAMP_DIR)/layout.stamp: $(LAYOUT_DIR)/droute.odb $(ECO_PATCH_FILE) FORCE
	@$(CONTENT_STAMP) $@ -s "router $(ROUTER_VERSION)" $(ECO_INPUTS)

$(ECO_LAYOUT_DIR)/droute.odb: $(ECO_STAMP_DIR)/layout.stamp
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)
	START_DIR=$(LAYOUT_DIR) ECO_PATCH=$(ECO_PATCH_FILE) RESULTS_DIR=$(ECO_LAYOUT_DIR) \
	SYNTH_NETLIST=$(ECO_NETLIST) SDC_FILE=$(LAYOUT_SDC) SDC_AFTER_TREE=$(LAYOUT_SDC_AFTER_TREE) \
	    $(ROUTER) flow/eco.tcl >$(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep '^eco' $(ECO_LAYOUT_DIR)/eco.log
	cat $(ECO_LAYOUT_DIR)/reports/droute_slack.rpt $(ECO_LAYOUT_DIR)/reports/droute_route.rpt

$(ECO_LAYOUT_DIR)/droute.def $(ECO_LAYOUT_DIR)/droute.spef: $(ECO_LAYOUT_DIR)/droute.odb

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/droute.odb
	cp $(ECO_LAYOUT_DIR)/droute.def $@

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --top motion_estimator --map $(GDS_LAYERS) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --out $@ >$(ECO_LAYOUT_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	grep '^gds: ' $(ECO_LAYOUT_DIR)/gds.log

# The routed checks read the patched netlist as the layout's synthesis
$(ECO_LAYOUT_DIR)/synth/motion_estimator.v: $(ECO_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/droute.odb flow/write_netlist.tcl flow/setup.tcl flow/settings.tcl
	RESULTS_DIR=$(ECO_LAYOUT_DIR) SYNTH_NETLIST=$(ECO_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	    $(ROUTER) flow/write_netlist.tcl >$(ECO_LAYOUT_DIR)/write_netlist.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT_DIR)/write_netlist.log; exit 1; }
	grep '^netlist:' $(ECO_LAYOUT_DIR)/write_netlist.log

eco: eco-netlist-given $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v \
     $(ECO_LAYOUT_DIR)/synth/motion_estimator.v

# ----------------------------------------------------------------------------
# Record and picture
# ----------------------------------------------------------------------------
# What the ECO touched, from the start and the ECO layout's DEF
ECO_RECORD := $(ECO_LAYOUT_DIR)/reports/eco_record.rpt

# The frozen table of the ECO layout for the sign-off command
eco-record: eco-netlist-given $(ECO_RECORD)
	@echo "eco-record: frozen table in $(ECO_DIR)/frozen.toml"

ECO_PICTURE ?= $(ECO_LAYOUT_DIR)/layout_eco.png

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/final.def $(ECO_RECORD) flow/layout_picture.py
	$(PICTURE_COMMAND) --def $< --out $@ --wires --mark $(ECO_LAYOUT_DIR)/reports/eco_added_cells.txt \
	    --title "functional ECO" \
	    --note "Generated by flow/layout_picture.py from the ECO's routed DEF"
	test $$(stat -c %s $@) -lt 307200

eco-picture: $(ECO_PICTURE)
