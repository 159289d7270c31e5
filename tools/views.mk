# Hand-off views, run by laypnr

# The layout stamp in flow.mk leaves these scripts out, so a change to them reruns no layout stage. This file
# is not stamped for the same reason.
VIEWS_INPUTS := flow/write_abstract.tcl flow/write_constraints.tcl flow/write_timing_model.tcl \
	flow/read_views.tcl

# Hand-off views of the final layout. Each timing model has a session of its own with one corner loaded,
# because with both loaded the fast model takes the slow corner's delays.
VIEWS_DIR := build/views/$(OUTLINE)
VIEWS := lpddr6_mc.odb lpddr6_mc.def lpddr6_mc.gds lpddr6_mc.lef lpddr6_mc_slow.lib lpddr6_mc_fast.lib \
	lpddr6_mc.v lpddr6_mc.spef lpddr6_mc_func.sdc lpddr6_mc_shift.sdc lpddr6_mc_spare_cells.csv
VIEWS_RUN = $(ORFS) run VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_WORK=$(CURDIR)/$(VIEWS_DIR)/work \
	LOG_DIR=$(CURDIR)/$(VIEWS_DIR)/work

views: $(FINAL_GDS)
	@echo "views: hand-off views of the $(OUTLINE) outline in $(VIEWS_DIR)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=func VIEWS_MODE=func
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=shift VIEWS_MODE=shift
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_timing_model.tcl RUN_LOG_NAME_STEM=slow CORNERS=slow
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_timing_model.tcl RUN_LOG_NAME_STEM=fast CORNERS=fast
	cp $(LAYOUT_RESULTS)/6_final.odb $(VIEWS_DIR)/lpddr6_mc.odb
	cp $(FINAL_DEF) $(VIEWS_DIR)/lpddr6_mc.def
	cp $(FINAL_GDS) $(VIEWS_DIR)/lpddr6_mc.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/lpddr6_mc.v
	cp $(LAYOUT_RESULTS)/6_final.spef $(VIEWS_DIR)/lpddr6_mc.spef
	python3 scripts/spare_cells.py $(FINAL_DEF) --mix flow/spare_cells.tsv --table $(VIEWS_DIR)/lpddr6_mc_spare_cells.csv \
		> $(VIEWS_DIR)/work/spare_cells.log
	@for view in $(VIEWS); do test -s $(VIEWS_DIR)/$$view || { echo "views: $$view was not written"; exit 1; }; done
	@$(MAKE) --no-print-directory views-read OUTLINE=$(OUTLINE)

# Read the abstract back in the placer and each timing model in a timer session of its own, as the chip's
# flow would. Any view may also be read from another folder with VIEWS_DIR=path.
READ_THREADS := 4
READ_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
READ_SESSION = VIEWS_DIR=$(VIEWS_DIR) TECH_LEF=$(READ_TECH_LEF) \
	$(LAYPNR) -no_init -threads $(READ_THREADS) -exit flow/read_views.tcl

views-read:
	@test -n "$(LAYPNR)" || { echo "views: laypnr is not on PATH"; exit 1; }
	@echo "views: reading back the views in $(VIEWS_DIR), logs in $(VIEWS_DIR)/read_*.log"
	mkdir -p $(VIEWS_DIR)/work
	READ_VIEW=lef $(READ_SESSION) 2>&1 | tee $(VIEWS_DIR)/read_lef.log
	READ_VIEW=slow $(READ_SESSION) 2>&1 | tee $(VIEWS_DIR)/read_slow.log
	READ_VIEW=fast $(READ_SESSION) 2>&1 | tee $(VIEWS_DIR)/read_fast.log
	@echo "views: LEF and both timing models of $(VIEWS_DIR) read back"

.PHONY: views views-read
