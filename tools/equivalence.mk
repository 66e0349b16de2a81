# ----------------------------------------------------------------------------
# equivalence.mk  Equivalence of synthesized and routed netlists with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so the job runs in the real folder of $(EQCHECK_DIR) with its inputs
# copied one folder below. The stages of the same synthesis run guide it.

EQCHECK_DIR    := $(BUILD_DIR)/eqcheck
EQCHECK_BUDGET := 3600

# What the Makefile's equivalence step waits for
EQUIVALENCE_RESULT := $(EQCHECK_DIR)/equivalent

$(STAMP_DIR)/eqcheck.stamp: FORCE
	@$(CONTENT_STAMP) $@ -s "eqcheck $(EQCHECK_VERSION)" -s "budget $(EQCHECK_BUDGET)" \
	    $(SYNTH_NETLIST) $(RTL_FILES) $(RTL_HEADERS) tools/equivalence.mk

# Two clocks need control_rule off, so glitches on clocks and resets are not
# judged here. No input is held: the netlist has no scan yet, and scan_en and
# scan_mode must act as in the RTL.
#
# golden_x is dont_care because the RTL reads past the end of some arrays
# (in/reference.v.findings names them), where the reference holds x. Under
# free the check does not end. Set it back to free once no finding names x.
$(EQCHECK_DIR)/equivalent: $(STAMP_DIR)/eqcheck.stamp
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(call write_reference,$(EQCHECK_DIR)/in/reference.v) >$(EQCHECK_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } >$(EQCHECK_DIR)/job.yaml
	$(call run_eqcheck,$$(realpath $(EQCHECK_DIR)))
	touch $@

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
# The netlist written from the routed database holds the scan flops, the
# stitched chains, the clock trees and the repair buffers. It is compared
# with the synthesized netlist register by register (registers: paired),
# and the step before proves that netlist equal to the RTL, so the two
# proofs together give the routed netlist equal to the RTL. Against the RTL
# directly the check finds no relation between the registers, because the
# placement's repair rebuilds cones of logic. The check holds scan_en and
# scan_mode at 0, the functional mode that sign-off holds too. Each
# scan_out then comes from an AND with scan_mode at 0, as constant as the
# synthesized tie, so no port is removed and the gates at the chains' ends
# are checked as well. The reset synchronizers' bypass under scan_mode = 1
# is left to the synthesized netlist's check.
EQCHECK_FINAL_DIR      := $(BUILD_DIR)/eqcheck_final
EQCHECK_SELFTEST_DIR   := $(BUILD_DIR)/eqcheck_final_selftest
EQCHECK_FINAL_CONSTANTS := {scan_en: 0, scan_mode: 0}

# The spare flops stand in the routed chains and have no partner in the
# synthesized netlist. Exactly the flops of the spare table are cut out of
# the copy, each chain joined across them, so every other register must
# still pair.
EQCHECK_SPARES ?= $(dir $(FINAL_NETLIST))views/spare_cells.tsv

# Writes the job file into folder $(1), whose in/ holds the inputs
define write_final_job
	{ echo "input_paths:"; \
	  echo "  - 'in/synthesized.v'"; \
	  echo "  - 'in/netlist.v'"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQCHECK_FINAL_CONSTANTS)"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } >$(1)/job.yaml
endef

.PHONY: equivalence-routed equivalence-routed-selftest
equivalence-routed: $(EQUIVALENCE_RESULT) $(EQCHECK_FINAL_DIR)/equivalent

$(STAMP_DIR)/eqcheck_final.stamp: $(FINAL_NETLIST) $(EQCHECK_SPARES) FORCE
	@$(CONTENT_STAMP) $@ -s "eqcheck $(EQCHECK_VERSION)" -s "budget $(EQCHECK_BUDGET)" \
	    -s "constants $(EQCHECK_FINAL_CONSTANTS)" \
	    $(FINAL_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_SPARES) scripts/spare_netlist.py tools/equivalence.mk

$(EQCHECK_FINAL_DIR)/job.yaml: $(STAMP_DIR)/eqcheck_final.stamp
	rm -rf $(EQCHECK_FINAL_DIR)
	mkdir -p $(EQCHECK_FINAL_DIR)/in
	cp $(SYNTH_NETLIST) $(EQCHECK_FINAL_DIR)/in/synthesized.v
	python3 scripts/spare_netlist.py --table $(EQCHECK_SPARES) --netlist $(FINAL_NETLIST) \
	    --out $(EQCHECK_FINAL_DIR)/in/netlist.v
	$(call write_final_job,$(EQCHECK_FINAL_DIR))

$(EQCHECK_FINAL_DIR)/equivalent: $(EQCHECK_FINAL_DIR)/job.yaml
	$(call run_eqcheck,$$(realpath $(EQCHECK_FINAL_DIR)))
	touch $@

# The same job on a copy of the routed netlist whose first NAND2 is made a
# NOR2. It passes only if the check finds the difference (exit 1) and names
# that gate among its suspects. No answer (exit 2) fails it as well.
equivalence-routed-selftest: $(EQCHECK_FINAL_DIR)/job.yaml
	rm -rf $(EQCHECK_SELFTEST_DIR)
	mkdir -p $(EQCHECK_SELFTEST_DIR)/in
	cp $(EQCHECK_FINAL_DIR)/in/synthesized.v $(EQCHECK_SELFTEST_DIR)/in/
	awk '!done && $$1 == "sg13g2_nand2_1" { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); \
	        print $$2 >"$(EQCHECK_SELFTEST_DIR)/changed"; done = 1 } { print }' \
	    $(EQCHECK_FINAL_DIR)/in/netlist.v >$(EQCHECK_SELFTEST_DIR)/in/netlist.v
	! cmp -s $(EQCHECK_FINAL_DIR)/in/netlist.v $(EQCHECK_SELFTEST_DIR)/in/netlist.v
	$(call write_final_job,$(EQCHECK_SELFTEST_DIR))
	cd $$(realpath $(EQCHECK_SELFTEST_DIR)) && eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; \
	    if [ $$status -ne 1 ]; then echo "equivalence-routed-selftest: exit $$status on the changed netlist, not 1"; exit 1; fi
	grep "suspect: $$(cat $(EQCHECK_SELFTEST_DIR)/changed) " $(EQCHECK_SELFTEST_DIR)/eqcheck.out
	@echo "equivalence-routed-selftest: the changed netlist failed as it should"
