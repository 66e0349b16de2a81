# ----------------------------------------------------------------------------
# eco.mk  Proof of the patched netlist with eqcheck
# ----------------------------------------------------------------------------
# The patched synthesis reuses run_synthesis and the lint reuses run_lint of
# tools.mk, with the file lists of the patched copy.

# Settings that change the proof, for its stamp
ECO_EQUIVALENCE_SETTINGS := -s "eqcheck $(EQCHECK_VERSION)" -s "budget $(EQCHECK_BUDGET)"

# Proves netlist $(2) equal to the RTL lists in folder $(1), guided by the
# stages in $(3). It is the job of tools/equivalence.mk for the synthesized
# netlist, so the same caveats hold (golden_x, control_rule), and the same
# rules on the folder: real path, inputs one folder below.
define prove_netlist
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call write_reference,$(1)/in/reference.v) >$(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(call write_netlist_job,$(1))
	$(call run_eqcheck,$$(realpath $(1)))
endef

# Writes the job file into folder $(1), whose in/ holds the inputs
define write_netlist_job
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
	  echo "log_file: 'eqcheck.log'"; } >$(1)/job.yaml
endef

# The job in folder $(1) on a netlist that lacks part of the RTL. It passes
# only if the check finds a difference (exit 1) and names a suspect that
# matches $(2); no answer (exit 2) fails as well.
define expect_netlist_difference
	$(call write_netlist_job,$(1))
	cd $$(realpath $(1)) && eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; \
	    if [ $$status -ne 1 ]; then echo "exit $$status on the netlist without the change, not 1"; exit 1; fi
	grep -h 'Found difference\|suspect: $(2)' $(1)/eqcheck.out
	grep -q 'suspect: $(2)' $(1)/eqcheck.out
endef
