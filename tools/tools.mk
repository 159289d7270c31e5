# Synthesis, equivalence and simulation rules

TOP := lpddr6_mc
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR := build/synth

# Stamps are written under a name of their own make process, so that makes side by side never share one
STAMP_SUFFIX := $(shell echo $$PPID)
EQUIVALENCE_DIR := build/equivalence
SIM_DIR := build/sim

# RTL files in compile order, from the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Slow-corner libraries of every cell that synthesis or the router may place, macros last
NETLIST_LIBS := $(foreach vt,LVT SLVT RVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeregfile_64x64.lib \
	$(LIB_DIR)/fakeregfile_32x46.lib \
	$(LIB_DIR)/fakeram7_64x256.lib

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Stamp synthesis inputs by content, so that a touched file alone rebuilds nothing
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json lists no RTL files"; exit 1; }
	@{ gatesyn --version; sha256sum design.json $(RTL_FILES) constraints/$(TOP).sdc tools/synth.tcl; } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; echo "synthesis: inputs changed"; fi

# Synthesize
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Stamp equivalence inputs by content
$(EQUIVALENCE_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(PLACED_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ eqcheck --version; sha256sum $(RTL_FILES) $(PLACED_NETLIST) tools/eqcheck.yaml tools/remove_ports.py; } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; fi

# Prove the placed netlist equal to the RTL, guided by the stages of synthesis. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real folder with its inputs one level below.
# The RTL ties the scan outputs to zero, so neither design is compared on them.
$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -rf $(EQUIVALENCE_DIR)/inputs $@
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(NETLIST_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES)
	python3 tools/remove_ports.py $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/inputs/placed.v $(TOP) scan_out
	cp -rl $$(realpath $(SYNTH_DIR)/stages) $(EQUIVALENCE_DIR)/inputs/stages
	cp tools/eqcheck.yaml $(EQUIVALENCE_DIR)/job.yaml
	echo "liberty_files: [$$(echo $(NETLIST_LIBS) | sed 's/ /, /g')]" >> $(EQUIVALENCE_DIR)/job.yaml

# An x that the RTL leaves (a read past an array's end, say) may match any value of the netlist, since
# synthesis is free to choose one there. Elsewhere the netlist must agree whatever an x holds.
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/inputs/findings.txt; then \
		echo "golden_x: dont_care" >> $(EQUIVALENCE_DIR)/job.yaml; \
	else \
		echo "golden_x: free" >> $(EQUIVALENCE_DIR)/job.yaml; \
	fi

	@echo "equivalence: $(PLACED_NETLIST) against the RTL, log in $(EQUIVALENCE_DIR)/eqcheck.log"
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml
	touch $@

# Run one bench test in the simulator, four-state, with the macro and cell models as library files
SIM_TEST ?= workload
SIM_SEED ?= 1
define SIM_ARGUMENTS
import glob, json
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
models = ["-v " + model for model in sorted(glob.glob("tb/models/*.sv")) if model not in files]
print("\n".join(["--top " + design["bench"]["top"], "--timescale 1ns/1ps"] + files + models))
endef
export SIM_ARGUMENTS

sim: FORCE
	@mkdir -p $(SIM_DIR)
	@python3 -c "$$SIM_ARGUMENTS" > $(SIM_DIR)/arguments.f
	@echo "simulation: +test=$(SIM_TEST), seed $(SIM_SEED), log in $(SIM_DIR)/$(SIM_TEST).log"
	poppy sim -f $(SIM_DIR)/arguments.f --seed $(SIM_SEED) +test=$(SIM_TEST) 2>&1 | tee $(SIM_DIR)/$(SIM_TEST).log
	@# The simulator fails only on an error or an assertion, so the bench's own verdict is read as well
	@grep -q '^BENCH PASS' $(SIM_DIR)/$(SIM_TEST).log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(SIM_TEST).log || \
		{ echo "simulation: +test=$(SIM_TEST) FAILED, its log has no BENCH PASS"; exit 1; }

.PHONY: FORCE
FORCE:
