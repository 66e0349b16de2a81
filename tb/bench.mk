# ----------------------------------------------------------------------------
# bench.mk  Testbench build and run targets
# ----------------------------------------------------------------------------
# The top-level runs are the plusargs of design.json, each run from the
# project root with the core clock period added last, as sign-off runs them.

BENCH_DIR     := build/tb
BENCH_THREADS := 2
BENCH_PERIOD  := 6.45
BENCH_TOP     := motion_estimator_tb
BENCH_FILES   := tb/motion_estimator_tb.sv
UNIT_TOP      := search_unit_tb
UNIT_FILES    := tb/search_unit_tb.sv
UNIT_LANES    := 6 7 8 12 16

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
BENCH_RTL      := $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
BENCH_INCLUDES := $(if $(RTL_INCLUDE_DIRS),$(RTL_INCLUDE_DIRS),rtl) tb
UNIT_RTL       := rtl/pruning_array.sv rtl/sad_array.sv rtl/sad_lane.sv rtl/clock_gate.sv

# The clock gate cell gets a behavioral model and the SRAMs the kit's
# functional models.
SRAM_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS   := tb/sg13g2_slgcp_1.sv
SRAM_MODELS   := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_PLUSARGS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

VERILATOR_BENCH := verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: bench unit bench-build

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------
BENCH_BINARY := $(BENCH_DIR)/top/V$(BENCH_TOP)

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) $(CELL_MODELS) $(wildcard rtl/*.svh)
	mkdir -p $(BENCH_DIR)/top
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/top \
	    $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_FILES) $(BENCH_RTL) $(CELL_MODELS) $(SRAM_MODELS)

# Every run, then one line per run with its verdict and time
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/runs
	@status=0; total=0; \
	for run in $(BENCH_PLUSARGS); do \
	    arguments=$$(echo $$run | tr ',' ' '); \
	    log=$(BENCH_DIR)/runs/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) >$$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=pass; \
	    else verdict=FAIL; status=1; fi; \
	    printf '%-40s %-5s %6.2f s  %s\n' "$$arguments" $$verdict $$seconds \
	        "$$(grep -h -E '^FIGURE|^BENCH FAIL|%Error' $$log | tr '\n' ' ' | cut -c1-200)"; \
	done; \
	printf 'total %.2f s\n' $$total; exit $$status

# ----------------------------------------------------------------------------
# Unit bench of the search units, once for each lane count
# ----------------------------------------------------------------------------
# Unrolling the bench's table loops made a 34 MB function, so it is off here.
UNIT_BINARIES := $(foreach lanes,$(UNIT_LANES),$(BENCH_DIR)/unit_$(lanes)/V$(UNIT_TOP))

$(BENCH_DIR)/unit_%/V$(UNIT_TOP): $(UNIT_FILES) $(UNIT_RTL) $(CELL_MODELS) $(wildcard rtl/*.svh)
	mkdir -p $(BENCH_DIR)/unit_$*
	$(VERILATOR_BENCH) --unroll-count 1 --top-module $(UNIT_TOP) -GSAD_LANES=$* --Mdir $(BENCH_DIR)/unit_$* \
	    -Irtl -Itb $(UNIT_FILES) $(UNIT_RTL) $(CELL_MODELS)

unit: $(UNIT_BINARIES)
	@status=0; \
	for lanes in $(UNIT_LANES); do \
	    log=$(BENCH_DIR)/unit_$$lanes/run.log; \
	    $(BENCH_DIR)/unit_$$lanes/V$(UNIT_TOP) >$$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=pass; \
	    else verdict=FAIL; status=1; fi; \
	    echo "SAD_LANES $$lanes: $$verdict"; \
	    grep -h -E '^macroblock|^BENCH FAIL' $$log | sed 's/^/  /'; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Four-state run in the simulator
# ----------------------------------------------------------------------------
-include tools/simulator.mk
