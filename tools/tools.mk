# ----------------------------------------------------------------------------
# tools.mk  Tool command lines of the flow, threads pinned
# ----------------------------------------------------------------------------
# The Makefile names steps only. Every program that runs a step, with its
# options and thread count, is set here.

THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Draw of the synthesis (its seed); one draw is built
SYNTH_SEED := 0

# Settings that change the netlist, for the stage stamp
SYNTH_SETTINGS := -s "synthesis $(SYNTH_VERSION)" \
                  -s "top $(TOP)" -s "parameters $(RTL_PARAMETERS)" \
                  -s "include $(RTL_INCLUDE_DIRS)" -s "seed $(SYNTH_SEED)"

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INCLUDE_DIRS)' \
	SYNTH_PARAMS='$(RTL_PARAMETERS)' SYNTH_SEED='$(SYNTH_SEED)' SYNTH_SDC='$(FUNC_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_TCL_DIR)' \
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]\|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# Reference of the RTL for the equivalence check
define write_reference
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)) \
	    $(addprefix -I ,$(RTL_INCLUDE_DIRS)) $(addprefix -G ,$(RTL_PARAMETERS)) \
	    --threads $(THREADS) --findings $(1).findings -o $(1) $(RTL_FILES)
endef

# ----------------------------------------------------------------------------
# Equivalence check (eqcheck)
# ----------------------------------------------------------------------------
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# Runs in the real folder $(1) on the job file there; only exit 0 passes.
define run_eqcheck
	cd $(1) && eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation (poppy) and lint (Verilator)
# ----------------------------------------------------------------------------
SIM      := poppy sim --threads $(THREADS) --build-threads $(THREADS)
VERILATE := poppy verilate -j $(THREADS)

KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

define run_lint
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module $(TOP) tools/lint.vlt \
	    $(addprefix -I,$(RTL_INCLUDE_DIRS)) $(addprefix -G,$(RTL_PARAMETERS)) \
	    $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES)
endef

# ----------------------------------------------------------------------------
# Place and route (laypnr), sign-off
# ----------------------------------------------------------------------------
ROUTER         := laypnr -threads $(THREADS) -no_splash -exit
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null)
SIGNOFF        := signoff run -j $(THREADS)
