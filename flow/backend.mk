# Layout flow after detailed placement

ifndef LAYOUT
$(error flow/backend.mk needs flow/flow.mk first)
endif

BACKEND_SDC := $(SDC_PREFIX)_flow.sdc
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KLAYOUT ?= klayout

FINAL_DB := $(LAYOUT)/12_eco_fix.odb
FINAL_DEF := $(LAYOUT)/final.def
FINAL_NETLIST := $(LAYOUT)/final.v
FINAL_GDS := $(LAYOUT)/final.gds

# Global routing goes on past gcell edges over the capacity that its layer
# adjustments leave, since the detailed route closes with every such edge
# still short of its full track count. The detailed route stops after 20
# iterations, which closed it in the runs that closed at all, and where a
# few markers swing round a corner for longer the ECO stage routes their
# nets again and stops on any that is left.
ROUTE_ALLOW_CONGESTION ?= 1
ROUTE_ITERATIONS ?= 20

# The kit's extraction rules for each corner that sign-off times: maximum
# at the slow corner, nominal at the typical and minimum at the fast
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_SLOW := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_TYPICAL := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_FAST := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
RCX_RULES = RCX_SLOW=$(RCX_SLOW) RCX_TYPICAL=$(RCX_TYPICAL) RCX_FAST=$(RCX_FAST)

# The SRAMs have a typical view only, which serves both corners
BACKEND_ENV = DESIGN=$(DESIGN) LAYOUT_DIR=$(LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(BACKEND_SDC) LAYOUT_TRIAL=$(LAYOUT_TRIAL) \
    $(RCX_RULES) \
    SLOW_LIBS="$(SLOW_CELL_LIB) $(LAYOUT_SRAM_LIBS)" FAST_LIBS="$(FAST_CELL_LIB) $(LAYOUT_SRAM_LIBS)"
BACKEND_COMMON = flow/settings.tcl flow/backend_settings.tcl flow/macros.tcl flow/checks.tcl flow/timing.tcl flow/ports.tcl flow/rc.tcl \
    flow/extraction.tcl flow/macro_inputs.tcl flow/area.tcl flow/respin_cones.tcl flow/respin_settings.tcl $(LAYOUT_OPTIONS) \
    $(SLOW_CELL_LIB) $(FAST_CELL_LIB) $(BACKEND_SDC) $(SDC_FUNC) $(LAYOUT_TRIAL)
BACKEND_TOOL = $(or $(PNR),$(error PNR is not set: tools/tools.mk gives the command that runs a layout script))

# Run layout script $(2) for stage $(1), writing outputs $(4) and printing
# the log lines that start with $(5), when the hash of its script, the
# common settings, its own settings $(6) or its inputs $(3) changes
define backend_stage
$(LAYOUT)/$(1).sha: $(3) $$(LAYOUT_SRAM_LIBS) FORCE
	$$(call stamp,$$(BACKEND_ENV) $(6),flow/$(2).tcl $$(BACKEND_COMMON) $(3))

$(4) &: $(LAYOUT)/$(1).sha
	@echo "layout: $(2)"
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	@$$(BACKEND_ENV) $(6) /usr/bin/time -f "layout: $(2) took %e s, %M kB at most" -o $(LAYOUT)/logs/$(1).time \
	    $$(BACKEND_TOOL) flow/$(2).tcl > $(LAYOUT)/logs/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT)/logs/$(1).log; exit 1; }
	@grep -h "^$(5):" $(LAYOUT)/logs/$(1).log || true
	@cat $(LAYOUT)/logs/$(1).time
endef

$(eval $(call backend_stage,7_spares,spares,$(LAYOUT)/6_detail_place.odb,\
    $(LAYOUT)/7_spares.odb $(LAYOUT)/reports/spares.txt,spares))
$(eval $(call backend_stage,8_cts,cts,$(LAYOUT)/7_spares.odb flow/reset_tree.tcl,$(LAYOUT)/8_cts.odb,clock tree))
$(eval $(call backend_stage,9_global_route,global_route,$(LAYOUT)/8_cts.odb,$(LAYOUT)/9_global_route.odb,\
    global route,ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION)))
$(eval $(call backend_stage,10_detail_route,detail_route,$(LAYOUT)/9_global_route.odb,\
    $(LAYOUT)/10_detail_route.odb,detail route,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(eval $(call backend_stage,11_eco,eco,$(LAYOUT)/10_detail_route.odb flow/eco_settings.tcl flow/eco_routing.tcl,$(LAYOUT)/11_eco.odb,eco))
$(eval $(call backend_stage,12_eco_fix,eco_fix,$(LAYOUT)/11_eco.odb flow/eco_settings.tcl flow/eco_routing.tcl flow/eco_fix_settings.tcl,\
    $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST),fix))

# The antenna check that sign-off makes, over the final DEF with the LEFs
# that sign-off reads. It stops the flow on any violation, and a failed
# check leaves no report, so that the next make call runs it again.
ANTENNA_REPORT := $(LAYOUT)/reports/final_antennas.txt
ANTENNA_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" ANTENNA_DEF=$(FINAL_DEF) ANTENNA_REPORT=$(ANTENNA_REPORT)

$(LAYOUT)/antenna.sha: $(FINAL_DEF) $(MACRO_LEFS) FORCE
	$(call stamp,$(ANTENNA_ENV),flow/antenna_check.tcl $(FINAL_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(ANTENNA_REPORT): $(LAYOUT)/antenna.sha
	@echo "layout: antenna check"
	@rm -f $@
	@$(ANTENNA_ENV) $(OPENROAD) -exit -no_splash -threads 1 flow/antenna_check.tcl > $(LAYOUT)/logs/antenna_check.log 2>&1; \
	    status=$$?; grep -h "^antenna check:" $(LAYOUT)/logs/antenna_check.log | head -50; \
	    if [ $$status -ne 0 ] || [ ! -f $@ ]; then echo "layout: the antenna check failed"; exit 1; fi

antenna-check: $(ANTENNA_REPORT)

# Stream the GDS with the kit's cells and SRAMs from where they lie
GDS_ENV = DESIGN=$(DESIGN) KLAYOUT_TECH=$(PLATFORM_DIR)/sky130hd.lyt TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    MACRO_LEFS="$(MACRO_LEFS)" CELL_GDS=$(CELL_GDS) MACRO_GDS="$(MACRO_GDS)" GDS_DEF=$(FINAL_DEF) GDS_OUT=$(FINAL_GDS)

$(LAYOUT)/gds.sha: $(FINAL_DEF) $(ANTENNA_REPORT) FORCE
	$(call stamp,$(GDS_ENV),flow/gds.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS))

$(FINAL_GDS): $(LAYOUT)/gds.sha
	@echo "layout: gds"
	@$(GDS_ENV) $(KLAYOUT) -zz -r flow/gds.py > $(LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(LAYOUT)/logs/gds.log

spares: $(LAYOUT)/7_spares.odb
cts: $(LAYOUT)/8_cts.odb
global-route: $(LAYOUT)/9_global_route.odb
detail-route: $(FINAL_DEF)
gds: $(FINAL_GDS)
backend: $(FINAL_GDS)

# The specification's limits for spare groups and the clock tree
SPARE_SHARE := 0.03
SPARE_SHARE_MAX := 0.035
SPARE_REACH := 100
CLOCK_INSERTION := 3.5
CLOCK_SKEW := 0.7

# Spare groups on the routed design, or on SPARE_CHECK_DB
SPARE_CHECK_DB ?= $(FINAL_DB)
SPARE_CHECK = $(BACKEND_TOOL) scripts/spare_report.tcl

spare-check: $(SPARE_CHECK_DB)
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	@SPARE_DB=$(SPARE_CHECK_DB) SPARE_SHARE=$(SPARE_SHARE) SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) SPARE_REACH=$(SPARE_REACH) \
	    SPARE_REPORT=$(LAYOUT)/reports/spare_check.txt $(SPARE_CHECK) > $(LAYOUT)/logs/spare_check.log 2>&1; \
	status=$$?; grep -h "^spare check:" $(LAYOUT)/logs/spare_check.log; exit $$status

# A reach of 1 um must fail, and so must a share bound below the built share
spare-check-test: $(SPARE_CHECK_DB)
	@mkdir -p $(LAYOUT)/logs
	@echo "spare check: a reach of 1 um must fail"
	@SPARE_DB=$(SPARE_CHECK_DB) SPARE_SHARE=$(SPARE_SHARE) SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) SPARE_REACH=1 \
	    SPARE_REPORT=$(LAYOUT)/reports/spare_check_test.txt $(SPARE_CHECK) > $(LAYOUT)/logs/spare_check_test.log 2>&1; \
	status=$$?; grep -h "^spare check:" $(LAYOUT)/logs/spare_check_test.log; \
	if [ $$status -ne 0 ] && grep -q "^spare check: FAIL, .* beyond 1.0 um" $(LAYOUT)/logs/spare_check_test.log; then \
	    echo "spare check: the short reach failed as it must"; \
	else \
	    echo "spare check: FAILED, the short reach was not caught"; exit 1; \
	fi
	@echo "spare check: a share of at most 1% must fail"
	@SPARE_DB=$(SPARE_CHECK_DB) SPARE_SHARE=0.005 SPARE_SHARE_MAX=0.01 SPARE_REACH=$(SPARE_REACH) \
	    SPARE_REPORT=$(LAYOUT)/reports/spare_check_test.txt $(SPARE_CHECK) > $(LAYOUT)/logs/spare_check_test.log 2>&1; \
	status=$$?; grep -h "^spare check:" $(LAYOUT)/logs/spare_check_test.log; \
	if [ $$status -ne 0 ] && grep -q "^spare check: FAIL, share .* over 1.00%" $(LAYOUT)/logs/spare_check_test.log; then \
	    echo "spare check: the low bound failed as it must"; \
	else \
	    echo "spare check: FAILED, the low bound was not caught"; exit 1; \
	fi

# Clock insertion and skew at every corner, on extracted wires of the
# routed design, or on CLOCK_CHECK_DB with CLOCK_PARASITICS
CLOCK_CHECK_DB ?= $(FINAL_DB)
# Parasitics: the flow's own extraction by the kit's rules of each corner,
# or with spef the files that sign-off extracted and times with
CLOCK_PARASITICS ?= extraction
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
CLOCK_CHECK = $(BACKEND_TOOL) scripts/clock_report.tcl

# Run the clock check at every corner, with limits $(1) and $(2) and report
# name $(3), as one command that fails if a corner fails
define clock_loop
( mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports; failed=0; \
  for corner in ss tt ff; do \
      case $$corner in ss) lib=$(SLOW_CELL_LIB); name=ss_100C_1v60; rules=$(RCX_SLOW) ;; \
          tt) lib=$(TYPICAL_CELL_LIB); name=tt_025C_1v80; rules=$(RCX_TYPICAL) ;; \
          ff) lib=$(FAST_CELL_LIB); name=ff_n40C_1v95; rules=$(RCX_FAST) ;; esac; \
      CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$lib $(LAYOUT_SRAM_LIBS)" CLOCK_SDC=$(BACKEND_SDC) \
      CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$name.spef CLOCK_RULES=$$rules \
      CLOCK_INSERTION=$(1) CLOCK_SKEW=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
      CLOCK_REPORT=$(LAYOUT)/reports/$(3)_$$corner.txt $(CLOCK_CHECK) > $(LAYOUT)/logs/$(3)_$$corner.log 2>&1 \
          || failed=1; \
      grep -h "^clock check:" $(LAYOUT)/logs/$(3)_$$corner.log | grep -v reading \
          || { echo "clock check: $$corner did not run"; tail -3 $(LAYOUT)/logs/$(3)_$$corner.log; }; \
  done; exit $$failed )
endef

clock-check: $(CLOCK_CHECK_DB) $(LAYOUT_SRAM_LIBS)
	@$(call clock_loop,$(CLOCK_INSERTION),$(CLOCK_SKEW),clock_check)

# The same on the flow's own extraction, to set beside sign-off's figures
clock-check-flow: $(CLOCK_CHECK_DB) $(LAYOUT_SRAM_LIBS)
	@$(call clock_loop,$(CLOCK_INSERTION),$(CLOCK_SKEW),clock_flow)

# An insertion limit of 1 ns must fail
clock-check-test: $(CLOCK_CHECK_DB) $(LAYOUT_SRAM_LIBS)
	@echo "clock check: an insertion limit of 1 ns must fail"
	@if $(call clock_loop,1.0,$(CLOCK_SKEW),clock_check_test); then \
	    echo "clock check: FAILED, the short limit was not caught"; exit 1; \
	fi
	@grep -q "^clock check: ss FAIL, clk insertion" $(LAYOUT)/logs/clock_check_test_ss.log
	@echo "clock check: the short limit failed as it must"

# Sign-off's timing, clock and layout checks on the routed DEF
LAYOUT_SIGNOFF_CHECKS ?= slack,clocks,electrical,placement,routing,antenna,grid

layout-signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) --only $(LAYOUT_SIGNOFF_CHECKS) --out $(BUILD)/signoff_backend

.PHONY: spares cts global-route detail-route antenna-check gds backend spare-check spare-check-test \
    clock-check clock-check-flow clock-check-test layout-signoff

# Equivalence of the routed netlist with the frozen RTL
FINAL_PROOF_DIR = $(abspath $(realpath $(BUILD)))/eqcheck_final

$(eval $(call equivalence_proof,equivalence-final,$(FINAL_NETLIST),RTL_FILES,$(BUILD)/synth,$(FINAL_PROOF_DIR)))

.PHONY: equivalence-final
