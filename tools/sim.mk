# Simulator runs of the bench

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_CELLS := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
             -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_DIR = $(BUILD)/sim
SIM_SEED ?= 1

# Run the bench runs that file $(2) lists, one a line, on file list $(1),
# with a log for each run in folder $(3)
define bench_runs
	@failed=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -c 'A-Za-z0-9_=\n' '_'); \
	    if $(POPPY) sim -f $(1) $(SIM_CELLS) -D FUNCTIONAL -D UNIT_DELAY= \
	        --top $(BENCH_TOP) --seed $(SIM_SEED) $$run +period_ns=12.0 \
	        > $(3)/$$name.log 2>&1 && grep -q "^BENCH PASS" $(3)/$$name.log \
	        && ! grep -q "BENCH FAIL" $(3)/$$name.log; then \
	        echo "sim: $$run passed"; \
	    else \
	        echo "sim: $$run FAILED (log in $(3)/$$name.log)"; failed=1; \
	    fi; \
	done < $(2); exit $$failed
endef

# Run every bench run of design.json in the four-state simulator, or the
# plusargs given as SIM_RUN
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@if [ -n "$(SIM_RUN)" ]; then printf '%s\n' "$(SIM_RUN)"; \
	 else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi > $(SIM_DIR)/runs.txt
	$(call bench_runs,$(SIM_DIR)/files.f,$(SIM_DIR)/runs.txt,$(SIM_DIR))

# The bench at LANES 2
# The design is built at LANES 4, so these runs are the only ones of the
# second-pass logic of the dot-product array. They read a copy of the
# package with LANES set to 2 and take the runs of design.json but
# backpressure, whose stall part holds the output-stall limits that the
# specification states at LANES 4 and fails at any other LANES value.
LANES2_DIR = $(BUILD)/sim_lanes2
LANES2_SKIPPED := +test=backpressure

# Copy package $(1) into file $(2) with LANES set to 2, and stop where no
# LANES parameter was found
define lanes2_package
	@sed -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\12/' $(1) > $(2)
	@grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*2;' $(2) \
	    || { echo "sim: LANES not found in $(1)"; exit 1; }
endef

# Stop where a run's log in folder $(1) does not show CONFIG reading 2 lanes
define lanes2_read
	@for log in $(1)/*.log; do \
	    grep -q "CONFIG reads 00000002: 2 lanes" $$log \
	        || { echo "sim: FAILED, $$log does not show CONFIG reading 2 lanes"; exit 1; }; \
	done
endef

bench-lanes2:
	@rm -rf $(LANES2_DIR)
	@mkdir -p $(LANES2_DIR)
	$(call lanes2_package,rtl/tnl_pkg.sv,$(LANES2_DIR)/tnl_pkg.sv)
	@printf '%s\n' $(patsubst rtl/tnl_pkg.sv,$(LANES2_DIR)/tnl_pkg.sv,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) > $(LANES2_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run not in sys.argv[1:]))' \
	    $(LANES2_SKIPPED) > $(LANES2_DIR)/runs.txt
	@echo "sim: LANES 2, $$(wc -l < $(LANES2_DIR)/runs.txt) runs; not run: $(LANES2_SKIPPED) (its output-stall limits are stated at LANES 4 only)"
	$(call bench_runs,$(LANES2_DIR)/files.f,$(LANES2_DIR)/runs.txt,$(LANES2_DIR))
	$(call lanes2_read,$(LANES2_DIR))
	@echo "sim: LANES 2 PASS"

# Each of two one-line faults of the second-pass operand registers, alone,
# must fail the latency run at LANES 2: without the B operand's assignment
# the output beats are unknown, and with bit 26 of the held word 2 dropped
# its parity fails on good data
LANES2_TEST_DIR = $(LANES2_DIR)/test
LANES2_FAULT_1 := /begin : g_operands_two/,/^    end/{/assign operand_b\[k\] = word_b;/d}
LANES2_FAULT_2 := s/held_a\[0\] <= bank_rd_data\[2\]\[26:0\];/held_a[0] <= bank_rd_data[2][25:0];/
LANES2_SEEN_1 := ERROR output beat
LANES2_SEEN_2 := ERROR STATUS shows PARITY_ERROR where no parity error was injected

bench-lanes2-test:
	@rm -rf $(LANES2_TEST_DIR)
	@mkdir -p $(LANES2_TEST_DIR)
	$(call lanes2_package,rtl/tnl_pkg.sv,$(LANES2_TEST_DIR)/tnl_pkg.sv)
	@echo "+test=latency" > $(LANES2_TEST_DIR)/runs.txt
	@for fault in 1 2; do \
	    folder=$(LANES2_TEST_DIR)/fault_$$fault; mkdir -p $$folder; \
	    case $$fault in 1) edit='$(LANES2_FAULT_1)'; seen='$(LANES2_SEEN_1)' ;; 2) edit='$(LANES2_FAULT_2)'; seen='$(LANES2_SEEN_2)' ;; esac; \
	    sed "$$edit" rtl/tnl_array.sv > $$folder/tnl_array.sv; \
	    if [ "$$(diff rtl/tnl_array.sv $$folder/tnl_array.sv | grep -c '^<')" != 1 ]; then \
	        echo "sim test: FAILED, fault $$fault did not change one line of rtl/tnl_array.sv"; exit 1; fi; \
	    printf '%s\n' $(patsubst rtl/tnl_pkg.sv,$(LANES2_TEST_DIR)/tnl_pkg.sv,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) \
	        | sed "s#^rtl/tnl_array.sv\$$#$$folder/tnl_array.sv#" > $$folder/files.f; \
	    grep -q "^$$folder/tnl_array.sv$$" $$folder/files.f || { echo "sim test: FAILED, rtl/tnl_array.sv not in the file list"; exit 1; }; \
	    echo "sim test: fault $$fault, $$(diff rtl/tnl_array.sv $$folder/tnl_array.sv | grep '^[<>]' | tr -s ' ' | tr '\n' ' ')"; \
	    if $(MAKE) --no-print-directory -s lanes2-fault-run LANES2_FAULT_DIR=$$folder > $$folder/make.log 2>&1; then \
	        echo "sim test: FAILED, fault $$fault passed the latency run at LANES 2"; exit 1; fi; \
	    if grep -q "CONFIG reads 00000002: 2 lanes" $$folder/_test=latency.log && grep -q "$$seen" $$folder/_test=latency.log; then \
	        echo "sim test: fault $$fault failed the run with '$$seen', as it must"; \
	    else \
	        echo "sim test: FAILED, fault $$fault failed the run without '$$seen' at LANES 2"; exit 1; \
	    fi; \
	done

lanes2-fault-run:
	$(call bench_runs,$(LANES2_FAULT_DIR)/files.f,$(LANES2_TEST_DIR)/runs.txt,$(LANES2_FAULT_DIR))

.PHONY: sim bench-lanes2 bench-lanes2-test lanes2-fault-run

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
