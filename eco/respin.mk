# Metal-only respin

ifndef FINAL_DB
$(error eco/respin.mk needs flow/backend.mk first)
endif

RESPIN := $(BUILD)/respin
RESPIN_SRC := $(RESPIN)/src
RESPIN_FOLDERS := rtl tb model tests
RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))
RESPIN_DESIGN := $(RESPIN)/design.json
RESPIN_SYNTH := $(RESPIN)/synth

# The patched RTL, in the order of the copy's design.json, read once the copy is made
RESPIN_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESPIN_DESIGN))
RESPIN_SOURCES := design.json $(shell find $(RESPIN_FOLDERS) -type f ! -name '*.pyc' 2>/dev/null | sort)

# Patched sources
# The RTL stays frozen in rtl/, so every patch is applied to a copy, in
# name order, and the copy's design.json points at the copy.
$(RESPIN)/src.sha: FORCE
	$(call stamp,$(RESPIN_PATCHES),$(RESPIN_SOURCES) $(RESPIN_PATCHES) eco/design_json.py eco/respin.mk)

$(RESPIN_DESIGN): $(RESPIN)/src.sha
	@rm -rf $(RESPIN_SRC)
	@mkdir -p $(RESPIN_SRC)
	@cp -r $(RESPIN_FOLDERS) design.json $(RESPIN_SRC)/
	@find $(RESPIN_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(RESPIN_PATCHES); do \
	    echo "respin: applying $$patch"; \
	    patch -p1 -s -d $(RESPIN_SRC) --no-backup-if-mismatch < $$patch || { echo "respin: $$patch does not apply"; exit 1; }; \
	done
	@$(if $(filter eco/bench.patch,$(RESPIN_PATCHES)),,echo "respin: no eco/bench.patch yet, so the bench is the base design's")
	@python3 eco/design_json.py $(RESPIN_SRC)/design.json --copy $(RESPIN_SRC) --folders $(RESPIN_FOLDERS) \
	    --cases cases=tests/cases --out $@

respin-sources: $(RESPIN_DESIGN)

# Synthesis of the patched RTL, for sign-off's netlist checks and the
# equivalence hints
$(RESPIN_SYNTH)/inputs.sha: $(RESPIN_DESIGN) FORCE
	$(call stamp,respin,$$(find $(RESPIN_SRC)/rtl -type f | sort) $(RESPIN_DESIGN) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(RESPIN_SYNTH)/synth.v: $(RESPIN_SYNTH)/inputs.sha
	@printf '%s\n' $(RESPIN_RTL_FILES) > $(@D)/files.f
	$(call synthesize,$(@D))

respin-synth: $(RESPIN_SYNTH)/synth.v

.PHONY: respin-sources respin-synth
