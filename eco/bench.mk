# ----------------------------------------------------------------------------
# bench.mk  Testbench and model targets of the patched copy
# ----------------------------------------------------------------------------
# Included after eco/eco.mk, whose eco-source writes the patched copy. The
# bench runs from the project root, as sign-off runs it, and every run is
# given the copy's cases ahead of its own plusargs, so that a copy in
# another ECO_DIR reads its own.

ECO_DESIGN_JSON   := eco/design.json
ECO_BENCH_DIR     := $(ECO_DIR)/tb
ECO_CASES         := $(ECO_SOURCE)/tests/cases

.PHONY: eco-cases-check eco-model-test eco-bench-build eco-bench eco-bench-runs eco-bench-selftest

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
ECO_BENCH_FILES    := $(ECO_SOURCE)/tb/$(BENCH_TOP).sv
ECO_CELL_MODELS    := $(ECO_SOURCE)/tb/sg13g2_slgcp_1.sv
ECO_BENCH_INCLUDES := $(ECO_INCLUDE_DIRS) $(ECO_SOURCE)/tb

ECO_BENCH_PLUSARGS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"]))')

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
eco-cases-check: eco-source
	python3 $(ECO_SOURCE)/model/gen_cases.py --check $(ECO_CASES)

eco-model-test: eco-source
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/top/V$(BENCH_TOP)

$(ECO_BENCH_BINARY): $(ECO_SOURCE)/patches.log
	rm -rf $(ECO_BENCH_DIR)/top
	mkdir -p $(ECO_BENCH_DIR)/top
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) --Mdir $(ECO_BENCH_DIR)/top \
	    $(addprefix -I,$(ECO_BENCH_INCLUDES)) $(ECO_BENCH_FILES) $(ECO_RTL_FILES) $(ECO_CELL_MODELS) \
	    $(SRAM_MODELS) >$(ECO_BENCH_DIR)/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench-build: $(ECO_BENCH_BINARY)

# Every run, then one line per run with its verdict and time
define eco_bench_loop
	@mkdir -p $(ECO_BENCH_DIR)/runs
	@status=0; total=0; \
	for run in $(ECO_BENCH_PLUSARGS); do \
	    arguments=$$(echo $$run | tr ',' ' '); \
	    log=$(ECO_BENCH_DIR)/runs/$$(echo $$run | sed 's/,+case_root=[^,]*//' | tr -d '+' | tr '=,' '--').log; \
	    start=$$(date +%s.%N); \
	    $(ECO_BENCH_BINARY) +case_root=$(ECO_CASES) $$arguments +period_ns=$(BENCH_PERIOD) >$$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=pass; \
	    else verdict=FAIL; status=1; fi; \
	    printf '%-40s %-5s %6.2f s  %s\n' "$$(echo $$arguments | sed 's/ *+case_root=[^ ]*//')" $$verdict \
	        $$seconds "$$(grep -h -E '^FIGURE|^BENCH FAIL|%Error' $$log | tr '\n' ' ' | cut -c1-200)"; \
	done; \
	printf 'total %.2f s\n' $$total; exit $$status
endef

eco-bench-runs: $(ECO_BENCH_BINARY)
	$(eco_bench_loop)

eco-bench: eco-cases-check $(ECO_BENCH_BINARY)
	$(eco_bench_loop)

# ----------------------------------------------------------------------------
# Self-test on damaged RTL
# ----------------------------------------------------------------------------
# Each patch under eco/damaged/ replaces eco/rtl.patch in a copy of its own.
# The copy must build, and at least one run must fail on it.
ECO_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_DAMAGED_PATCHES := $(sort $(wildcard eco/damaged/*.patch))
ECO_OTHER_PATCHES   := $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))

eco-bench-selftest:
	@test -n "$(ECO_DAMAGED_PATCHES)" || { echo "eco-bench-selftest: no damaged patch under eco/damaged"; exit 1; }
	@status=0; \
	for patch in $(ECO_DAMAGED_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(ECO_DIR)/damaged/$$name; \
	    mkdir -p $$folder; \
	    if ! $(ECO_MAKE) ECO_DIR=$$folder ECO_PATCHES="$(ECO_OTHER_PATCHES) $$patch" \
	            eco-bench-build >$$folder/build.log 2>&1; then \
	        echo "$$name: the damaged copy does not build (see $$folder/build.log)"; status=1; continue; \
	    fi; \
	    $(ECO_MAKE) ECO_DIR=$$folder ECO_PATCHES="$(ECO_OTHER_PATCHES) $$patch" \
	        eco-bench-runs >$$folder/runs.log 2>&1; \
	    caught=$$(awk '$$0 ~ /^\+test=/ && / FAIL / { sub(/ +FAIL .*/, ""); print }' $$folder/runs.log | \
	        tr '\n' ';' | sed 's/;$$//; s/;/, /g'); \
	    if [ -n "$$caught" ] && ! grep -q '^total' $$folder/runs.log; then caught=""; fi; \
	    if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; \
	    else echo "$$name: NOT caught (see $$folder/runs.log)"; status=1; fi; \
	    grep -h -m 1 '^BENCH FAIL' $$folder/tb/runs/*.log | sed 's/^/  /'; \
	done; exit $$status
