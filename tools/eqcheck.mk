# ----------------------------------------------------------------------------
# eqcheck.mk  Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so the job runs in the real folder of $(EQCHECK_DIR) with its inputs
# copied one folder below. The stages of the same synthesis run guide it.

EQCHECK_DIR    := $(BUILD_DIR)/eqcheck
EQCHECK_BUDGET := 3600

$(STAMP_DIR)/eqcheck.stamp: FORCE
	@$(CONTENT_STAMP) $@ -s "eqcheck $(EQCHECK_VERSION)" -s "budget $(EQCHECK_BUDGET)" \
	    $(SYNTH_NETLIST) $(RTL_FILES) $(RTL_HEADERS) tools/eqcheck.mk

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
