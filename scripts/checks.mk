# Project checks

VERILATOR ?= verilator
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR = $(BUILD)/scan
SCAN_CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_CELLS = $(SCAN_CELL_DIR)/primitives.v $(SCAN_CELL_DIR)/sky130_fd_sc_hd.v
SCAN_MODELS := $(wildcard tb/models/*.sv)
SCAN_SOURCES := scripts/scan_shift.py tests/scan/tb_scan_shift.sv scripts/checks.mk
SCAN_SHIFT = python3 scripts/scan_shift.py --verilator $(VERILATOR) --models $(SCAN_MODELS) --cells $(SCAN_CELLS)

# Scan shift through every chain of a stitched netlist

scan-check: $(BUILD)/scan_check.pass
	@tail -1 $(SCAN_DIR)/check.log

$(BUILD)/stamps/scan_check.sha: FORCE $(SCAN_NETLIST)
	$(call stamp,$(SCAN_NETLIST),$(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_SOURCES))

$(BUILD)/scan_check.pass: $(BUILD)/stamps/scan_check.sha
	@rm -f $@
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) | tee $(SCAN_DIR)/check.log
	@touch $@

# The scan check on two broken copies of the netlist, each of which must fail
# The open chain cuts scan_in[5] at whatever pin it drives, a scan data pin
# or the repair buffer that placement may put in front of one.

SCAN_TEST_DIR = $(BUILD)/scan_test

# Take the first flop of chain 2 out of shift by tying its SCE low
SCAN_DISABLE_FLOP = FLOP="$$($(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_TEST_DIR) --first-flop 2 | tail -1)" \
    perl -0777 -pe 's{(\s\Q$$ENV{FLOP}\E\s*\([^;]*;)}{(my $$cell = $$1) =~ s/\.SCE\([^)]*\)/.SCE(1\x27b0)/; $$cell}e'

scan-check-test: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_TEST_DIR)
	@echo "scan check test: chain 5 cut at scan_in[5] must fail"
	@sed 's/(scan_in\[5\])/(1'\''b0)/' $(SCAN_NETLIST) > $(SCAN_TEST_DIR)/open.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_TEST_DIR)/open.v; then \
	    echo "scan check test: FAILED, scan_in[5] drives no pin"; exit 1; fi
	@status=0; $(SCAN_SHIFT) --netlist $(SCAN_TEST_DIR)/open.v --work $(SCAN_TEST_DIR)/open \
	    > $(SCAN_TEST_DIR)/open.log 2>&1 || status=$$?; \
	tail -1 $(SCAN_TEST_DIR)/open.log; \
	if [ $$status -ne 0 ] && grep -q "^scan shift: FAIL chain 5 is open after 0 flops" $(SCAN_TEST_DIR)/open.log; then \
	    echo "scan check test: the open chain failed as it must"; \
	else \
	    echo "scan check test: FAILED, the open chain was not caught"; exit 1; \
	fi
	@echo "scan check test: chain 2 with its first flop out of shift must fail"
	@$(SCAN_DISABLE_FLOP) $(SCAN_NETLIST) > $(SCAN_TEST_DIR)/disabled.v
	@if [ "$$(grep -c "\.SCE(1'b0)" $(SCAN_TEST_DIR)/disabled.v)" != 1 ]; then \
	    echo "scan check test: FAILED, the SCE pin of the first flop of chain 2 was not tied"; exit 1; fi
	@status=0; $(SCAN_SHIFT) --netlist $(SCAN_TEST_DIR)/disabled.v --work $(SCAN_TEST_DIR)/disabled \
	    > $(SCAN_TEST_DIR)/disabled.log 2>&1 || status=$$?; \
	grep -h "^scan shift: chain [0-9] length" $(SCAN_TEST_DIR)/disabled.log; \
	if [ $$status -ne 0 ] && grep -q "^scan shift: chain 2 .*: FAIL$$" $(SCAN_TEST_DIR)/disabled.log \
	    && [ "$$(grep -c '^scan shift: chain [0-9] .*: pass$$' $(SCAN_TEST_DIR)/disabled.log)" = 7 ]; then \
	    echo "scan check test: the disabled flop failed chain 2 alone, as it must"; \
	else \
	    echo "scan check test: FAILED, the disabled flop was not caught on chain 2 alone"; exit 1; \
	fi

.PHONY: scan-check scan-check-test

# Estimates fitted to extraction
# flow/rc.tcl comes from the routed design's extraction at the slow corner,
# against the lengths that global routing and placement estimate for the
# same nets. Run make rc-fit after a change that moves wires, and commit the
# new file with the run that made it.
FIT_DIR = $(LAYOUT)/fit
FIT_RUN ?= $(notdir $(abspath $(LAYOUT)/..))
FIT_ENV = FIT_LIBS="$(SLOW_CELL_LIB) $(LAYOUT_SRAM_LIBS)" FIT_SDC=$(BACKEND_SDC)

rc-fit: $(FINAL_DB) $(FINAL_DEF) $(LAYOUT)/9_global_route.odb $(LAYOUT)/8_cts.odb $(LAYOUT_SRAM_LIBS)
	@mkdir -p $(FIT_DIR)
	@EXTRACT_DB=$(FINAL_DB) EXTRACT_RULES=$(RCX_SLOW) EXTRACT_SPEF=$(FIT_DIR)/slow.spef \
	    $(BACKEND_TOOL) scripts/extract.tcl > $(FIT_DIR)/extract.log 2>&1 || { tail -5 $(FIT_DIR)/extract.log; exit 1; }
	@$(FIT_ENV) FIT_DB=$(LAYOUT)/9_global_route.odb FIT_ESTIMATE=global_routing FIT_OUT=$(FIT_DIR)/routes \
	    $(BACKEND_TOOL) scripts/estimate_lengths.tcl > $(FIT_DIR)/routes.log 2>&1 || { tail -5 $(FIT_DIR)/routes.log; exit 1; }
	@$(FIT_ENV) FIT_DB=$(LAYOUT)/8_cts.odb FIT_ESTIMATE=placement FIT_OUT=$(FIT_DIR)/placement \
	    $(BACKEND_TOOL) scripts/estimate_lengths.tcl > $(FIT_DIR)/placement.log 2>&1 || { tail -5 $(FIT_DIR)/placement.log; exit 1; }
	python3 scripts/fit_rc.py $(FINAL_DEF) $(FIT_DIR)/slow.spef --routes $(FIT_DIR)/routes \
	    --placement $(FIT_DIR)/placement --run $(FIT_RUN) --out flow/rc.tcl

.PHONY: rc-fit

# Standard-cell area by part at each stage of the layout, from the scan swap
# on. The scan swap's cells are the baseline that resizing and removal are
# counted from, so it comes first.
GROWTH_STAGES ?= 2_scan_swap 6_detail_place 7_spares 8_cts 9_global_route 10_detail_route 11_eco 12_eco_fix
GROWTH_DIR = $(LAYOUT)/growth
# The bands whose growth is shown stage by stage
GROWTH_BAND_NAMES ?= channel_b slot

growth:
	@mkdir -p $(GROWTH_DIR)
	@if [ "$(firstword $(GROWTH_STAGES))" != 2_scan_swap ]; then echo "growth: the stages must start at 2_scan_swap"; exit 1; fi
	@for stage in $(GROWTH_STAGES); do \
	    if [ ! -f $(LAYOUT)/$$stage.odb ]; then echo "growth: $(LAYOUT)/$$stage.odb is not built"; exit 1; fi; \
	    echo "growth: $$stage"; \
	    baseline=; if [ $$stage = 2_scan_swap ]; then baseline=GROWTH_BASELINE=$(GROWTH_DIR)/baseline.txt; fi; \
	    env $$baseline GROWTH_DB=$(LAYOUT)/$$stage.odb GROWTH_BASELINE_IN=$(GROWTH_DIR)/baseline.txt \
	        GROWTH_REPORT=$(GROWTH_DIR)/$$stage.txt GROWTH_BANDS=$(LAYOUT)/reports/floorplan.txt \
	        GROWTH_BAND_REPORT=$(GROWTH_DIR)/$$stage.bands $(LAYOUT_TOOL) scripts/growth_report.tcl > $(GROWTH_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(GROWTH_DIR)/$$stage.log; exit 1; }; \
	    grep -h "has no part" $(GROWTH_DIR)/$$stage.log | head -5 || true; \
	done
	@swapped=$$(awk '$$1 == "cell_area_um2" {print $$2}' $(LAYOUT)/reports/floorplan.txt); \
	if [ -z "$$swapped" ]; then echo "growth: no cell area in $(LAYOUT)/reports/floorplan.txt"; exit 1; fi; \
	python3 scripts/growth_table.py --swapped $$swapped $(foreach stage,$(GROWTH_STAGES),$(stage)=$(GROWTH_DIR)/$(stage).txt) \
	    | tee $(GROWTH_DIR)/table.txt
	@python3 scripts/growth_bands.py $(foreach band,$(GROWTH_BAND_NAMES),--band $(band)) \
	    $(foreach stage,$(filter-out 2_scan_swap,$(GROWTH_STAGES)),$(stage)=$(GROWTH_DIR)/$(stage).bands) \
	    | tee $(GROWTH_DIR)/bands.txt

.PHONY: growth

# The tier table on the routed design, with its met2 and met4 wires across
# the middle of each tier
$(LAYOUT)/reports/traffic_final.txt: $(FINAL_DB) scripts/channel_traffic.tcl
	@echo "layout: channel traffic on the routed wires"
	@mkdir -p $(LAYOUT)/logs
	@$(LAYOUT_ENV) TRAFFIC_DB=$(FINAL_DB) TRAFFIC_ITEMS="tiers wires" TRAFFIC_FLOORPLAN=$(LAYOUT)/reports/floorplan.txt \
	    TRAFFIC_REPORT=$@ $(LAYOUT_TOOL) scripts/channel_traffic.tcl > $(LAYOUT)/logs/traffic_final.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/traffic_final.log; exit 1; }
	@cat $@

traffic-final: $(LAYOUT)/reports/traffic_final.txt

.PHONY: traffic-final

# Cells that feed or take only the macro faces and pin edges beside each
# band, counted on the floorplan's netlist
$(LAYOUT)/reports/face_cells.txt: $(LAYOUT)/1_floorplan.odb scripts/face_cells.tcl
	@echo "layout: cells by face"
	@mkdir -p $(LAYOUT)/logs
	@$(LAYOUT_ENV) FACE_DB=$(LAYOUT)/1_floorplan.odb FACE_FLOORPLAN=$(LAYOUT)/reports/floorplan.txt \
	    FACE_REPORT=$@ $(LAYOUT_TOOL) scripts/face_cells.tcl > $(LAYOUT)/logs/face_cells.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/face_cells.log; exit 1; }
	@cat $@

face-cells: $(LAYOUT)/reports/face_cells.txt

.PHONY: face-cells

# Setup slack of both revisions at core periods between the grades, on the
# parasitics that sign-off extracted under the 100 MHz grade's limits, and
# the shortest period at which every mode of both passes
PERIODS ?= 10.0 10.5 11.0 11.5 12.0
PERIOD_DIR = $(BUILD)/period_scan
PERIOD_LIBS = $(SLOW_CELL_LIB) $(LAYOUT_SRAM_LIBS)
PERIOD_SPEF_base = $(BUILD)/signoff/$(DESIGN)_100/parasitics/ss_100C_1v60.spef
PERIOD_SPEF_respin = $(BUILD)/signoff/$(DESIGN)_100_respin/parasitics/ss_100C_1v60.spef
PERIOD_DB_base = $(FINAL_DB)
PERIOD_DB_respin = $(BUILD)/respin/layout/final.odb

# Run the scan at period $(1) and mode $(2) of the revision whose database
# and parasitics the shell's db and spef name, logging to $(3)
PERIOD_RUN = PERIOD_DB=$$db PERIOD_SPEF=$$spef PERIOD_LIBS="$(PERIOD_LIBS)" PERIOD_VALUE=$(1) PERIOD_MODE=$(2) \
    PERIOD_SDC=constraints/$(DESIGN)_100_$(2).sdc PERIOD_WORK=$$(dirname $(3)) $(BACKEND_TOOL) scripts/period_scan.tcl > $(3) 2>&1

period-scan: $(LAYOUT_SRAM_LIBS)
	@shortest=""; \
	for period in $(PERIODS); do \
	    closed=1; \
	    for revision in base respin; do \
	        if [ $$revision = base ]; then db=$(PERIOD_DB_base); spef=$(PERIOD_SPEF_base); \
	        else db=$(PERIOD_DB_respin); spef=$(PERIOD_SPEF_respin); fi; \
	        mkdir -p $(PERIOD_DIR)/$$revision; \
	        for mode in $(MODES); do \
	            log=$(PERIOD_DIR)/$$revision/$${mode}_$$period.log; \
	            $(call PERIOD_RUN,$$period,$$mode,$$log) || closed=0; \
	            grep -h "^period scan:" $$log | sed "s/^/$$revision /" \
	                || { echo "period scan: $$revision $$mode at $$period did not run"; tail -3 $$log; closed=0; }; \
	        done; \
	    done; \
	    if [ $$closed = 1 ] && [ -z "$$shortest" ]; then shortest=$$period; fi; \
	done; \
	if [ -z "$$shortest" ]; then echo "period scan: no period of $(PERIODS) closes both revisions"; exit 1; fi; \
	echo "period scan: the shortest period of $(PERIODS) at which every mode of both revisions closes is $$shortest ns"

# A period of 5.0 ns must fail
period-scan-test: $(LAYOUT_SRAM_LIBS)
	@mkdir -p $(PERIOD_DIR)/test
	@echo "period scan: 5.0 ns must fail"
	@status=0; db=$(PERIOD_DB_base); spef=$(PERIOD_SPEF_base); \
	$(call PERIOD_RUN,5.0,func,$(PERIOD_DIR)/test/func_5.0.log) || status=$$?; \
	grep -h "^period scan:" $(PERIOD_DIR)/test/func_5.0.log; \
	if [ $$status -ne 0 ] && grep -q "^period scan: FAIL, func misses 5.0 ns" $(PERIOD_DIR)/test/func_5.0.log; then \
	    echo "period scan: 5.0 ns failed as it must"; \
	else \
	    echo "period scan: FAILED, 5.0 ns was not caught"; exit 1; \
	fi

.PHONY: period-scan period-scan-test

# Worst paths into the context row registers at the slow corner in mission
# mode, on ROW_DB (a database or a DEF) with the parasitics of ROW_SPEF, with
# the flow's extraction of a database where ROW_EXTRACT=1, or else with the
# flow's estimates
ROW_DB ?= $(FINAL_DB)
ROW_SPEF ?=
ROW_EXTRACT ?=
ROW_SDC ?= $(SDC_FUNC)
ROW_DIR ?= $(BUILD)/row_paths
ROW_THREADS ?= 4

row-paths:
	@mkdir -p $(ROW_DIR)
	@spef=$(ROW_SPEF); \
	if [ "$(ROW_EXTRACT)" = 1 ]; then \
	    spef=$(ROW_DIR)/extracted_ss.spef; \
	    EXTRACT_DB=$(ROW_DB) EXTRACT_RULES=$(RCX_SLOW) EXTRACT_SPEF=$$spef \
	        $(BACKEND_TOOL) scripts/extract.tcl > $(ROW_DIR)/extract.log 2>&1 || { tail -5 $(ROW_DIR)/extract.log; exit 1; }; \
	    grep -h "^extract:" $(ROW_DIR)/extract.log; \
	fi; \
	ROW_DB=$(ROW_DB) ROW_SPEF=$$spef ROW_SDC=$(ROW_SDC) ROW_LIBS="$(SC_LIB_SLOW) $(SRAM_LIBS)" \
	    ROW_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    ROW_THREADS=$(ROW_THREADS) ROW_REPORT=$(ROW_DIR)/row_paths.rpt \
	    $(BACKEND_TOOL) scripts/row_paths.tcl > $(ROW_DIR)/row_paths.log 2>&1; \
	status=$$?; grep -h "^row paths:" $(ROW_DIR)/row_paths.log || tail -5 $(ROW_DIR)/row_paths.log; exit $$status

.PHONY: row-paths
