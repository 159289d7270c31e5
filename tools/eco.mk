# Revision 1 in metal on release 1.2's final layouts, run by laypnr
# Retired: the Makefile no longer includes this file, and its rules run at commit 6fbf3a3

# Each outline's ECO starts from its release 1.2 database and writes a flow variant of its own
ECO_VARIANT := revision_1
ECO_LEVEL := $(LEVEL)_rev1
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/lpddr6_mc/$(ECO_VARIANT)
ECO_WORK := $(LAYOUT_DIR)/$(ECO_VARIANT)
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_SCRIPTS := eco/revision_1/spare_fit.py eco/revision_1/cones.py eco/revision_1/eco_change.tcl \
	eco/revision_1/eco_route.tcl eco/revision_1/splice_routes.py eco/revision_1/eco_finish.tcl
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_START=$(CURDIR)/$(LAYOUT_RESULTS) ECO_WORK=$(CURDIR)/$(ECO_WORK) \
	LOG_DIR=$(CURDIR)/$(ECO_WORK)/logs REPORTS_DIR=$(CURDIR)/$(ECO_WORK)/reports run

.PHONY: eco eco-start eco-prove eco-views eco-timing

# Hold the start to release 1.2's final DEF and netlist, so that the ECO never runs on another layout
eco-start:
	python3 eco/revision_1/start_manifest.py --manifest eco/revision_1/start.sha256 check --build $(patsubst %/layout,%,$(LAYOUT_ROOT)) --outline $(OUTLINE)

# Stamp the ECO's inputs by content: the start, the reference netlist and the scripts
$(ECO_WORK)/inputs.sha256: eco-start $(REVISION_1_NETLIST) FORCE
	@test -n "$(LAYPNR)" || { echo "eco: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(@D)
	@{ laypnr -version 2>&1 | head -1; echo "OUTLINE=$(OUTLINE)"; \
	   sha256sum $(FINAL_DEF) $(LAYOUT_RESULTS)/6_final.odb $(REVISION_1_NETLIST) $(ECO_SCRIPTS); } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; \
	   echo "eco: inputs of $(OUTLINE) changed"; fi

# Fit the change to the spares and make it, with the changed nets unrouted
ECO_CHANGE := $(ECO_WORK)/change.def

$(ECO_CHANGE): $(ECO_WORK)/inputs.sha256
	rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/proved
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/reports
	@echo "eco: spare cells of the $(OUTLINE) outline, table in $(ECO_WORK)/spare_fit.txt"
	python3 eco/revision_1/spare_fit.py $(FINAL_DEF) --outline $(OUTLINE) --reference $(REVISION_1_NETLIST) \
		--mapping $(ECO_WORK)/spare_fit.tsv > $(ECO_WORK)/spare_fit.txt || { tail -5 $(ECO_WORK)/spare_fit.txt; exit 1; }
	tail -1 $(ECO_WORK)/spare_fit.txt
	@echo "eco: change of the $(OUTLINE) outline, log in $(ECO_WORK)/logs/change.log"
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/revision_1/eco_change.tcl RUN_LOG_NAME_STEM=change \
		ECO_MAPPING=$(CURDIR)/$(ECO_WORK)/spare_fit.tsv > /dev/null
	grep '^eco:' $(ECO_WORK)/logs/change.log | grep -v '^eco: connect'

# Prove the change on release 1.2's final netlist equal to the reference and to the patched RTL before any
# routing
$(ECO_WORK)/proved: $(ECO_CHANGE)
	signoff run signoff/$(ECO_LEVEL).toml --only equiv,rtl -D layout=$(ECO_WORK)/change \
		--out build/signoff/prove_$(ECO_LEVEL)
	touch $@

eco-prove: $(ECO_WORK)/proved

# Route the changed nets with every other net held, and splice their routing into the layout
$(ECO_DEF): $(ECO_WORK)/proved
	@echo "eco: routing of the $(OUTLINE) outline on $(ROUTE_THREADS) threads, log in $(ECO_WORK)/logs/route.log"
	$(ECO_RUN) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/eco/revision_1/eco_route.tcl RUN_LOG_NAME_STEM=route \
		> /dev/null
	grep '^eco:' $(ECO_WORK)/logs/route.log
	python3 eco/revision_1/splice_routes.py $(FINAL_DEF) $(ECO_CHANGE) $(ECO_WORK)/route.def \
		--changed $(ECO_WORK)/changed_nets.tsv --rerouted $(ECO_WORK)/rerouted_nets.tsv --out $@.tmp
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.tmp $@

# Write the database, netlist and parasitics, and stream the GDS with the cell layouts
$(ECO_GDS): $(ECO_DEF)
	@echo "eco: final database of the $(OUTLINE) outline, log in $(ECO_WORK)/logs/finish.log"
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/revision_1/eco_finish.tcl RUN_LOG_NAME_STEM=finish > /dev/null
	grep '^eco:' $(ECO_WORK)/logs/finish.log
	mkdir -p $(LAYOUT_DIR)/logs/asap7/lpddr6_mc/$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

eco: eco-views
	@echo "eco: revision 1 of the $(OUTLINE) outline in $(ECO_RESULTS), views in $(ECO_VIEWS_DIR)"

# Hand-off views of revision 1, written as release 1.2's are, each timing model in a session of its own
ECO_VIEWS_DIR := build/views/$(OUTLINE)_$(ECO_VARIANT)
ECO_VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS_DIR) \
	VIEWS_WORK=$(CURDIR)/$(ECO_VIEWS_DIR)/work LOG_DIR=$(CURDIR)/$(ECO_VIEWS_DIR)/work

eco-views: $(ECO_GDS)
	@echo "eco: hand-off views of revision 1 of the $(OUTLINE) outline in $(ECO_VIEWS_DIR)"
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)/work
	$(ECO_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(ECO_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=func VIEWS_MODE=func
	$(ECO_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=shift VIEWS_MODE=shift
	$(ECO_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_timing_model.tcl RUN_LOG_NAME_STEM=slow CORNERS=slow
	$(ECO_VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_timing_model.tcl RUN_LOG_NAME_STEM=fast CORNERS=fast
	cp $(ECO_RESULTS)/6_final.odb $(ECO_VIEWS_DIR)/lpddr6_mc.odb
	cp $(ECO_DEF) $(ECO_VIEWS_DIR)/lpddr6_mc.def
	cp $(ECO_GDS) $(ECO_VIEWS_DIR)/lpddr6_mc.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/lpddr6_mc.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS_DIR)/lpddr6_mc.spef
	python3 scripts/spare_cells.py $(ECO_DEF) --mix flow/spare_cells.tsv --table $(ECO_VIEWS_DIR)/lpddr6_mc_spare_cells.csv \
		--used $(ECO_WORK)/spare_use.tsv --start $(FINAL_DEF) > $(ECO_VIEWS_DIR)/work/spare_cells.log
	@for view in $(VIEWS); do test -s $(ECO_VIEWS_DIR)/$$view || { echo "eco: $$view was not written"; exit 1; }; done
	@$(MAKE) --no-print-directory views-read OUTLINE=$(OUTLINE) VIEWS_DIR=$(ECO_VIEWS_DIR)

# Slack through each used spare on the level's sign-off extraction, one corner per session
eco-timing:
	@test -s build/signoff/$(ECO_LEVEL)/parasitics/SS.spef || { echo "eco: run the sign-off of $(ECO_LEVEL) first"; exit 1; }
	mkdir -p $(ECO_WORK)/reports
	for corner in slow fast; do \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/revision_1/eco_timing.tcl RUN_LOG_NAME_STEM=timing_$$corner CORNERS=$$corner \
			ECO_SDC=$(CURDIR)/constraints/lpddr6_mc_func.sdc ECO_PARASITICS=$(CURDIR)/build/signoff/$(ECO_LEVEL)/parasitics \
			> /dev/null; \
		grep '^eco:' $(ECO_WORK)/logs/timing_$$corner.log; \
	done

# Synthesize revision 1's patched copy with the frozen settings. Its netlist is the reference of the ECO and is
# never laid out. It is stamped by the content of the copy's RTL, so that a change of the bench or model alone
# keeps it.
REVISION_1_NETLIST := $(REVISION_1_DIR)/synth/$(TOP).v
REVISION_1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_1_DESIGN)"))["files"]))')

.PHONY: revision-1-synth
revision-1-synth: $(REVISION_1_NETLIST)

$(REVISION_1_DIR)/synth/inputs.sha256: $(REVISION_1_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; cd $(REVISION_1_SOURCE) && sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	   cd $(CURDIR) && sha256sum constraints/$(TOP).sdc tools/synth.tcl; } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; echo "synthesis: revision 1's inputs changed"; fi

$(REVISION_1_NETLIST): $(REVISION_1_DIR)/synth/inputs.sha256
	@echo "synthesis: revision 1, log in $(@D)/synth.log"
	gatesyn tools/synth.tcl $(@D) $(REVISION_1_RTL_FILES) 2>&1 | tee $(@D)/synth.log

# Fit of revision 1 to release 1.2's spare cells and slack. The synthesized netlists and the final layouts are
# only read, so these rules have no prerequisites and never rerun synthesis or a layout stage. The timing run
# makes the change on the spare cells in its own session and saves nothing of it.
REVISION_1_FIT_DIR := build/revision_1_fit
REVISION_1_FIT_OUT := $(REVISION_1_FIT_DIR)/$(OUTLINE)

.PHONY: revision-1-fit revision-1-fit-outline
revision-1-fit:
	@for file in $(SYNTH_NETLIST) $(REVISION_1_NETLIST); do test -s $$file || \
	   { echo "revision-1-fit: $$file is missing"; exit 1; }; done
	@mkdir -p $(REVISION_1_FIT_DIR)
	python3 eco/revision_1/netlist_diff.py $(SYNTH_NETLIST) $(REVISION_1_NETLIST) | tee $(REVISION_1_FIT_DIR)/netlist_diff.txt
	$(MAKE) --no-print-directory revision-1-fit-outline OUTLINE=main
	$(MAKE) --no-print-directory revision-1-fit-outline OUTLINE=short

revision-1-fit-outline:
	@test -n "$(LAYPNR)" || { echo "revision-1-fit: laypnr is not on PATH"; exit 1; }
	@for file in $(FINAL_DEF) $(LAYOUT_RESULTS)/6_final.odb $(REVISION_1_NETLIST) \
	   build/signoff/$(LEVEL)/parasitics/SS.spef build/signoff/$(LEVEL)/parasitics/FF.spef; do \
	   test -s $$file || { echo "revision-1-fit: $$file is missing"; exit 1; }; done
	@mkdir -p $(REVISION_1_FIT_OUT)/reports
	@echo "revision-1-fit: spare cells of the $(OUTLINE) outline, table in $(REVISION_1_FIT_OUT)/spare_fit.txt"
	python3 eco/revision_1/spare_fit.py $(FINAL_DEF) --outline $(OUTLINE) --reference $(REVISION_1_NETLIST) \
		--mapping $(REVISION_1_FIT_OUT)/spare_fit.tsv | tee $(REVISION_1_FIT_OUT)/spare_fit.txt
	@echo "revision-1-fit: slack of the $(OUTLINE) outline on 4 threads, logs in $(REVISION_1_FIT_OUT)/fit_timing_*.log"
	$(REVISION_1_FIT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=fit_timing_slow
	$(REVISION_1_FIT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=fit_timing_fast

# Each corner is timed in a session of its own, as sign-off times it
REVISION_1_FIT_RUN = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/eco/revision_1/fit_timing.tcl \
	LOG_DIR=$(CURDIR)/$(REVISION_1_FIT_OUT) REPORTS_DIR=$(CURDIR)/$(REVISION_1_FIT_OUT)/reports \
	OBJECTS_DIR=$(CURDIR)/$(REVISION_1_FIT_OUT)/reports FIT_REPORTS=$(CURDIR)/$(REVISION_1_FIT_OUT)/reports \
	FIT_SDC=$(CURDIR)/constraints/lpddr6_mc_func.sdc FIT_PARASITICS=$(CURDIR)/build/signoff/$(LEVEL)/parasitics \
	FIT_MAPPING=$(CURDIR)/$(REVISION_1_FIT_OUT)/spare_fit.tsv
