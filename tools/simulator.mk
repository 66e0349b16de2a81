# ----------------------------------------------------------------------------
# simulator.mk  Four-state testbench runs in poppy
# ----------------------------------------------------------------------------
# Included by tb/bench.mk, which sets the bench's files, models and runs.
# poppy starts every variable and register at X, so these runs also show
# any output still unknown once reset has acted.

POPPY_DIR     := $(BENCH_DIR)/poppy
POPPY_THREADS := $(BENCH_THREADS)
POPPY_SEED    := 1
POPPY_RUNS    = $(BENCH_PLUSARGS)
POPPY         := poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
                 --cache $(POPPY_DIR)/cache --timescale 1ns/1ps

.PHONY: bench-four-state

$(POPPY_DIR)/files.f: $(BENCH_FILES) $(BENCH_RTL) $(CELL_MODELS) FORCE
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' -DFUNCTIONAL $(addprefix +incdir+,$(BENCH_INCLUDES)) \
	    $(BENCH_FILES) $(BENCH_RTL) $(CELL_MODELS) $(SRAM_MODELS) >$@

# One run per plusargs entry, each with its verdict
bench-four-state: $(POPPY_DIR)/files.f
	@status=0; \
	for run in $(POPPY_RUNS); do \
	    arguments=$$(echo $$run | tr ',' ' '); \
	    log=$(POPPY_DIR)/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	    $(POPPY) -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	        $$arguments +period_ns=$(BENCH_PERIOD) >$$log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-40s %-5s exit %s  %s\n' "$$arguments" $$verdict $$code \
	        "$$(grep -h -E '^FIGURE|BENCH FAIL' $$log | tr '\n' ' ' | cut -c1-200)"; \
	done; exit $$status
