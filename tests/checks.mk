# ----------------------------------------------------------------------------
# checks.mk  Scan shift and four-state reset checks on netlists
# ----------------------------------------------------------------------------
# Included by the top Makefile, which sets BUILD_DIR, KIT, SYNTH_NETLIST and
# the RTL lists. Each target ends on a PASS or FAIL line and fails on any
# miss, missing input or simulator that cannot run. A self-test passes only
# when its check fails a damaged input made at run time.

CHECKS_DIR := build/checks
SCAN_DIR   := $(CHECKS_DIR)/scan
RESET_DIR  := $(CHECKS_DIR)/reset_x

# The routed database: its chains hold the clock trees and the repair and
# hold buffers that the layout put in them
CHECKS_LAYOUT_DB    ?= $(BUILD_DIR)/droute.odb
CHECKS_CHAIN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.rpt
CHECKS_SYNTH        ?= $(SYNTH_NETLIST)

include tools/checks_sim.mk

CHECKS_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_NETLIST := $(SCAN_DIR)/routed.v
SCAN_RUN     := SCAN_SIM='$(CHECKS_SIM_NETLIST)' SCAN_MODELS='$(CHECKS_MODELS)' tests/scan/scan_shift.sh

$(SCAN_NETLIST): $(CHECKS_LAYOUT_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	LAYOUT_DB=$< NETLIST_OUT=$@ $(CHECKS_ROUTER) tests/scan/write_netlist.tcl >$(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/write_netlist.log; echo "SCAN-SHIFT FAIL: no netlist from $<"; exit 1; }

scan-shift: $(SCAN_NETLIST)
	@$(SCAN_RUN) $(SCAN_NETLIST) $(CHECKS_CHAIN_REPORT) $(SCAN_DIR)/good

# A cut chain and two chains crossed into each other. The trace must refuse
# each copy, and so must the simulation when it is given the report's
# lengths without a trace.
scan-shift-selftest: $(SCAN_NETLIST)
	@status=0; \
	for fault in cut cross; do \
	    work=$(SCAN_DIR)/$$fault; mkdir -p $$work; \
	    python3 tests/scan/damage_netlist.py --fault $$fault $(SCAN_NETLIST) $$work/routed.v || status=1; \
	    python3 tests/scan/trace_chains.py $$work/routed.v --report $(CHECKS_CHAIN_REPORT) \
	        >$$work/trace_only.log 2>&1; \
	    if grep -q '^TRACE FAIL' $$work/trace_only.log; then grep -h '^TRACE FAIL' $$work/trace_only.log; \
	    else echo "the trace passed the $$fault netlist"; status=1; fi; \
	    if $(SCAN_RUN) $$work/routed.v $(CHECKS_CHAIN_REPORT) $$work --no-trace >$$work/verdict.log 2>&1; then \
	        echo "the simulation passed the $$fault netlist"; status=1; \
	    elif grep -q 'SCAN FAIL' $$work/sim.log 2>/dev/null; then \
	        grep -h -E 'FAIL$$|SCAN FAIL' $$work/verdict.log | sed 's/^/  /'; \
	    else echo "the simulation of the $$fault netlist did not run:"; tail -5 $$work/verdict.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "SCAN-SHIFT-SELFTEST PASS: the cut and the crossed chains both fail"; \
	else echo "SCAN-SHIFT-SELFTEST FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
RESET_RUN_RTL     := RESET_X_SIM='$(CHECKS_SIM)' tests/reset_x/reset_x.sh
RESET_RUN_NETLIST := RESET_X_SIM='$(CHECKS_SIM_NETLIST)' tests/reset_x/reset_x.sh

$(RESET_DIR)/rtl.f: $(RTL_FILES) tests/reset_x/reset_x_tb.sv FORCE
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE_DIRS)) tests/reset_x/reset_x_tb.sv \
	    $(RTL_FILES) $(CHECKS_MODELS) >$@

$(RESET_DIR)/netlist.f: $(CHECKS_SYNTH) tests/reset_x/reset_x_tb.sv
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' tests/reset_x/reset_x_tb.sv $(CHECKS_SYNTH) $(CHECKS_MODELS) >$@

# The stitched netlist is the only view whose scan_out is not tied low.
$(RESET_DIR)/routed.f: $(SCAN_NETLIST) tests/reset_x/reset_x_tb.sv
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' tests/reset_x/reset_x_tb.sv $(SCAN_NETLIST) $(CHECKS_MODELS) >$@

reset-x: $(RESET_DIR)/rtl.f $(RESET_DIR)/netlist.f $(RESET_DIR)/routed.f
	@status=0; \
	$(RESET_RUN_RTL) rtl $(RESET_DIR)/rtl.f $(RESET_DIR)/rtl.log || status=1; \
	$(RESET_RUN_NETLIST) synthesized $(RESET_DIR)/netlist.f $(RESET_DIR)/netlist.log || status=1; \
	$(RESET_RUN_NETLIST) routed $(RESET_DIR)/routed.f $(RESET_DIR)/routed.log || status=1; \
	exit $$status

# res_valid of the result buffer loses its reset in a copy of its file.
RESET_DAMAGED_FILE     := rtl/result_output.sv
RESET_DAMAGED_REGISTER := res_valid

reset-x-selftest: $(RESET_DIR)/rtl.f
	@mkdir -p $(RESET_DIR)/damaged
	@python3 tests/reset_x/remove_reset.py $(RESET_DAMAGED_FILE) $(RESET_DAMAGED_REGISTER) \
	    $(RESET_DIR)/damaged/$(notdir $(RESET_DAMAGED_FILE))
	@sed 's#^$(RESET_DAMAGED_FILE)$$#$(RESET_DIR)/damaged/$(notdir $(RESET_DAMAGED_FILE))#' \
	    $(RESET_DIR)/rtl.f >$(RESET_DIR)/damaged.f
	@grep -q '^$(RESET_DIR)/damaged/' $(RESET_DIR)/damaged.f \
	    || { echo "RESET-X-SELFTEST FAIL: $(RESET_DAMAGED_FILE) is not in the RTL list"; exit 1; }
	@if $(RESET_RUN_RTL) damaged $(RESET_DIR)/damaged.f $(RESET_DIR)/damaged.log; then \
	    echo "RESET-X-SELFTEST FAIL: the check passed the damaged RTL"; exit 1; \
	elif grep -q '^ *[0-9]* $(RESET_DAMAGED_REGISTER) is x' $(RESET_DIR)/damaged.log; then \
	    echo "RESET-X-SELFTEST PASS: the check fails the RTL without the reset of $(RESET_DAMAGED_REGISTER)"; \
	else \
	    echo "RESET-X-SELFTEST FAIL: the damaged run failed without naming $(RESET_DAMAGED_REGISTER)"; exit 1; \
	fi
