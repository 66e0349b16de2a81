# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the sources, its lint, synthesis and proof
# ----------------------------------------------------------------------------
# Release 1.2 is the set of patches under eco/, applied to a copy of rtl/,
# model/, tb/, tests/ and design.json in the build folder. The sources
# themselves stay those of release 1.1.

include tools/eco.mk

.PHONY: eco-source eco-lint eco-synth eco-equivalence eco-equivalence-selftest

ECO_DIR     ?= build/$(TOP)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

ECO_SOURCE    := $(ECO_DIR)/src
ECO_STAMP_DIR := $(ECO_DIR)/stamps

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Only the files under version control are copied, so caches and outputs of
# earlier runs stay out. A patch must apply exactly: a rejected hunk, a hunk
# that needs fuzz or a patch that looks reversed fails the copy.
ECO_COPIED := $(shell git ls-files -- rtl model tb tests design.json 2>/dev/null)

$(ECO_STAMP_DIR)/source.stamp: FORCE
	@test -n "$(ECO_COPIED)" || { echo "eco-source: no tracked sources found"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch given"; exit 1; }
	@$(CONTENT_STAMP) $@ -s "patches $(ECO_PATCHES)" $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SOURCE)/patches.log: $(ECO_STAMP_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	@echo "copying $(words $(ECO_COPIED)) files of release 1.1 into $(ECO_SOURCE)"
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    case $$patch in /*) path=$$patch ;; *) path=$(CURDIR)/$$patch ;; esac; \
	    patch -p1 --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SOURCE) -i $$path </dev/null >$@.part 2>&1; status=$$?; \
	    sed 's/^/  /' $@.part; cat $@.part >>$@.all; \
	    if [ $$status -ne 0 ] || grep -q -i 'fuzz\|reversed\|skipping\|garbage\|malformed\|FAILED' $@.part; then \
	        echo "eco-source: $$patch does not apply to the release 1.1 sources"; rm -f $@.part $@.all; exit 1; \
	    fi; \
	done
	@rm -f $@.part
	@mv $@.all $@

eco-source: $(ECO_SOURCE)/patches.log

# The patched RTL, as design.json lists it
ECO_RTL_FILES    := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_INCLUDE_DIRS := $(addprefix $(ECO_SOURCE)/,$(RTL_INCLUDE_DIRS))
ECO_HEADERS      := $(addprefix $(ECO_SOURCE)/,$(RTL_HEADERS))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
ECO_LINT_DIR := $(ECO_DIR)/lint

eco-lint: RTL_FILES        := $(ECO_RTL_FILES)
eco-lint: RTL_INCLUDE_DIRS := $(ECO_INCLUDE_DIRS)
eco-lint: eco-source
	@mkdir -p $(ECO_LINT_DIR)
	$(run_lint) >$(ECO_LINT_DIR)/lint.log 2>&1; status=$$?; \
	    grep -v '^- ' $(ECO_LINT_DIR)/lint.log; [ $$status -ne 0 ] || tail -n 1 $(ECO_LINT_DIR)/lint.log; exit $$status

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The same script and settings as the release 1.1 netlist, and its draw 0
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_SEED := 0

$(ECO_STAMP_DIR)/synth.stamp: $(ECO_SOURCE)/patches.log FORCE
	@$(CONTENT_STAMP) $@ -s "synthesis $(SYNTH_VERSION)" \
	    -s "top $(TOP)" -s "parameters $(RTL_PARAMETERS)" \
	    -s "include $(ECO_INCLUDE_DIRS)" -s "seed $(ECO_SYNTH_SEED)" \
	    $(ECO_RTL_FILES) $(ECO_HEADERS) $(FUNC_SDC) $(SYNTH_SCRIPT)

$(ECO_NETLIST): SYNTH_DIR                 := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL_FILES                 := $(ECO_RTL_FILES)
$(ECO_NETLIST): RTL_INCLUDE_DIRS          := $(ECO_INCLUDE_DIRS)
$(ECO_NETLIST): override SYNTH_SEED       := $(ECO_SYNTH_SEED)
$(ECO_NETLIST): $(ECO_STAMP_DIR)/synth.stamp
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence of the patched netlist with the patched RTL
# ----------------------------------------------------------------------------
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence

$(ECO_STAMP_DIR)/equivalence.stamp: $(ECO_NETLIST) FORCE
	@$(CONTENT_STAMP) $@ $(ECO_EQUIVALENCE_SETTINGS) \
	    $(ECO_NETLIST) $(ECO_RTL_FILES) $(ECO_HEADERS) tools/eco.mk

$(ECO_EQUIVALENCE_DIR)/equivalent: RTL_FILES        := $(ECO_RTL_FILES)
$(ECO_EQUIVALENCE_DIR)/equivalent: RTL_INCLUDE_DIRS := $(ECO_INCLUDE_DIRS)
$(ECO_EQUIVALENCE_DIR)/equivalent: $(ECO_STAMP_DIR)/equivalence.stamp
	$(call prove_netlist,$(ECO_EQUIVALENCE_DIR),$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages)
	touch $@

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/equivalent

# The same proof of release 1.1's netlist against the patched RTL must find
# the change, with a suspect in the register interface, where ID, STATUS and
# the responses differ.
ECO_SELFTEST_DIR := $(ECO_DIR)/equivalence_selftest

eco-equivalence-selftest: $(ECO_EQUIVALENCE_DIR)/equivalent $(SYNTH_NETLIST)
	rm -rf $(ECO_SELFTEST_DIR)
	mkdir -p $(ECO_SELFTEST_DIR)/in
	cp $(ECO_EQUIVALENCE_DIR)/in/reference.v $(ECO_EQUIVALENCE_DIR)/in/reference.v.boxes $(ECO_SELFTEST_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(ECO_SELFTEST_DIR)/in/stages
	cp $(SYNTH_NETLIST) $(ECO_SELFTEST_DIR)/in/netlist.v
	$(call expect_netlist_difference,$(ECO_SELFTEST_DIR),u_control_registers[.])
	@echo "eco-equivalence-selftest: the netlist without the change failed as it should"
