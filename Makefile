# Pasnil-DMC build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# Sign-off level of the outline in hand
LEVEL := $(if $(filter short,$(OUTLINE)),lpddr6_mc_short,lpddr6_mc)
CONFIG := signoff/$(LEVEL).toml

# Bench: the locked files with revision 1's patches applied, then those of tb/patches in the order listed
BENCH_DIR := build/bench
BENCH_PATCHES := eco/revision_1/bench.patch eco/revision_1/refresh_bench.patch \
	$(addprefix tb/patches/,port_faults.patch precharge_wait.patch reset_outputs_high.patch uninlined_functions.patch \
	write_read_choice.patch writes_oldest_first_and_line_key_chains.patch zeroing_waits_and_timer_loads.patch \
	timing_write_old_rules.patch eager_refresh_unused_rows.patch refresh_lead_rules.patch \
	long_read_latency_lead.patch)

# Stage rules of the team's tools
include tools/flow.mk
include tools/views.mk
include tools/tools.mk
include tools/reports.mk
include scripts/checks.mk

.PHONY: synth equivalence bench bench-source early check-floorplan model-test model signoff clean

# Synthesis
synth: $(SYNTH_NETLIST)

# Placed netlist against the RTL
equivalence: $(EQUIVALENCE_DIR)/passed

# Design description, bench, mutants and coverage on the RTL
bench: bench-source
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early_$(LEVEL)

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --outline $(OUTLINE)

# Reference model tests
model-test:
	$(MAKE) -C model test

# Reference and protocol models, outside CI
model:
	$(MAKE) -C model model

# Both outlines from the RTL to GDS and their hand-off views, the project's own checks on each outline's final
# netlist and DEF, the hold buffer report, and the whole sign-off of each level. The short outline is placed
# from the same netlist after the main one, since its pin check compares the two. Every step runs, and the
# target fails at the end if any step failed. RELEASE=1 runs the sign-off with its release bars, which compare
# each level's figures with runs/signoff.csv, and RECORD=1, in a run of its own, writes them there.
ifneq ($(and $(RELEASE),$(RECORD)),)
$(error give RELEASE=1 or RECORD=1, not both: a release run compares the figures that a recording run writes)
endif
SIGNOFF_FLAGS := $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff:
	@failed=""; \
	run() { echo "signoff: $$*"; "$$@" || failed="$$failed; $$*"; }; \
	run $(MAKE) bench-source; \
	run $(MAKE) final views equivalence check-floorplan check-scan check-reset check-vt OUTLINE=main; \
	run $(MAKE) checks-final hold-classes OUTLINE=main; \
	run signoff run signoff/lpddr6_mc.toml $(SIGNOFF_FLAGS); \
	run $(MAKE) check-figures FIGURE_LOGS=build/signoff/lpddr6_mc/bench; \
	run $(MAKE) final views check-floorplan OUTLINE=short; \
	run $(MAKE) checks-final hold-classes OUTLINE=short; \
	run signoff run signoff/lpddr6_mc_short.toml $(SIGNOFF_FLAGS); \
	if [ -n "$$failed" ]; then echo "signoff: FAILED$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Copy the bench and apply each patch without fuzz, stamped by content
bench-source: $(BENCH_DIR)/tb/applied

$(BENCH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "patches: $(BENCH_PATCHES)"; find tb -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(BENCH_PATCHES); } \
		> $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; fi

$(BENCH_DIR)/tb/applied: $(BENCH_DIR)/inputs.sha256
	rm -rf $(BENCH_DIR)/tb
	mkdir -p $(BENCH_DIR)
	cp -r tb $(BENCH_DIR)/tb
	for file in $(BENCH_PATCHES); do \
		echo "bench: applying $$file"; \
		patch -p1 -F0 -s --no-backup-if-mismatch -d $(BENCH_DIR) < $$file; \
	done
	touch $@

clean:
	rm -rf build/synth build/equivalence build/sim build/signoff build/layout
