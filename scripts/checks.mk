# Project checks

CHECKS_DIR := build/checks
CHECK_MACROS := $(sort $(wildcard tb/models/fake*.sv))
CHECK_MODEL_ARGUMENTS := $(addprefix --model ,$(CHECK_MACROS))
CHECK_CELL_ARGUMENTS := $(addprefix --lib ,$(NETLIST_LIBS)) $(addprefix --skip ,$(basename $(notdir $(CHECK_MACROS))))
RTL_KIT_CELLS := $(sort $(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_S\?[LR]' $(RTL_FILES) 2>/dev/null))

include tools/checks.mk

.PHONY: checks checks-bad check-scan check-reset check-vt check-figures \
	check-scan-bad check-reset-bad check-vt-bad check-figures-bad \
	checks-final check-scan-final check-scan-final-bad check-vt-final check-floorplan-final spare-cells port-cells \
	check-power-grid check-power-grid-bad

checks: check-scan check-reset check-vt check-figures
checks-bad: check-scan-bad check-reset-bad check-vt-bad check-figures-bad

# Pass only when a check fails on its bad input with the expected message
BAD_LOG_DIR = $(CHECKS_DIR)

define expect_failure
	@echo "$@: running the check on its bad input"
	@if $(1) > $(BAD_LOG_DIR)/$@.log 2>&1; then cat $(BAD_LOG_DIR)/$@.log; echo "$@: FAIL, the bad input passed"; exit 1; fi
	@cat $(BAD_LOG_DIR)/$@.log
	@grep -q "$(2)" $(BAD_LOG_DIR)/$@.log || { echo "$@: FAIL, the check failed without '$(2)'"; exit 1; }
	@echo "$@: PASS, the check failed on its bad input as it must"
endef

# Scan shift runs on the placed netlist, or on a later one given as SCAN_NETLIST
SCAN_NETLIST ?= $(PLACED_NETLIST)

# Cell models from Liberty
$(CHECKS_DIR)/scan_cells.v: $(SCAN_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --netlist $< $(CHECK_CELL_ARGUMENTS) -o $@

# Four-state reset runs on the RTL of RESET_DESIGN and on RESET_NETLIST
RESET_DESIGN ?= design.json
RESET_NETLIST ?= $(SYNTH_NETLIST)

$(CHECKS_DIR)/synth_cells.v: $(RESET_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --netlist $< $(CHECK_CELL_ARGUMENTS) -o $@

$(CHECKS_DIR)/rtl_cells.v: $(RTL_FILES) scripts/liberty_models.py
	@test -n "$(RTL_KIT_CELLS)" || { echo "rtl_cells: no kit cell found in the RTL"; exit 1; }
	python3 scripts/liberty_models.py $(addprefix --cell ,$(RTL_KIT_CELLS)) $(CHECK_CELL_ARGUMENTS) -o $@

# Scan shift through every chain
SCAN_BAD_INPUT := tests/cases/scan_gate_test_enable_low.json

$(CHECKS_DIR)/scan/files.f $(CHECKS_DIR)/scan_bad/files.f: $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cells.v FORCE
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) --cells $(CHECKS_DIR)/scan_cells.v \
		$(CHECK_MODEL_ARGUMENTS) --out $(@D) $(if $(findstring scan_bad,$@),--bad-input $(SCAN_BAD_INPUT))

check-scan: $(CHECKS_DIR)/scan/simulation.log
	python3 scripts/scan_shift.py judge --out $(CHECKS_DIR)/scan

check-scan-bad: $(CHECKS_DIR)/scan_bad/simulation.log
	$(call expect_failure,python3 scripts/scan_shift.py judge --out $(CHECKS_DIR)/scan_bad,never reaches scan_out)

# Scan shift, SLVT share, chains, spare cells and port cells of the delivered netlist and DEF of the outline in hand,
# each outline in a folder of its own. The final DEF is read but never named as a prerequisite, because its
# rule would restart the layout. Run the layout first where these files are missing.
FINAL_CHECKS_DIR := $(CHECKS_DIR)/final/$(OUTLINE)
FINAL_NETLIST := $(LAYOUT_RESULTS)/6_final.v

checks-final: check-scan-final check-vt-final check-floorplan-final spare-cells port-cells

$(FINAL_CHECKS_DIR)/scan_cells.v: $(FINAL_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --netlist $< $(CHECK_CELL_ARGUMENTS) -o $@

$(FINAL_CHECKS_DIR)/scan/files.f $(FINAL_CHECKS_DIR)/scan_bad/files.f: $(FINAL_NETLIST) $(FINAL_CHECKS_DIR)/scan_cells.v FORCE
	python3 scripts/scan_shift.py prepare $(FINAL_NETLIST) --cells $(FINAL_CHECKS_DIR)/scan_cells.v \
		$(CHECK_MODEL_ARGUMENTS) --out $(@D) $(if $(findstring scan_bad,$@),--bad-input $(SCAN_BAD_INPUT))

check-scan-final: $(FINAL_CHECKS_DIR)/scan/simulation.log
	python3 scripts/scan_shift.py judge --out $(FINAL_CHECKS_DIR)/scan

check-scan-final-bad: BAD_LOG_DIR = $(FINAL_CHECKS_DIR)
check-scan-final-bad: $(FINAL_CHECKS_DIR)/scan_bad/simulation.log
	$(call expect_failure,python3 scripts/scan_shift.py judge --out $(FINAL_CHECKS_DIR)/scan_bad,never reaches scan_out)

# Four-state reset of the RTL and the synthesized netlist, with each reset released first
RESET_ORDERS := controller_first register_first
RESET_RUNS := $(foreach design,rtl synth,$(foreach order,$(RESET_ORDERS),$(CHECKS_DIR)/reset/$(design)_$(order)))
RESET_BAD_INPUT := tests/cases/reset_b_gate_without_reset.patch

$(CHECKS_DIR)/reset/rtl_%/files.f: $(CHECKS_DIR)/rtl_cells.v FORCE
	python3 scripts/reset_unknowns.py prepare --design $(RESET_DESIGN) --cells $< $(CHECK_MODEL_ARGUMENTS) --release $* \
		--out $(@D)

$(CHECKS_DIR)/reset/synth_%/files.f: $(RESET_NETLIST) $(CHECKS_DIR)/synth_cells.v FORCE
	python3 scripts/reset_unknowns.py prepare --netlist $(RESET_NETLIST) --cells $(CHECKS_DIR)/synth_cells.v \
		$(CHECK_MODEL_ARGUMENTS) --release $* --out $(@D)

$(CHECKS_DIR)/reset/bad_%/files.f: $(CHECKS_DIR)/rtl_cells.v FORCE
	python3 scripts/reset_unknowns.py prepare --cells $< $(CHECK_MODEL_ARGUMENTS) --release $* --out $(@D) \
		--bad-input $(RESET_BAD_INPUT)

check-reset: $(addsuffix /simulation.log,$(RESET_RUNS))
	python3 scripts/reset_unknowns.py judge --out $(RESET_RUNS)

check-reset-bad: $(CHECKS_DIR)/reset/bad_controller_first/simulation.log
	$(call expect_failure,python3 scripts/reset_unknowns.py judge --out $(<D),axi_bresp unknown)

# SLVT share of the placed design, or of another layout given as VT_DESIGN
VT_DESIGN ?= $(PLACED_DEF)

check-vt: $(VT_DESIGN)
	python3 scripts/vt_share.py $(VT_DESIGN)

check-vt-final:
	@mkdir -p $(FINAL_CHECKS_DIR)
	python3 scripts/vt_share.py $(FINAL_DEF) | tee $(FINAL_CHECKS_DIR)/vt_share.log

check-vt-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_slvt_over_limit.def,over the limit)

# Floorplan and scan chains of the final DEF, whose chains the clock tree's order changed
check-floorplan-final:
	@mkdir -p $(FINAL_CHECKS_DIR)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --outline $(OUTLINE) | tee $(FINAL_CHECKS_DIR)/floorplan.log

# Spare cell groups and the cells next to the ports in the final DEF. After a metal change, SPARE_USED lists
# the spares that it used and SPARE_START names the layout that it started from.
SPARE_USED ?=
SPARE_START ?=

spare-cells:
	@mkdir -p $(FINAL_CHECKS_DIR)
	python3 scripts/spare_cells.py $(FINAL_DEF) --mix flow/spare_cells.tsv --table $(FINAL_CHECKS_DIR)/spare_cells.csv \
		$(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_START),--start $(SPARE_START)) \
		| tee $(FINAL_CHECKS_DIR)/spare_cells.log

port-cells:
	@mkdir -p $(FINAL_CHECKS_DIR)
	python3 scripts/port_cells.py $(FINAL_DEF) | tee $(FINAL_CHECKS_DIR)/port_cells.log

# Supply wiring of a layout after a metal change against the layout it started from
POWER_GRID_START ?= $(FINAL_DEF)
POWER_GRID_FINAL ?=
POWER_GRID_DIR ?= $(FINAL_CHECKS_DIR)

check-power-grid:
	@test -n "$(POWER_GRID_FINAL)" || { echo "check-power-grid: FAIL, POWER_GRID_FINAL names no layout"; exit 1; }
	@mkdir -p $(POWER_GRID_DIR)
	python3 scripts/power_grid.py $(POWER_GRID_START) $(POWER_GRID_FINAL) | tee $(POWER_GRID_DIR)/power_grid.log

# Move one M5 strap of VDD in a copy of the start layout, which the check must find
POWER_GRID_MOVED := $(POWER_GRID_DIR)/power_grid_moved.def
POWER_GRID_BAD_MESSAGE := M5 straps 0.120 um wide, .* moved by (+1.000, +0.000) um

check-power-grid-bad: BAD_LOG_DIR = $(POWER_GRID_DIR)
check-power-grid-bad:
	@mkdir -p $(POWER_GRID_DIR)
	python3 scripts/power_grid.py $(POWER_GRID_START) --write-moved $(POWER_GRID_MOVED)
	$(call expect_failure,python3 scripts/power_grid.py $(POWER_GRID_START) $(POWER_GRID_MOVED),$(POWER_GRID_BAD_MESSAGE))

# Latency and throughput figures of the bench runs
FIGURE_LOGS ?= build/signoff/bench/bench

check-figures:
	python3 scripts/bench_figures.py $(FIGURE_LOGS)

check-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,python3 scripts/bench_figures.py tests/cases/figures_bad_run.log,printed by no log)
