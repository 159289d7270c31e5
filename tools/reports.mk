# Reports on the saved layout, run by laypnr

# Hold buffers by class on a saved database, with the worst hold slack of each class before repair. The rule
# reads the database that is there and has no prerequisites, so that it never reruns a layout stage.
HOLD_STAGE ?= 6_final
HOLD_LOG := $(LAYOUT_REPORTS)/hold_classes.log

# Take the report script off the placement inputs, which are all files in flow/ by default, so that a change
# to it never clears the layout. This file must be included after flow.mk.
PLACE_INPUTS := $(filter-out flow/hold_classes.tcl,$(PLACE_INPUTS))

.PHONY: hold-classes
hold-classes:
	@test -n "$(LAYPNR)" || { echo "hold-classes: laypnr is not on PATH"; exit 1; }
	@for file in $(HOLD_STAGE).odb $(HOLD_STAGE).sdc; do test -s $(LAYOUT_RESULTS)/$$file || \
	   { echo "hold-classes: $(LAYOUT_RESULTS)/$$file is missing"; exit 1; }; done
	@echo "hold-classes: hold buffers of $(HOLD_STAGE) of the $(OUTLINE) outline on 4 threads, log in $(HOLD_LOG)"
	$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
		LOG_DIR=$(CURDIR)/$(LAYOUT_REPORTS) HOLD_STAGE=$(HOLD_STAGE)
