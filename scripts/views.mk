# Hand-off views and their checks

ifndef FINAL_DEF
$(error scripts/views.mk needs flow/backend.mk first)
endif

# A revision's views come from its layout folder: the base's from
# build/layout, and another's from build/REVISION/layout, for example
# make views REVISION=respin
REVISION ?= base
VIEWS_LAYOUT ?= $(if $(filter base,$(REVISION)),$(LAYOUT),$(BUILD)/$(REVISION)/layout)
VIEWS_DEF ?= $(VIEWS_LAYOUT)/final.def
VIEWS_NETLIST ?= $(VIEWS_LAYOUT)/final.v
VIEWS_GDS ?= $(VIEWS_LAYOUT)/final.gds
VIEWS_DIR = $(BUILD)/views/$(REVISION)
VIEWS_WORK = $(BUILD)/views_work/$(REVISION)

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SLOW := ss_100C_1v60

# Extraction rules of each corner, as sign-off extracts
VIEW_RULES_ss_100C_1v60 := $(RCX_SLOW)
VIEW_RULES_tt_025C_1v80 := $(RCX_TYPICAL)
VIEW_RULES_ff_n40C_1v95 := $(RCX_FAST)

VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
    $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

VIEWS_ENV = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    MACRO_LEFS="$(MACRO_LEFS)" VIEWS_DEF=$(VIEWS_DEF)
VIEWS_COMMON = flow/views_read.tcl flow/extraction.tcl scripts/views.mk $(VIEWS_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# Run layout script $(1) with settings $(2), logging to $(3)
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@$(VIEWS_ENV) $(2) /usr/bin/time -f "views: $(notdir $(3)) took %e s, %M kB at most" -o $(3).time \
	    $(LAYOUT_TOOL) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -h "^views:" $(3)
	@cat $(3).time
endef

# The timing views take the mission-mode SDC without its port drivers,
# since a driver on a clock port would be counted into every arc
$(VIEWS_WORK)/$(DESIGN)_func_views.sdc: $(SDC_FUNC) scripts/views.mk
	@mkdir -p $(@D)
	@sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -n "set_driving_cell" $@; then echo "views: set_driving_cell left in $@"; exit 1; fi

# Parasitics and timing view of each corner, in a session of its own with
# that corner's cells alone and its own extraction rules. The SRAMs have a
# typical view only.
$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef: $(VIEW_RULES_$(corner))))

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(CELL_LIB_DIR)/sky130_fd_sc_hd__%.lib \
    $(VIEWS_WORK)/$(DESIGN)_func_views.sdc flow/views_timing.tcl $(VIEWS_COMMON) $(LAYOUT_SRAM_LIBS)
	@echo "views: $(REVISION) timing at $* with $(notdir $(VIEW_RULES_$*))"
	$(call views_session,flow/views_timing.tcl,VIEWS_CORNER=$* VIEWS_LIBS="$< $(LAYOUT_SRAM_LIBS)" \
	    VIEWS_RCX_RULES=$(or $(VIEW_RULES_$*),$(error no extraction rules for corner $*)) \
	    VIEWS_SDC=$(VIEWS_WORK)/$(DESIGN)_func_views.sdc VIEWS_LIBRARY=$(DESIGN)_$* \
	    VIEWS_LIB=$(VIEWS_DIR)/$(DESIGN)_$*.lib VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef,$(VIEWS_WORK)/timing_$*.log)

# Each mode's SDC as the layout tool writes it, on the slow corner's wires
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN)_$(VIEW_SLOW).spef \
    flow/views_mode.tcl $(VIEWS_COMMON) $(SLOW_CELL_LIB) $(LAYOUT_SRAM_LIBS)
	@echo "views: $(REVISION) constraints of $*"
	$(call views_session,flow/views_mode.tcl,VIEWS_LIBS="$(SLOW_CELL_LIB) $(LAYOUT_SRAM_LIBS)" \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(VIEW_SLOW).spef VIEWS_MODE_SDC=$< VIEWS_OUT_SDC=$@,$(VIEWS_WORK)/mode_$*.log)

$(VIEWS_DIR)/$(DESIGN).lef: flow/views_abstract.tcl $(VIEWS_COMMON)
	@echo "views: $(REVISION) abstract"
	$(call views_session,flow/views_abstract.tcl,VIEWS_LEF=$@,$(VIEWS_WORK)/abstract.log)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

.PHONY: views

# The SoC's met5 grid over the block, as the integration notes give it:
# the centre of each net's first strap from the block's origin, the pitch
# of each net's straps and their width, in um
SOC_MET5_VGND := 20.4
SOC_MET5_VPWR := 40.8
SOC_MET5_PITCH := 40.8
SOC_MET5_WIDTH := 3.2
SOC_MET5 = --met5-track VGND=$(SOC_MET5_VGND) --met5-track VPWR=$(SOC_MET5_VPWR) \
    --met5-pitch $(SOC_MET5_PITCH) --met5-width $(SOC_MET5_WIDTH)

# Own reading of the views: ports, arcs of both clocks, the corners' order
# in timing and parasitics, the abstract's pins against the DEF and the
# SoC's met5 tracks over the abstract
VIEWS_CHECK = python3 scripts/check_views.py --clock clk --clock pclk $(SOC_MET5)
VIEW_LIB_ARGUMENTS = $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_RULES_ARGUMENTS = $(foreach corner,$(VIEW_CORNERS),--rules $(corner)=$(notdir $(VIEW_RULES_$(corner))))
VIEW_SPEF_ARGUMENTS = $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
    $(VIEW_RULES_ARGUMENTS)

views-check: $(VIEW_FILES)
	$(VIEWS_CHECK) --design $(DESIGN) --def $(VIEWS_DEF) --lef $(VIEWS_DIR)/$(DESIGN).lef \
	    $(VIEW_LIB_ARGUMENTS) $(VIEW_SPEF_ARGUMENTS)

# Run the check on broken input $(1) with arguments $(2), logging to $(3),
# and fail unless the check fails with a line that matches $(4)
define views_must_fail
	@echo "views check test: $(1) must fail"
	@status=0; $(VIEWS_CHECK) $(2) > $(strip $(3)) 2>&1 || status=$$?; \
	grep "FAIL" $(strip $(3)) | head -5; \
	if [ $$status -eq 1 ] && grep -q "$(strip $(4))" $(strip $(3)); then \
	    echo "views check test: $(1) failed as it must"; \
	else \
	    echo "views check test: FAILED, $(1) was not caught"; exit 1; \
	fi
endef

# Copy an abstract with met5 blocked over the whole die
BLOCK_MET5 = awk '/^  SIZE / {width = $$2; height = $$4} \
    /^  OBS$$/ {print; print "    LAYER met5 ;"; print "     RECT  0 0 " width " " height " ;"; next} {print}'

# The check on broken copies, each of which must fail: the slow view given
# as the fast one, the slow parasitics given as the fast ones, an abstract
# without the pin clk and an abstract with met5 blocked over the die
VIEWS_TEST = $(BUILD)/views_test

views-check-test: $(VIEW_FILES) views-abstract-test
	@mkdir -p $(VIEWS_TEST)
	$(call views_must_fail,the slow view as the fast one,--design $(DESIGN) --def $(VIEWS_DEF) \
	    --lef $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_SPEF_ARGUMENTS) \
	    --lib ss_100C_1v60=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.lib --lib tt_025C_1v80=$(VIEWS_DIR)/$(DESIGN)_tt_025C_1v80.lib \
	    --lib ff_n40C_1v95=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.lib,$(VIEWS_TEST)/slow_as_fast.log,\
	    ^views check: FAIL ff_n40C_1v95 clock-to-output .* not below ss_100C_1v60)
	$(call views_must_fail,the slow parasitics as the fast ones,--design $(DESIGN) --def $(VIEWS_DEF) \
	    --lef $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIB_ARGUMENTS) $(VIEW_RULES_ARGUMENTS) \
	    --spef ss_100C_1v60=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.spef --spef tt_025C_1v80=$(VIEWS_DIR)/$(DESIGN)_tt_025C_1v80.spef \
	    --spef ff_n40C_1v95=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.spef,$(VIEWS_TEST)/slow_spef_as_fast.log,\
	    ^views check: FAIL ff_n40C_1v95 total capacitance .* not below tt_025C_1v80)
	@awk '/^  PIN clk$$/ {skip = 1} !skip {print} /^  END clk$$/ {skip = 0}' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_TEST)/no_clk.lef
	@if grep -q "PIN clk$$" $(VIEWS_TEST)/no_clk.lef; then echo "views check test: FAILED, clk is still in the copy"; exit 1; fi
	$(call views_must_fail,an abstract without clk,--design $(DESIGN) --def $(VIEWS_DEF) --lef $(VIEWS_TEST)/no_clk.lef \
	    --abstract-only,$(VIEWS_TEST)/no_clk.log,^views check: FAIL the abstract lacks pin clk)
	@$(BLOCK_MET5) $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_TEST)/met5_blocked.lef
	@grep -q "^    LAYER met5 ;" $(VIEWS_TEST)/met5_blocked.lef || { echo "views check test: FAILED, met5 is not blocked in the copy"; exit 1; }
	$(call views_must_fail,an abstract with met5 blocked over the die,--design $(DESIGN) --def $(VIEWS_DEF) \
	    --lef $(VIEWS_TEST)/met5_blocked.lef --abstract-only,$(VIEWS_TEST)/met5_blocked.log,\
	    ^views check: FAIL the abstract blocks [0-9]* of [0-9]* SoC met5 tracks)

# The abstract's part of the check on a small hand-made block: its abstract
# must pass, and a copy with met5 blocked over the die must fail
ABSTRACT_CASE = --design small_block --def tests/cases/abstract_block.def --abstract-only

views-abstract-test: tests/cases/abstract_block.def tests/cases/abstract_block.lef scripts/check_views.py
	@mkdir -p $(VIEWS_TEST)
	@echo "views check test: the small block's abstract must pass"
	@$(VIEWS_CHECK) $(ABSTRACT_CASE) --lef tests/cases/abstract_block.lef > $(VIEWS_TEST)/small_block.log 2>&1 \
	    || { cat $(VIEWS_TEST)/small_block.log; echo "views check test: FAILED, the small block's abstract did not pass"; exit 1; }
	@grep "met5" $(VIEWS_TEST)/small_block.log
	@$(BLOCK_MET5) tests/cases/abstract_block.lef > $(VIEWS_TEST)/small_block_met5.lef
	@grep -q "^    LAYER met5 ;" $(VIEWS_TEST)/small_block_met5.lef || { echo "views check test: FAILED, met5 is not blocked in the copy"; exit 1; }
	$(call views_must_fail,the small block with met5 blocked,$(ABSTRACT_CASE) --lef $(VIEWS_TEST)/small_block_met5.lef,\
	    $(VIEWS_TEST)/small_block_met5.log,^views check: FAIL the abstract blocks 5 of 5 SoC met5 tracks)

.PHONY: views-check views-check-test views-abstract-test

# Layer-by-layer comparison of the base's GDS with another revision's
GDS_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE is not set: it names the Python that has the klayout module))
GDS_BEFORE ?= $(FINAL_GDS)
GDS_AFTER ?= $(BUILD)/respin/layout/final.gds
GDS_COMPARE_DIR = $(BUILD)/gds_compare
GDS_COMPARE = $(GDS_PYTHON) scripts/compare_gds.py --threads 4

gds-compare: $(GDS_BEFORE)
	@mkdir -p $(GDS_COMPARE_DIR)
	$(GDS_COMPARE) $(GDS_BEFORE) $(GDS_AFTER) --report $(GDS_COMPARE_DIR)/report.txt

# The comparison on copies of the base's GDS: itself and one with an added
# met2 shape must pass, one with a cell moved by 3 um and one with a shape
# on a layer that sky130 does not have must fail
GDS_TEST_DIR = $(BUILD)/gds_compare_test
GDS_VARIANT = $(GDS_PYTHON) scripts/gds_variant.py

gds-compare-test: $(FINAL_GDS)
	@mkdir -p $(GDS_TEST_DIR)
	@echo "gds compare test: the base against itself must pass"
	@status=0; $(GDS_COMPARE) $(FINAL_GDS) $(FINAL_GDS) --report $(GDS_TEST_DIR)/self.txt \
	    > $(GDS_TEST_DIR)/self.log 2>&1 || status=$$?; \
	tail -1 $(GDS_TEST_DIR)/self.log; \
	if [ $$status -eq 0 ] && grep -q "^gds compare: PASS, no layer changed" $(GDS_TEST_DIR)/self.log; then \
	    echo "gds compare test: the base against itself passed as it must"; \
	else \
	    echo "gds compare test: FAILED, the base differs from itself"; exit 1; \
	fi
	@echo "gds compare test: an added met2 shape must pass"
	@$(GDS_VARIANT) $(FINAL_GDS) $(GDS_TEST_DIR)/met2.gds --add met2 100 100 104 103
	@status=0; $(GDS_COMPARE) $(FINAL_GDS) $(GDS_TEST_DIR)/met2.gds --report $(GDS_TEST_DIR)/met2.txt \
	    > $(GDS_TEST_DIR)/met2.log 2>&1 || status=$$?; \
	grep -h "changed" $(GDS_TEST_DIR)/met2.txt | grep -v "^Layer"; tail -1 $(GDS_TEST_DIR)/met2.log; \
	if [ $$status -eq 0 ] && grep -q "^gds compare: PASS, nothing below mcon changed; changed: met2 " $(GDS_TEST_DIR)/met2.log; then \
	    echo "gds compare test: the added met2 shape passed as it must"; \
	else \
	    echo "gds compare test: FAILED, the added met2 shape was not passed as the only change"; exit 1; \
	fi
	@echo "gds compare test: a standard cell moved by 3 um must fail"
	@$(GDS_VARIANT) $(FINAL_GDS) $(GDS_TEST_DIR)/moved.gds --move 3 0
	@status=0; $(GDS_COMPARE) $(FINAL_GDS) $(GDS_TEST_DIR)/moved.gds --report $(GDS_TEST_DIR)/moved.txt \
	    > $(GDS_TEST_DIR)/moved.log 2>&1 || status=$$?; \
	grep -h "changed" $(GDS_TEST_DIR)/moved.txt | grep -v "^Layer"; tail -1 $(GDS_TEST_DIR)/moved.log; \
	if [ $$status -eq 1 ] && grep -q "^gds compare: FAIL, below mcon changed: .*diff " $(GDS_TEST_DIR)/moved.log; then \
	    echo "gds compare test: the moved cell failed as it must"; \
	else \
	    echo "gds compare test: FAILED, the moved cell was not caught"; exit 1; \
	fi
	@echo "gds compare test: a shape on layer 99/0 must fail"
	@$(GDS_VARIANT) $(FINAL_GDS) $(GDS_TEST_DIR)/unknown.gds --add 99/0 100 100 104 103
	@status=0; $(GDS_COMPARE) $(FINAL_GDS) $(GDS_TEST_DIR)/unknown.gds > $(GDS_TEST_DIR)/unknown.log 2>&1 || status=$$?; \
	tail -1 $(GDS_TEST_DIR)/unknown.log; \
	if [ $$status -eq 1 ] && grep -q "^gds compare: FAIL, layers that this comparison cannot classify: 99/0$$" $(GDS_TEST_DIR)/unknown.log; then \
	    echo "gds compare test: the unknown layer failed as it must"; \
	else \
	    echo "gds compare test: FAILED, the unknown layer was not caught"; exit 1; \
	fi

.PHONY: gds-compare gds-compare-test

# Pin table of the base's routed DEF for the integration notes
PIN_TABLE := doc/pin_table.rst

pin-table: $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF) --out $(PIN_TABLE)

.PHONY: pin-table
