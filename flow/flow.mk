# Layout flow

LAYOUT := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
OPENROAD ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF := $(LAYOUT)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(LAYOUT)/lef/$(macro).lef)
LAYOUT_SRAM_LIBS := $(foreach macro,$(MACROS),$(LAYOUT)/lib/$(macro)_TT_1p8V_25C.lib)
LAYOUT_LIBS = $(SC_LIB_SLOW) $(LAYOUT_SRAM_LIBS)

PLACED_DEF := $(LAYOUT)/6_detail_place.def
PLACED_NETLIST := $(LAYOUT)/6_detail_place.v

# A trial's settings file, read after flow/settings.tcl
LAYOUT_TRIAL ?=

# The command that runs a layout script comes from tools/tools.mk
LAYOUT_TOOL = $(or $(PNR),$(error PNR is not set: tools/tools.mk gives the command that runs a layout script))

# Settings passed to every layout script
LAYOUT_ENV = DESIGN=$(DESIGN) LAYOUT_DIR=$(LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
    LAYOUT_SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
    CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" LIBERTY_FILES="$(LAYOUT_LIBS)" LAYOUT_TRIAL=$(LAYOUT_TRIAL)
LAYOUT_COMMON = flow/settings.tcl flow/macros.tcl flow/checks.tcl flow/rc.tcl \
    flow/area.tcl flow/respin_cones.tcl flow/respin_settings.tcl $(LAYOUT_OPTIONS) \
    $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LAYOUT_LIBS) $(LAYOUT_SDC) $(LAYOUT_TRIAL)

# Give each SRAM input the antenna gate area that the kit's LEF leaves out,
# so that antenna repair and sign-off both see the nets into the SRAMs
SRAM_GATE_AREA := 0.06

# List the contacts on the set flops' SET_B ports that the kit's cell LEF
# leaves out (flow/cell_lef.py)
$(CELL_LEF): $(KIT_CELL_LEF) flow/cell_lef.py
	@mkdir -p $(@D)
	@python3 flow/cell_lef.py $< $@

$(LAYOUT)/lef/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_lef.py
	@mkdir -p $(@D)
	@python3 flow/sram_lef.py $< $@ $(SRAM_GATE_AREA)

# Drop the SRAMs' 0.04 ns limit on address and mask pins, which no cell
# meets at the slow corner. The SDC's limit holds them instead.
$(LAYOUT)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -E '/max_transition *: *0\.04 *;/d' $< > $@

# Run layout script $(2) for stage $(1), writing outputs $(4), when the hash
# of its script, the common settings or its inputs $(3) changes
define layout_stage
$(LAYOUT)/$(1).sha: $(3) $$(LAYOUT_SRAM_LIBS) $$(MACRO_LEFS) $$(CELL_LEF) FORCE
	$$(call stamp,$$(LAYOUT_ENV),flow/$(2).tcl $$(LAYOUT_COMMON) $(3))

$(4) &: $(LAYOUT)/$(1).sha
	@echo "layout: $(2)"
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	@$$(LAYOUT_ENV) $$(LAYOUT_TOOL) flow/$(2).tcl > $(LAYOUT)/logs/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/$(1).log; exit 1; }
	@grep -h "^$(subst _, ,$(2)):" $(LAYOUT)/logs/$(1).log || true
endef

# The pin file that flow/settings.tcl names, from which the floorplan places
# every signal pin
PIN_FILE := flow/pin_positions.txt

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) $(PIN_FILE),\
    $(LAYOUT)/1_floorplan.odb $(LAYOUT)/1_floorplan.def $(LAYOUT)/reports/floorplan.txt))
$(eval $(call layout_stage,2_scan_swap,scan_swap,$(LAYOUT)/1_floorplan.odb,$(LAYOUT)/2_scan_swap.odb))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT)/2_scan_swap.odb,$(LAYOUT)/3_pdn.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT)/3_pdn.odb,\
    $(LAYOUT)/4_global_place.odb $(LAYOUT)/4_global_place.def))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT)/4_global_place.odb,$(LAYOUT)/5_scan_stitch.odb))
$(eval $(call layout_stage,6_detail_place,detail_place,$(LAYOUT)/5_scan_stitch.odb,\
    $(LAYOUT)/6_detail_place.odb $(PLACED_DEF) $(PLACED_NETLIST)))
$(eval $(call layout_stage,bands,bands,$(LAYOUT)/6_detail_place.odb,\
    $(LAYOUT)/reports/bands.txt $(LAYOUT)/reports/congestion.txt))
$(eval $(call layout_stage,trunk,trunk,$(LAYOUT)/1_floorplan.odb,$(LAYOUT)/reports/trunk.txt))

# Pictures by the open tools, which read DEF
$(LAYOUT)/reports/%.png: $(LAYOUT)/%.def flow/picture.tcl
	@echo "layout: picture of $*"
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_HEAT_MAP="$(HEAT_MAP)" \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT)/logs/picture_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/picture_$*.log; exit 1; }

# Estimated congestion (RUDY) over the global placement
$(LAYOUT)/reports/4_global_place.png: HEAT_MAP = Estimated Congestion (RUDY)

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/3_pdn.odb
global-place: $(LAYOUT)/4_global_place.odb
layout: $(PLACED_DEF)
layout-reports: $(LAYOUT)/reports/bands.txt $(LAYOUT)/reports/6_detail_place.png \
    $(LAYOUT)/reports/4_global_place.png
	@cat $(LAYOUT)/reports/bands.txt $(LAYOUT)/reports/congestion.txt
trunk: $(LAYOUT)/reports/trunk.txt
	@cat $<

# The floorplan check on the placed design, and on bad inputs: a flipped
# macro, and a pin away from its place in a pin file written from a good one
floorplan-check: $(LAYOUT)/reports/floorplan.txt
floorplan-check: export CHECK_DEF := $(PLACED_DEF)
floorplan-check: export CHECK_FLOORPLAN := $(LAYOUT)/reports/floorplan.txt
floorplan-check: export TECH_LEF := $(TECH_LEF)
floorplan-check: export CELL_LEF := $(CELL_LEF)
floorplan-check: export MACRO_LEFS := $(MACRO_LEFS)

floorplan-check-test: export TECH_LEF := $(TECH_LEF)
floorplan-check-test: export CELL_LEF := $(CELL_LEF)
floorplan-check-test: export MACRO_LEFS := $(MACRO_LEFS)
floorplan-check-test: export CHECK_ITEMS := macros
floorplan-check-test: $(MACRO_LEFS) $(CELL_LEF)
	@mkdir -p $(LAYOUT)/logs
	@echo "floorplan check: good macro rows must pass"
	@CHECK_DEF=tests/cases/floorplan_rows.def $(FLOORPLAN_CHECK) > $(LAYOUT)/logs/check_rows.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/check_rows.log; exit 1; }
	@grep "^check" $(LAYOUT)/logs/check_rows.log
	@echo "floorplan check: a flipped macro must fail"
	@CHECK_DEF=tests/cases/floorplan_flipped.def $(FLOORPLAN_CHECK) > $(LAYOUT)/logs/check_flipped.log 2>&1; \
	status=$$?; grep "^check" $(LAYOUT)/logs/check_flipped.log; \
	if [ $$status -ne 0 ] && grep -q "^check macros: FAIL bank1 is N, planned S" $(LAYOUT)/logs/check_flipped.log; then \
	    echo "floorplan check: the flipped macro failed as it must"; \
	else \
	    echo "floorplan check: FAILED, the flipped macro was not caught"; exit 1; \
	fi
	@echo "floorplan check: pins at the pin file's place must pass"
	@python3 scripts/pin_positions.py tests/cases/floorplan_pins.def --source tests/cases/floorplan_pins.def \
	    --out $(LAYOUT)/check_pins.txt
	@CHECK_ITEMS=pins CHECK_PIN_FILE=$(LAYOUT)/check_pins.txt CHECK_DEF=tests/cases/floorplan_pins.def \
	    $(FLOORPLAN_CHECK) > $(LAYOUT)/logs/check_pins.log 2>&1 || { tail -20 $(LAYOUT)/logs/check_pins.log; exit 1; }
	@grep "^check" $(LAYOUT)/logs/check_pins.log
	@echo "floorplan check: a moved pin must fail"
	@CHECK_ITEMS=pins CHECK_PIN_FILE=$(LAYOUT)/check_pins.txt CHECK_DEF=tests/cases/floorplan_pin_moved.def \
	    $(FLOORPLAN_CHECK) > $(LAYOUT)/logs/check_pin_moved.log 2>&1; \
	status=$$?; grep "^check" $(LAYOUT)/logs/check_pin_moved.log; \
	if [ $$status -ne 0 ] && grep -q "^check pins: m_axis_tvalid moved by 0.000 1.360 um" $(LAYOUT)/logs/check_pin_moved.log \
	    && grep -q "^check pins: FAIL .* 3 of 4 pins at the pin file's place" $(LAYOUT)/logs/check_pin_moved.log; then \
	    echo "floorplan check: the moved pin failed as it must"; \
	else \
	    echo "floorplan check: FAILED, the moved pin was not caught"; exit 1; \
	fi

.PHONY: floorplan pdn global-place layout layout-reports trunk floorplan-check-test

# Channel traffic: pins on each macro face and the units behind them, read
# from the floorplan's netlist, and the nets of the placed design that cross
# each macro tier, column by column, against its tracks
$(LAYOUT)/reports/traffic.txt: $(LAYOUT)/1_floorplan.odb $(LAYOUT)/6_detail_place.odb scripts/channel_traffic.tcl
	@echo "layout: channel traffic"
	@$(LAYOUT_ENV) TRAFFIC_DB=$(LAYOUT)/1_floorplan.odb TRAFFIC_ITEMS=faces TRAFFIC_FLOORPLAN=$(LAYOUT)/reports/floorplan.txt \
	    TRAFFIC_REPORT=$@.faces $(LAYOUT_TOOL) scripts/channel_traffic.tcl > $(LAYOUT)/logs/traffic.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/traffic.log; exit 1; }
	@$(LAYOUT_ENV) TRAFFIC_DB=$(LAYOUT)/6_detail_place.odb TRAFFIC_ITEMS=tiers TRAFFIC_FLOORPLAN=$(LAYOUT)/reports/floorplan.txt \
	    TRAFFIC_REPORT=$@.tiers $(LAYOUT_TOOL) scripts/channel_traffic.tcl >> $(LAYOUT)/logs/traffic.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/traffic.log; exit 1; }
	@cat $@.faces $@.tiers > $@
	@rm -f $@.faces $@.tiers
	@cat $@

traffic: $(LAYOUT)/reports/traffic.txt

# The same tier table on the global routes, with the router's guides and
# its usage across the middle of each tier
$(LAYOUT)/reports/traffic_route.txt: $(LAYOUT)/9_global_route.odb scripts/channel_traffic.tcl
	@echo "layout: channel traffic on the global routes"
	@mkdir -p $(LAYOUT)/logs
	@$(LAYOUT_ENV) TRAFFIC_DB=$(LAYOUT)/9_global_route.odb TRAFFIC_ITEMS="tiers guides" TRAFFIC_FLOORPLAN=$(LAYOUT)/reports/floorplan.txt \
	    TRAFFIC_REPORT=$@ $(LAYOUT_TOOL) scripts/channel_traffic.tcl > $(LAYOUT)/logs/traffic_route.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/traffic_route.log; exit 1; }
	@cat $@

traffic-route: $(LAYOUT)/reports/traffic_route.txt

.PHONY: traffic traffic-route
