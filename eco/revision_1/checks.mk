# Revision 1's own checks, retired with its metal ECO
# The Makefile no longer includes this file, and its rules run at commit 6fbf3a3

# Revision 1's own checks: the final-layout checks, the supply wiring against release 1.2 and the four-state
# reset of the patched RTL and of the reference netlist
ECO_CHECKS_DIR := $(CHECKS_DIR)/final/$(OUTLINE)_$(ECO_VARIANT)

.PHONY: eco-checks eco-check-reset eco-drc-windows eco-wire-lengths
eco-checks:
	$(MAKE) --no-print-directory checks-final OUTLINE=$(OUTLINE) FINAL_DEF=$(ECO_DEF) \
		FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_CHECKS_DIR=$(ECO_CHECKS_DIR) \
		SPARE_USED=$(ECO_WORK)/spare_use.tsv SPARE_START=$(FINAL_DEF)
	$(MAKE) --no-print-directory check-power-grid OUTLINE=$(OUTLINE) POWER_GRID_START=$(FINAL_DEF) \
		POWER_GRID_FINAL=$(ECO_DEF) POWER_GRID_DIR=$(ECO_CHECKS_DIR)
	$${PYTHON_EXE:-python3} eco/revision_1/mask_diff.py $(FINAL_GDS) $(ECO_GDS) | tee $(ECO_CHECKS_DIR)/masks.log

eco-check-reset: $(REVISION_1_NETLIST)
	$(MAKE) --no-print-directory check-reset CHECKS_DIR=$(CHECKS_DIR)/$(ECO_VARIANT) RESET_DESIGN=$(REVISION_1_DESIGN) \
		RESET_NETLIST=$(REVISION_1_NETLIST) RTL_FILES="$(REVISION_1_RTL_FILES)"

# Sign-off DRC windows that revision 1's changed nets cross, against the drc folders of one or more sign-off
# runs given as DRAW=FOLDER in ECO_DRC_RUNS, such as seed3=build/signoff/NAME/drc
ECO_DRC_RUNS ?= default=build/signoff/$(ECO_LEVEL)/drc

eco-drc-windows:
	@mkdir -p $(ECO_CHECKS_DIR)
	$${PYTHON_EXE:-python3} eco/revision_1/drc_windows.py $(ECO_DEF) \
		--nets $(ECO_WORK)/changed_nets.tsv $(ECO_WORK)/rerouted_nets.tsv --drc $(ECO_DRC_RUNS) \
		| tee $(ECO_CHECKS_DIR)/drc_windows.log

# Routed length of each changed net of revision 1 beside the fit's estimate
eco-wire-lengths:
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 eco/revision_1/wire_lengths.py $(ECO_DEF) --mapping $(ECO_WORK)/spare_fit.tsv \
		--changed $(ECO_WORK)/changed_nets.tsv | tee $(ECO_CHECKS_DIR)/wire_lengths.log
