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
VIEWS_COMMON = flow/views_read.tcl scripts/views.mk $(VIEWS_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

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

# Own reading of the views: ports, arcs of both clocks, the corners' order
# and the abstract's pins against the DEF
VIEWS_CHECK = python3 scripts/check_views.py --design $(DESIGN) --clock clk --clock pclk

views-check: $(VIEW_FILES)
	$(VIEWS_CHECK) --def $(VIEWS_DEF) --lef $(VIEWS_DIR)/$(DESIGN).lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

# The check on two broken copies, each of which must fail: the slow view
# given as the fast one, and an abstract without the pin clk
VIEWS_TEST = $(BUILD)/views_test

views-check-test: $(VIEW_FILES)
	@mkdir -p $(VIEWS_TEST)
	@echo "views check test: the slow view as the fast one must fail"
	@status=0; $(VIEWS_CHECK) --def $(VIEWS_DEF) --lef $(VIEWS_DIR)/$(DESIGN).lef \
	    --lib ss_100C_1v60=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.lib --lib tt_025C_1v80=$(VIEWS_DIR)/$(DESIGN)_tt_025C_1v80.lib \
	    --lib ff_n40C_1v95=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.lib > $(VIEWS_TEST)/slow_as_fast.log 2>&1 || status=$$?; \
	grep "FAIL" $(VIEWS_TEST)/slow_as_fast.log | head -5; \
	if [ $$status -eq 1 ] && grep -q "^views check: FAIL ff_n40C_1v95 clock-to-output .* not below ss_100C_1v60" $(VIEWS_TEST)/slow_as_fast.log; then \
	    echo "views check test: the slow view as the fast one failed as it must"; \
	else \
	    echo "views check test: FAILED, the slow view as the fast one was not caught"; exit 1; \
	fi
	@echo "views check test: an abstract without clk must fail"
	@awk '/^  PIN clk$$/ {skip = 1} !skip {print} /^  END clk$$/ {skip = 0}' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_TEST)/no_clk.lef
	@if grep -q "PIN clk$$" $(VIEWS_TEST)/no_clk.lef; then echo "views check test: FAILED, clk is still in the copy"; exit 1; fi
	@status=0; $(VIEWS_CHECK) --def $(VIEWS_DEF) --lef $(VIEWS_TEST)/no_clk.lef \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	    > $(VIEWS_TEST)/no_clk.log 2>&1 || status=$$?; \
	grep "FAIL" $(VIEWS_TEST)/no_clk.log | head -5; \
	if [ $$status -eq 1 ] && grep -q "^views check: FAIL the abstract lacks pin clk" $(VIEWS_TEST)/no_clk.log; then \
	    echo "views check test: the abstract without clk failed as it must"; \
	else \
	    echo "views check test: FAILED, the abstract without clk was not caught"; exit 1; \
	fi

.PHONY: views-check views-check-test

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
