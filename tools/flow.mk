# Layout rules: the ORFS stages run by laypnr

# Outline and folders
OUTLINE ?= main
LAYOUT_ROOT ?= build/layout
LAYOUT_DIR := $(LAYOUT_ROOT)/$(OUTLINE)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/lpddr6_mc/base
LAYOUT_NETLIST ?= build/synth/lpddr6_mc.v
LAYOUT_SDC := constraints/lpddr6_mc.sdc
FLOORPLAN_DEF := $(LAYOUT_RESULTS)/2_floorplan.def
PLACED_DEF := $(LAYOUT_RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_3_place_gp.v
DETAILED_DEF := $(LAYOUT_RESULTS)/3_5_place_dp.def
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/lpddr6_mc/base
CTS_DB := $(LAYOUT_RESULTS)/4_cts.odb
ROUTED_DB := $(LAYOUT_RESULTS)/5_route.odb
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS := $(LAYOUT_RESULTS)/6_final.gds

# Inputs that only the stages after placement read. Each set restarts the flow at its own stage.
CTS_INPUTS := flow/cts.mk flow/before_clock_tree.tcl flow/after_clock_tree.tcl flow/scan_order.tcl \
	flow/stage_report.tcl scripts/clock_report.tcl tools/hold_repair.tcl
ROUTE_INPUTS := flow/route.mk tools/before_global_route.tcl flow/after_global_route.tcl \
	flow/before_detail_route.tcl flow/after_detail_route.tcl flow/after_fill.tcl
FINISH_INPUTS := flow/finish.mk flow/before_final_report.tcl flow/after_final_report.tcl flow/signoff_eco.tcl
ECO_INPUTS := flow/eco.tcl flow/eco_steps.tcl flow/net_parasitics.tcl
# Reports on a finished layout, which no stage reads
REPORT_INPUTS := flow/hold_classes.tcl
PLACE_INPUTS = $(filter-out $(CTS_INPUTS) $(ROUTE_INPUTS) $(ECO_INPUTS) $(FINISH_INPUTS) $(VIEWS_INPUTS) $(REPORT_INPUTS),\
	$(sort $(wildcard flow/*)))

# Global and detailed routing run on more threads than the other stages
ROUTE_THREADS := 8

# ORFS with laypnr in place of openroad. The stages are the only files that make's timestamps judge, and the
# content stamp below clears them whenever an input changes.
LAYPNR := $(shell command -v laypnr)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OUTLINE=$(OUTLINE) WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) OPENROAD_EXE=$(LAYPNR) \
	HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/before_global_route.tcl \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	-o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.sdc

# Stamp the layout inputs by content
$(LAYOUT_DIR)/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	@test -n "$(LAYPNR)" || { echo "layout: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(@D)
	@{ laypnr -version 2>&1 | head -1; echo "OUTLINE=$(OUTLINE)"; \
	   sha256sum $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(PLACE_INPUTS) tools/flow.mk; } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else \
	   echo "layout: inputs of $(OUTLINE) changed, clearing $(LAYOUT_DIR)"; \
	   rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/objects $(LAYOUT_DIR)/reports; \
	   mv $@.$(STAMP_SUFFIX) $@; fi

# Hand the synthesized netlist and constraints to the flow
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_DIR)/inputs.sha256
	@mkdir -p $(@D)
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_NETLIST) $@

# Floorplan: outline, macros, taps, grid and pins
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v
	@echo "layout: floorplan of the $(OUTLINE) outline, logs in $(LAYOUT_DIR)/logs"
	$(ORFS) $(CURDIR)/$@

$(FLOORPLAN_DEF): $(LAYOUT_RESULTS)/2_floorplan.odb
	$(ORFS) 2_floorplan.odb.def
	mv $(LAYOUT_RESULTS)/2_floorplan.odb.def $@

# Global placement, checked by its hook
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	@echo "layout: global placement of the $(OUTLINE) outline"
	$(ORFS) $(CURDIR)/$@

$(PLACED_DEF): $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) 3_3_place_gp.odb.def
	mv $(LAYOUT_RESULTS)/3_3_place_gp.odb.def $@

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) 3_3_place_gp.odb.v
	mv $(LAYOUT_RESULTS)/3_3_place_gp.odb.v $@

# Timing repair at placement, then detailed placement
$(LAYOUT_RESULTS)/3_5_place_dp.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	@echo "layout: repair and detailed placement of the $(OUTLINE) outline"
	$(ORFS) $(CURDIR)/$(LAYOUT_RESULTS)/3_4_place_resized.odb
	$(ORFS) $(CURDIR)/$@

$(DETAILED_DEF): $(LAYOUT_RESULTS)/3_5_place_dp.odb
	$(ORFS) 3_5_place_dp.odb.def
	mv $(LAYOUT_RESULTS)/3_5_place_dp.odb.def $@

# Stamp the inputs of a stage after placement by content. A change reruns that stage and the ones after it
# from the saved database of the stage before.
define stage_stamp
$(LAYOUT_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$(STAMP_SUFFIX)
	@if cmp -s $$@.$$(STAMP_SUFFIX) $$@; then rm $$@.$$(STAMP_SUFFIX); else mv $$@.$$(STAMP_SUFFIX) $$@; echo "layout: $(1) inputs of $(OUTLINE) changed"; fi
endef
$(eval $(call stage_stamp,cts,$(CTS_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS)))
$(eval $(call stage_stamp,finish,$(FINISH_INPUTS)))

# Clock tree, with the macro clocks hung on it, and the repair after it
$(CTS_DB): $(LAYOUT_RESULTS)/3_5_place_dp.odb $(LAYOUT_DIR)/cts.sha256
	@echo "layout: clock tree of the $(OUTLINE) outline"
	$(ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# Global route with its repair, detailed route and fill
$(LAYOUT_RESULTS)/5_1_grt.odb: $(CTS_DB) $(LAYOUT_DIR)/route.sha256
	@echo "layout: global route of the $(OUTLINE) outline on $(ROUTE_THREADS) threads"
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_1_grt

$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	@echo "layout: detailed route of the $(OUTLINE) outline on $(ROUTE_THREADS) threads"
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# Timing ECO on the filled layout, which stays as 5_3_fillcell.odb. The stages after it read 5_route.odb and
# the constraints that the ECO read again on the routed layout.
$(ROUTED_DB): $(LAYOUT_RESULTS)/5_3_fillcell.odb $(LAYOUT_DIR)/eco.sha256
	@echo "layout: timing ECO of the $(OUTLINE) outline on $(ROUTE_THREADS) threads"
	rm -f $(LAYOUT_RESULTS)/5_4_eco.odb $(LAYOUT_RESULTS)/5_4_eco.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(LAYOUT_RESULTS)/5_4_eco.sdc $(LAYOUT_RESULTS)/5_route.sdc
	cp $(LAYOUT_RESULTS)/5_4_eco.odb $@

# Final report on the extracted layout, with the DEF that sign-off reads
$(FINAL_DEF): $(ROUTED_DB) $(LAYOUT_DIR)/finish.sha256
	@echo "layout: final report of the $(OUTLINE) outline"
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Stream the GDS, merged with the cell layouts. Then let sign-off extract the final DEF, mend the hold ends
# that its parasitics put under the margin on the routed database, and finish the layout again where the
# step changed it.
SIGNOFF_EXTRACTION := $(LAYOUT_DIR)/signoff_extraction

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds
	@echo "layout: sign-off extraction of the $(OUTLINE) outline, log in $(SIGNOFF_EXTRACTION).log"
	signoff run $(CONFIG) --only parasitics --out $(SIGNOFF_EXTRACTION) > $(SIGNOFF_EXTRACTION).log 2>&1 || \
		{ tail -20 $(SIGNOFF_EXTRACTION).log; exit 1; }
	rm -f $(LAYOUT_RESULTS)/5_5_signoff_eco.odb $(LAYOUT_RESULTS)/5_5_signoff_eco.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/signoff_eco.tcl RUN_LOG_NAME_STEM=5_5_signoff_eco \
		SIGNOFF_PARASITICS=$(CURDIR)/$(SIGNOFF_EXTRACTION)/parasitics
	if [ -f $(LAYOUT_RESULTS)/5_5_signoff_eco.odb ]; then \
		cp $(LAYOUT_RESULTS)/5_5_signoff_eco.sdc $(LAYOUT_RESULTS)/5_route.sdc; \
		cp $(LAYOUT_RESULTS)/5_5_signoff_eco.odb $(ROUTED_DB); \
		$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	fi

# Each target checks the clock tree at its stage against the sign-off limits for port registers and slew
CLOCK_LIMITS := --max-port-offset-ps 30 --max-slew-ps 60

cts: $(CTS_DB)
	python3 scripts/clock_report.py $(LAYOUT_REPORTS)/4_clock_arrivals.tsv $(CLOCK_LIMITS)

route: $(ROUTED_DB)
	python3 scripts/clock_report.py $(LAYOUT_REPORTS)/5_clock_arrivals.tsv $(CLOCK_LIMITS)

final: $(FINAL_GDS)
	python3 scripts/clock_report.py $(LAYOUT_REPORTS)/6_clock_arrivals.tsv $(CLOCK_LIMITS)

# Picture of the routed layout
routed-picture: $(FINAL_DEF)
	scripts/layout_picture $(FINAL_DEF) $(LAYOUT_DIR)/routed.png

.PHONY: floorplan place place-detailed place-report place-detailed-report layout-pictures bump-sites FORCE
.PHONY: cts route final routed-picture
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_NETLIST)
place-detailed: $(DETAILED_DEF)

# Worst paths, density map and congestion estimate of the global placement
place-report: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_place_report \
		REPORT_STAGE=3_3_place_gp

# The same after repair and after detailed placement
place-detailed-report: $(LAYOUT_RESULTS)/3_5_place_dp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_resized_report \
		REPORT_STAGE=3_4_place_resized
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_detailed_report \
		REPORT_STAGE=3_5_place_dp

# Feed points of the supply mesh for static IR analysis
bump-sites: $(PLACED_DEF)
	scripts/bump_sites.py $(PLACED_DEF) > $(LAYOUT_DIR)/bump_sites.toml
	@echo "layout: bump sites in $(LAYOUT_DIR)/bump_sites.toml"

# Pictures of the floorplan and the placement
layout-pictures: $(FLOORPLAN_DEF) $(PLACED_DEF)
	scripts/layout_picture $(FLOORPLAN_DEF) $(LAYOUT_DIR)/floorplan.png
	scripts/layout_picture $(PLACED_DEF) $(LAYOUT_DIR)/placed.png

FORCE:
