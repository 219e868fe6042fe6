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
RESPIN_LAYOUT := $(RESPIN)/layout
RESPIN_DB := $(RESPIN_LAYOUT)/final.odb
RESPIN_DEF := $(RESPIN_LAYOUT)/final.def
RESPIN_NETLIST := $(RESPIN_LAYOUT)/final.v
RESPIN_GDS := $(RESPIN_LAYOUT)/final.gds
RESPIN_CONFIG := signoff/$(DESIGN)_respin.toml
RESPIN_POWER := signoff/$(DESIGN)_respin_power.toml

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

# The same for the 100 MHz grade, with clk at 10.0 ns
RESPIN_GRADE_DESIGN := $(RESPIN)/design_100.json

$(RESPIN_GRADE_DESIGN): $(RESPIN_DESIGN) scripts/grade_design.py
	@python3 scripts/grade_design.py $(RESPIN_DESIGN) --clock clk=10.0 --sdc constraints/morwong_tnl_func.sdc constraints/morwong_tnl_100_func.sdc --out $@

# Synthesis of the patched RTL, for sign-off's netlist checks and the
# equivalence hints
$(RESPIN_SYNTH)/inputs.sha: $(RESPIN_DESIGN) FORCE
	$(call stamp,respin,$$(find $(RESPIN_SRC)/rtl -type f | sort) $(RESPIN_DESIGN) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(RESPIN_SYNTH)/synth.v: $(RESPIN_SYNTH)/inputs.sha
	@printf '%s\n' $(RESPIN_RTL_FILES) > $(@D)/files.f
	$(call synthesize,$(@D))

respin-synth: $(RESPIN_SYNTH)/synth.v

# Spare-cell stage on the routed and ECO'd base
RESPIN_ENV = $(BACKEND_ENV) RESPIN_BASE=$(FINAL_DB) RESPIN_DIR=$(RESPIN_LAYOUT)

$(RESPIN_LAYOUT)/respin.sha: $(FINAL_DB) $(LAYOUT_SRAM_LIBS) FORCE
	$(call stamp,$(RESPIN_ENV),flow/respin.tcl flow/respin_settings.tcl flow/respin_chain_settings.tcl $(BACKEND_COMMON) $(FINAL_DB))

$(RESPIN_DB) $(RESPIN_DEF) $(RESPIN_NETLIST) &: $(RESPIN_LAYOUT)/respin.sha
	@echo "layout: respin"
	@mkdir -p $(RESPIN_LAYOUT)/logs $(RESPIN_LAYOUT)/reports
	@$(RESPIN_ENV) /usr/bin/time -f "layout: respin took %e s, %M kB at most" -o $(RESPIN_LAYOUT)/logs/respin.time \
	    $(BACKEND_TOOL) flow/respin.tcl > $(RESPIN_LAYOUT)/logs/respin.log 2>&1 \
	    || { tail -30 $(RESPIN_LAYOUT)/logs/respin.log; exit 1; }
	@grep -h "^respin:" $(RESPIN_LAYOUT)/logs/respin.log
	@cat $(RESPIN_LAYOUT)/logs/respin.time

# The stage must stop on a database that has no spare groups: the placed
# design, before the spare stage
respin-layout-test: $(LAYOUT)/6_detail_place.odb $(LAYOUT_SRAM_LIBS)
	@mkdir -p $(RESPIN)/layout_test/reports
	@echo "respin: the placed design without spares must stop the stage"
	@status=0; $(BACKEND_ENV) RESPIN_BASE=$(LAYOUT)/6_detail_place.odb RESPIN_DIR=$(RESPIN)/layout_test \
	    $(BACKEND_TOOL) flow/respin.tcl > $(RESPIN)/layout_test/respin.log 2>&1 || status=$$?; \
	grep -h "respin:" $(RESPIN)/layout_test/respin.log | tail -1; \
	if [ $$status -ne 0 ] && grep -q "respin: no spare group in the design" $(RESPIN)/layout_test/respin.log \
	    && [ ! -e $(RESPIN)/layout_test/final.def ]; then \
	    echo "respin: the stage stopped as it must"; \
	else \
	    echo "respin: FAILED, the stage did not stop on a design without spares"; exit 1; \
	fi

# GDS of the respin, by the base's merge
RESPIN_GDS_ENV = $(filter-out GDS_DEF=% GDS_OUT=%,$(GDS_ENV)) GDS_DEF=$(RESPIN_DEF) GDS_OUT=$(RESPIN_GDS)

# Sign-off's antenna check over the respin, as over the base
RESPIN_ANTENNA_REPORT := $(RESPIN_LAYOUT)/reports/final_antennas.txt
RESPIN_ANTENNA_ENV = $(filter-out ANTENNA_DEF=% ANTENNA_REPORT=%,$(ANTENNA_ENV)) ANTENNA_DEF=$(RESPIN_DEF) ANTENNA_REPORT=$(RESPIN_ANTENNA_REPORT)

$(RESPIN_LAYOUT)/antenna.sha: $(RESPIN_DEF) $(MACRO_LEFS) FORCE
	$(call stamp,$(RESPIN_ANTENNA_ENV),flow/antenna_check.tcl $(RESPIN_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(RESPIN_ANTENNA_REPORT): $(RESPIN_LAYOUT)/antenna.sha
	@echo "layout: respin antenna check"
	@rm -f $@
	@mkdir -p $(@D)
	@$(RESPIN_ANTENNA_ENV) $(OPENROAD) -exit -no_splash -threads 1 flow/antenna_check.tcl > $(RESPIN_LAYOUT)/logs/antenna_check.log 2>&1; \
	    status=$$?; grep -h "^antenna check:" $(RESPIN_LAYOUT)/logs/antenna_check.log | head -50; \
	    if [ $$status -ne 0 ] || [ ! -f $@ ]; then echo "layout: the respin's antenna check failed"; exit 1; fi

$(RESPIN_LAYOUT)/gds.sha: $(RESPIN_DEF) $(RESPIN_ANTENNA_REPORT) FORCE
	$(call stamp,$(RESPIN_GDS_ENV),flow/gds.py $(RESPIN_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS))

$(RESPIN_GDS): $(RESPIN_LAYOUT)/gds.sha
	@echo "layout: respin gds"
	@$(RESPIN_GDS_ENV) $(KLAYOUT) -zz -r flow/gds.py > $(RESPIN_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(RESPIN_LAYOUT)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(RESPIN_LAYOUT)/logs/gds.log

respin-layout: $(RESPIN_DEF)
respin-gds: $(RESPIN_GDS)
respin: $(RESPIN_DESIGN) $(RESPIN_SYNTH)/synth.v $(RESPIN_DEF) $(RESPIN_GDS)

# Feed points of the respin's IR-drop check, from its routed DEF
respin-power-sources: $(RESPIN_DEF)
	python3 scripts/power_sources.py $(RESPIN_DEF) --out $(RESPIN_POWER)

# Merged li1 of the respin's GDS against the base's
# Every new mcon via brings a li1 square, which must lie on li1 that the
# cells already have, so that the li1 mask stays the base's.
RESPIN_MASK_ENV = DESIGN=$(DESIGN) MASK_BASE=$(FINAL_GDS) MASK_NEW=$(RESPIN_GDS)

respin-masks: $(FINAL_GDS) $(RESPIN_GDS)
	@$(RESPIN_MASK_ENV) MASK_LAYERS="li1=67/20" $(KLAYOUT) -zz -r eco/mask_compare.py | tee $(RESPIN)/masks.log

# mcon, which the respin changes, must fail the same comparison
respin-masks-test: $(FINAL_GDS) $(RESPIN_GDS)
	@echo "mask compare: mcon must differ"
	@status=0; $(RESPIN_MASK_ENV) MASK_LAYERS="mcon=67/44" $(KLAYOUT) -zz -r eco/mask_compare.py \
	    > $(RESPIN)/masks_test.log 2>&1 || status=$$?; \
	tail -2 $(RESPIN)/masks_test.log; \
	if [ $$status -ne 0 ] && grep -q "^mask compare: FAIL, mcon differ" $(RESPIN)/masks_test.log; then \
	    echo "mask compare: the changed mcon failed as it must"; \
	else \
	    echo "mask compare: FAILED, the changed mcon was not caught"; exit 1; \
	fi

# Scan shift through every chain of the respin's netlist
respin-scan: $(RESPIN_NETLIST)
	@mkdir -p $(RESPIN)/scan
	$(SCAN_SHIFT) --netlist $(RESPIN_NETLIST) --work $(RESPIN)/scan | tee $(RESPIN)/scan/check.log

# Equivalence of the respin's netlist with the patched RTL
RESPIN_PROOF_DIR = $(abspath $(realpath $(BUILD)))/respin/equivalence

$(eval $(call equivalence_proof,respin-equivalence,$(RESPIN_NETLIST),RESPIN_RTL_FILES,$(RESPIN_SYNTH),$(RESPIN_PROOF_DIR)))

# The same proof against the base RTL must fail: the respin changed the logic
RESPIN_BASE_PROOF_DIR = $(abspath $(realpath $(BUILD)))/respin/equivalence_base

$(eval $(call equivalence_proof,respin-base-equivalence,$(RESPIN_NETLIST),RTL_FILES,$(BUILD)/synth,$(RESPIN_BASE_PROOF_DIR)))

$(eval $(call equivalence_difference,respin-equivalence-test,respin-base-equivalence))

# The respin's sources and bench runs, in a folder of their own
respin-bench: $(RESPIN_DESIGN)
	signoff run $(RESPIN_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_respin_bench

# Sign-off of the respin, on four cores, the quick checks first
RESPIN_QUICK_CHECKS ?= frozen,goals,equiv,rtl,structure,crossings,placement,routing,antenna
RESPIN_SIGNOFF_CORES ?= 4

respin-signoff-quick: $(RESPIN_DEF) $(RESPIN_GDS) $(RESPIN_SYNTH)/synth.v
	signoff run $(RESPIN_CONFIG) -j $(RESPIN_SIGNOFF_CORES) --only $(RESPIN_QUICK_CHECKS) --out $(BUILD)/signoff_respin_quick

respin-signoff: $(RESPIN_DEF) $(RESPIN_GDS) $(RESPIN_SYNTH)/synth.v respin-power-sources $(RESPIN_GRADE_DESIGN)
	$(call signoff_grades,_respin)
	@! ls $(BUILD)/signoff_steps/signoff_respin.failed $(BUILD)/signoff_steps/signoff_100_respin.failed 2>/dev/null

.PHONY: respin-bench respin respin-sources respin-synth respin-layout respin-layout-test respin-gds respin-power-sources \
    respin-masks respin-masks-test respin-scan respin-equivalence respin-equivalence-test respin-signoff-quick respin-signoff
