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
