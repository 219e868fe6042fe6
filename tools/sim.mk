# Simulator runs of the bench

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_CELLS := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
             -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_DIR = $(BUILD)/sim
SIM_SEED ?= 1

# Run every bench run of design.json in the four-state simulator, or the
# plusargs given as SIM_RUN
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@if [ -n "$(SIM_RUN)" ]; then printf '%s\n' "$(SIM_RUN)"; \
	 else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi > $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -c 'A-Za-z0-9_=\n' '_'); \
	    if $(POPPY) sim -f $(SIM_DIR)/files.f $(SIM_CELLS) -D FUNCTIONAL -D UNIT_DELAY= \
	        --top $(BENCH_TOP) --seed $(SIM_SEED) $$run +period_ns=12.0 \
	        > $(SIM_DIR)/$$name.log 2>&1 && grep -q "^BENCH PASS" $(SIM_DIR)/$$name.log \
	        && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
	        echo "sim: $$run passed"; \
	    else \
	        echo "sim: $$run FAILED (log in $(SIM_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

.PHONY: sim

# Known control outputs after each reset, on the RTL and a netlist

RESET_KNOWN_DIR = $(BUILD)/reset_known
RESET_KNOWN_BENCH := tb/tb_reset_known.sv
RESET_KNOWN_NETLIST ?= $(SYNTH_NETLIST)

# Run the reset harness on file list $(1), logging to $(2)
define reset_known
	$(POPPY) sim -f $(1) $(SIM_CELLS) -D FUNCTIONAL -D UNIT_DELAY= -nospecify \
	    --top tb_reset_known --seed $(SIM_SEED) > $(2) 2>&1
endef

reset-known: $(RESET_KNOWN_NETLIST)
	@mkdir -p $(RESET_KNOWN_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(RESET_KNOWN_BENCH) > $(RESET_KNOWN_DIR)/rtl.f
	@printf '%s\n' $(RESET_KNOWN_NETLIST) $(SIM_MODELS) $(RESET_KNOWN_BENCH) > $(RESET_KNOWN_DIR)/netlist.f
	@failed=""; for design in rtl netlist; do \
	    echo "reset known: $$design, seed $(SIM_SEED)"; \
	    log=$(RESET_KNOWN_DIR)/$$design.log; status=0; \
	    $(call reset_known,$(RESET_KNOWN_DIR)/$$design.f,$$log) || status=$$?; \
	    grep -h "^reset known:" $$log | grep -v " is "; \
	    if [ $$status -eq 0 ] && grep -q "^RESET KNOWN PASS" $$log; then \
	        echo "reset known: $$design passed"; \
	    else \
	        grep -h " is [xzXZ]" $$log | head -5; \
	        echo "reset known: $$design FAILED (exit $$status, log in $$log)"; failed="$$failed $$design"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset known: FAIL:$$failed"; exit 1; fi; \
	echo "reset known: PASS"

# A copy of the output buffer whose second_beat flop has no reset leaves
# m_axis_tlast unknown, and the run must fail on it
reset-known-test:
	@mkdir -p $(RESET_KNOWN_DIR)/test
	@sed "/^ *second_beat *<= *1'b0;/d" rtl/tnl_obuf.sv > $(RESET_KNOWN_DIR)/test/tnl_obuf.sv
	@if cmp -s rtl/tnl_obuf.sv $(RESET_KNOWN_DIR)/test/tnl_obuf.sv; then \
	    echo "reset known test: FAILED, the reset of second_beat was not found"; exit 1; fi
	@printf '%s\n' $(patsubst rtl/tnl_obuf.sv,$(RESET_KNOWN_DIR)/test/tnl_obuf.sv,$(RTL_FILES)) \
	    $(SIM_MODELS) $(RESET_KNOWN_BENCH) > $(RESET_KNOWN_DIR)/test/files.f
	@echo "reset known test: second_beat without reset must fail"
	@log=$(RESET_KNOWN_DIR)/test/run.log; status=0; \
	$(call reset_known,$(RESET_KNOWN_DIR)/test/files.f,$$log) || status=$$?; \
	grep -h "^reset known:" $$log | grep -v " is "; \
	grep -h " is [xzXZ]" $$log | head -3; \
	if [ $$status -ne 0 ] && grep -q "m_axis_tlast is x" $$log && ! grep -q "^RESET KNOWN PASS" $$log; then \
	    echo "reset known test: the unknown m_axis_tlast failed the run as it must"; \
	else \
	    echo "reset known test: FAILED, the unknown m_axis_tlast was not caught (exit $$status)"; exit 1; \
	fi

.PHONY: reset-known reset-known-test
