# Tool commands and rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
PNR = $(LAYPNR) -exit

# Options of the layout tool that the layout scripts take where it has them
export LAYOUT_OPTIONS := tools/layout_options.tcl
EQCHECK ?= eqcheck
POPPY ?= poppy
SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 8
EQCHECK_WALL ?= 3600

SC_LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

include tools/sim.mk

# Synthesis

# Synthesize the file list in folder $(1) into that folder, and stop at a
# constraint that failed or named nothing
define synthesize
	@echo "synthesis: $(1)"
	@rm -f $(1)/synth.v
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(1) $(1)/files.f $(SDC_FUNC) > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	@if grep -n "SDC-002" $(1)/synth.log; then echo "synthesis: a constraint failed or named nothing"; exit 1; fi
	@grep -h "FLOW-040" $(1)/synth.log
endef

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	$(call synthesize,$(@D))

# The count runs take a copy of the package with LANES set
$(BUILD)/synth_lanes%/synth.v: $(BUILD)/synth_lanes%/inputs.sha
	@sed -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' rtl/tnl_pkg.sv > $(@D)/tnl_pkg.sv
	@grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*$*;' $(@D)/tnl_pkg.sv \
	    || { echo "synthesis: LANES not found in rtl/tnl_pkg.sv"; exit 1; }
	@printf '%s\n' $(patsubst rtl/tnl_pkg.sv,$(@D)/tnl_pkg.sv,$(RTL_FILES)) > $(@D)/files.f
	$(call synthesize,$(@D))

# Print the cell counts of both LANES values
cells: $(BUILD)/synth_lanes4/synth.v $(BUILD)/synth_lanes2/synth.v
	@for lanes in 4 2; do \
	    folder=$(BUILD)/synth_lanes$$lanes; \
	    total=$$(awk '/ cells$$/ {print $$1; exit}' $$folder/cells.txt); \
	    flops=$$(awk '$$3 ~ /__(dfrtp|dfstp|dfxtp)_/ {n += $$1} END {print n + 0}' $$folder/cells.txt); \
	    buffers=$$(awk '$$3 ~ /__(buf|inv|conb)_/ {n += $$1} END {print n + 0}' $$folder/cells.txt); \
	    macros=$$(awk '$$3 ~ /sky130_sram_/ {n += $$1} END {print n + 0}' $$folder/cells.txt); \
	    echo "LANES $$lanes: $$total cells ($$flops flip-flops, $$buffers buffers, inverters and ties, $$macros macros)"; \
	done

# Equivalence of the last netlist of the flow with the RTL

EQCHECK_NETLIST ?= $(PLACED_NETLIST)
EQCHECK_DIR = $(abspath $(realpath $(BUILD)))/eqcheck

# Prove netlist $(2) equal to the RTL files that variable $(3) lists, with
# the stages of the synthesis run in folder $(4), in eqcheck's folder $(5),
# as target $(1). The file list is read as the rule runs, so that a copy of
# the sources that a prerequisite makes can serve.
define equivalence_proof
$(1): $(BUILD)/$(1).pass

$(BUILD)/stamps/$(1).sha: FORCE $(2) $(4)/synth.v
	$$(call stamp,$(2),$$($(3)) $(2) $(4)/synth.v tools/eqcheck.py tools/tools.mk)

$(BUILD)/$(1).pass: $(BUILD)/stamps/$(1).sha
	@rm -f $$@
	@echo "eqcheck: $(2) against the RTL"
	@rm -rf $(5)
	@mkdir -p $(5)/ref
	$$(GATESYN) ref --top $$(DESIGN) $$(addprefix --lib ,$$(SC_LIB_SLOW) $$(SRAM_LIBS)) --remove-port scan_out \
	    -o $(5)/ref/ref.v --findings $(5)/ref/findings.txt $$($(3)) > $(5)/ref.log 2>&1 \
	    || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/eqcheck.py --work $(5) --top $$(DESIGN) --netlist $(2) \
	    --stages $(4)/stages $$(addprefix --lib ,$$(SC_LIB_SLOW) $$(SRAM_LIBS)) \
	    --clock clk --clock pclk --constant scan_en=0 --remove-port scan_out --merge-gate-copies \
	    --registers $(4)/registers.tsv \
	    --wall $$(EQCHECK_WALL) --threads $$(EQCHECK_THREADS)
	status=0; cd $(5) && $$(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$$$?; \
	    grep -h "Verdict" run.log || tail -20 run.log; \
	    if [ $$$$status -eq 0 ]; then echo "eqcheck: EQUIVALENT"; else echo "eqcheck: FAILED (exit $$$$status)"; exit 1; fi
	@touch $$@
endef

$(eval $(call equivalence_proof,equivalence,$(EQCHECK_NETLIST),RTL_FILES,$(BUILD)/synth,$(EQCHECK_DIR)))

# Run proof $(2) as target $(1), which passes only where eqcheck finds the
# designs different (exit 1), not where it gives no answer
define equivalence_difference
$(1): $(BUILD)/stamps/$(2).sha
	@echo "eqcheck: $(2) must find a difference"
	@rm -f $(BUILD)/$(2).pass
	@mkdir -p $(BUILD)/stamps
	@if $$(MAKE) --no-print-directory $(2) > $(BUILD)/stamps/$(1).log 2>&1; then \
	    tail -3 $(BUILD)/stamps/$(1).log; echo "eqcheck: FAILED, $(2) passed"; exit 1; fi
	@grep -h "Verdict" $(BUILD)/stamps/$(1).log || tail -3 $(BUILD)/stamps/$(1).log
	@if grep -q "^eqcheck: FAILED (exit 1)$$$$" $(BUILD)/stamps/$(1).log; then \
	    echo "eqcheck: $(2) found the designs different, as it must"; \
	else \
	    echo "eqcheck: FAILED, $(2) ended without a difference"; exit 1; \
	fi
endef

# Placed timing by mode at the slow corner

PLACED_TIMING_DIR = $(BUILD)/timing_placed

placed-timing: $(BUILD)/placed_timing.pass

$(BUILD)/placed_timing.pass: $(BUILD)/stamps/placed_timing.sha
	@rm -f $@
	@mkdir -p $(PLACED_TIMING_DIR)
	@for mode in $(MODES); do \
	    echo "placed timing: $$mode"; \
	    TIMING_DEF=$(PLACED_DEF) TIMING_SDC=$(SDC_PREFIX)_$$mode.sdc TIMING_MODE=$$mode \
	    TIMING_REPORT=$(PLACED_TIMING_DIR)/$$mode.rpt TIMING_LIBS="$(SC_LIB_SLOW) $(SRAM_LIBS)" \
	    $(LAYPNR) -exit scripts/report_placed_timing.tcl > $(PLACED_TIMING_DIR)/$$mode.log 2>&1 \
	        || { tail -20 $(PLACED_TIMING_DIR)/$$mode.log; exit 1; }; \
	    grep -h "^worst" $(PLACED_TIMING_DIR)/$$mode.rpt; \
	done
	@touch $@

# The equivalence job's folding of clock gate copies, on a hand-made netlist:
# the copy behind a bufinv pair and a buffer must fold, the copy behind one
# bufinv and the copy on another enable must stay
gate-copies-test:
	@echo "eqcheck: folding the copies of tests/cases/gate_copies.v"
	@mkdir -p $(BUILD)
	@python3 -c 'import sys; sys.path.insert(0, "tools"); import eqcheck; eqcheck.merge_gate_copies(open("tests/cases/gate_copies.v").read())' \
	    | tee $(BUILD)/gate_copies_test.log
	@if grep -q "^eqcheck: 1 copies of clock gates folded into their originals, 2 kept$$" $(BUILD)/gate_copies_test.log; then \
	    echo "eqcheck: the one foldable copy folded and the two others stayed, as they must"; \
	else \
	    echo "eqcheck: FAILED, the copies did not fold as they must"; exit 1; \
	fi

# Floorplan and scan targets on the placed design

FLOORPLAN_CHECK ?= $(LAYPNR) -exit scripts/check_floorplan.tcl

.PHONY: cells equivalence placed-timing gate-copies-test
