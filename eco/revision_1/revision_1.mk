# Revision 1 at RTL

REVISION_1_DIR := build/revision_1
REVISION_1_SOURCE := $(REVISION_1_DIR)/source
REVISION_1_DESIGN := $(REVISION_1_DIR)/design.json

# Patches in the order they apply; a shorter list puts the bench on revision 0's RTL, say
REVISION_1_PATCHES ?= model bench rtl refresh_model refresh_bench refresh_rtl

# Frozen files that the patches may touch
REVISION_1_COPY := design.json rtl tb model tests/cases

.PHONY: revision-1 revision-1-model

revision-1: $(REVISION_1_DESIGN)

# Stamp the frozen files and the patches by content
$(REVISION_1_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "patches: $(REVISION_1_PATCHES)"; \
	   { find $(REVISION_1_COPY) -type f -not -name "*.pyc"; ls eco/revision_1/*.patch eco/revision_1/design_file.py; } | LC_ALL=C sort | xargs sha256sum; } > $@.$(STAMP_SUFFIX)
	@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; fi

# Copy the frozen files, apply each patch without fuzz, and name the copy in a design file of its own
$(REVISION_1_DESIGN): $(REVISION_1_DIR)/inputs.sha256 eco/revision_1/design_file.py
	rm -rf $(REVISION_1_SOURCE) $@
	mkdir -p $(REVISION_1_SOURCE)
	cp -r --parents $(REVISION_1_COPY) $(REVISION_1_SOURCE)
	for name in $(REVISION_1_PATCHES); do \
		echo "revision 1: applying eco/revision_1/$$name.patch"; \
		patch -p1 -F0 -s --no-backup-if-mismatch -d $(REVISION_1_SOURCE) < eco/revision_1/$$name.patch; \
	done
	python3 eco/revision_1/design_file.py $(REVISION_1_SOURCE) > $@.tmp
	mv $@.tmp $@
	@echo "revision 1: $(REVISION_1_PATCHES) applied, design file $@"

# Reference model tests of the patched copy
revision-1-model: $(REVISION_1_DESIGN)
	$(MAKE) -C $(REVISION_1_SOURCE)/model test

# Design description, bench, coverage and mutants of the patched copy
REVISION_1_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench-revision-1
bench-revision-1: $(REVISION_1_DESIGN)
	signoff run signoff/lpddr6_mc_rev1.toml --only $(REVISION_1_CHECKS) --out build/signoff/bench_rev1
