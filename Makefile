# Morwong-TNL

DESIGN := morwong_tnl
BUILD := build
CONFIG := signoff/$(DESIGN).toml
MODES := func capture shift

# The layout is built to the 100 MHz grade's constraints, which are tighter
# than the 83.3 MHz grade's in every budget, and signed off under both.
# FLOW_GRADE= builds to the 83.3 MHz grade's instead.
FLOW_GRADE ?= 100
SDC_PREFIX := constraints/$(DESIGN)$(if $(FLOW_GRADE),_$(FLOW_GRADE))
SDC_FUNC := $(SDC_PREFIX)_func.sdc
SDC_FILES := $(foreach mode,$(MODES),$(SDC_PREFIX)_$(mode).sdc)

# Sign-off configurations of both grades, base and respin
GRADES := 83 100
CONFIG_83 := signoff/$(DESIGN).toml
CONFIG_100 := signoff/$(DESIGN)_100.toml

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Sources in the order of design.json, with the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)),)
$(warning design.json does not list $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)))
endif
BENCH_INPUTS := design.json $(CONFIG) signoff/pending $(shell find tb tests/cases -type f 2>/dev/null | sort)

SYNTH_NETLIST := $(BUILD)/synth/synth.v

.DEFAULT_GOAL := synth
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Make the build folder, also where it is a link to a folder not made yet
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

include flow/flow.mk

# What the flow writes at global placement, unless flow/flow.mk says otherwise
PLACED_DEF ?= $(BUILD)/flow/3_place.def
PLACED_NETLIST ?= $(BUILD)/flow/3_place.v

include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/views.mk
include eco/respin.mk
include tests/mutants/mutants.mk
include tools/formal.mk

# Stamps
# Rewrite the stamp $@ only when the hash of its settings $(1) and files $(2)
# changes, so that a stage reruns on new content and not on new dates. Files
# that are built come in as prerequisites, so that they are made first.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

.PRECIOUS: $(BUILD)/synth_lanes%/inputs.sha
$(BUILD)/synth_lanes%/inputs.sha: FORCE
	$(call stamp,$* $(RTL_FILES),$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(BUILD)/stamps/placed_timing.sha: FORCE $(PLACED_DEF)
	$(call stamp,$(PLACED_DEF) $(MODES),$(PLACED_DEF) $(SDC_FILES) scripts/report_placed_timing.tcl flow/rc.tcl tools/tools.mk)

$(BUILD)/stamps/early.sha: FORCE $(PLACED_DEF)
	$(call stamp,$(PLACED_DEF),$(PLACED_DEF) $(wildcard constraints/*.sdc) $(CONFIG_83) $(CONFIG_100) signoff/$(DESIGN)_rules.toml \
	    $(wildcard signoff/*.limits.toml) signoff/pending design.json)

$(BUILD)/stamps/bench.sha: FORCE
	$(call stamp,$(BENCH_CHECKS),$(RTL_FILES) $(BENCH_INPUTS) signoff/$(DESIGN).limits.toml)

# The 100 MHz grade's design description: design.json with clk at 10.0 ns
GRADE_DESIGN := $(BUILD)/grade_100/design.json

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@python3 scripts/grade_design.py design.json --clock clk=10.0 --sdc constraints/morwong_tnl_func.sdc constraints/morwong_tnl_100_func.sdc --out $@

grade-design: $(GRADE_DESIGN)

# Synthesis
synth: $(SYNTH_NETLIST)

# Sign-off of the sources and the bench runs, in a folder of their own
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
bench: $(BUILD)/bench.pass

$(BUILD)/bench.pass: $(BUILD)/stamps/bench.sha
	@rm -f $@
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench
	@touch $@

# Sign-off's constraint and tap checks on the placed design
early: $(BUILD)/early.pass

$(BUILD)/early.pass: $(BUILD)/stamps/early.sha $(GRADE_DESIGN)
	@rm -f $@
	signoff run $(CONFIG_83) --early $(PLACED_DEF) --out $(BUILD)/signoff_early/$(DESIGN)
	signoff run $(CONFIG_100) --early $(PLACED_DEF) --out $(BUILD)/signoff_early/$(DESIGN)_100
	@touch $@

# Reference model on the project's test cases
reference:
	python3 model/tnl_model.py --check tests/cases
	python3 model/tnl_model.py --check tests/cases --revision 1

# Continuous integration: each step in turn, and those that need the
# placed design only once placement has passed
CI_STEPS := reference bench respin-bench bench-lanes2 bench-lanes2-test reset-known reset-known-test place equivalence gate-copies-test early floorplan floorplan-test scan scan-test
ci:
	@failed=""; passed=0; placed=1; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    case $$step in \
	        place) target=$(PLACED_DEF) ;; \
	        floorplan) target=floorplan-check ;; \
	        floorplan-test) target=floorplan-check-test ;; \
	        scan) target=scan-check ;; \
	        scan-test) target=scan-check-test ;; \
	        *) target=$$step ;; \
	    esac; \
	    if [ $$step != reference ] && [ $$step != bench ] && [ $$step != respin-bench ] && [ $$step != bench-lanes2 ] && [ $$step != bench-lanes2-test ] && [ $$step != place ] && [ $$step != floorplan-test ] && [ $$step != reset-known ] && [ $$step != reset-known-test ] && [ $$placed = 0 ]; then \
	        echo "=== ci: $$step not run, since placement failed"; failed="$$failed $$step"; continue; \
	    fi; \
	    if $(MAKE) --no-print-directory $$target; then \
	        echo "=== ci: $$step passed"; passed=$$((passed + 1)); \
	    else \
	        echo "=== ci: $$step FAILED"; failed="$$failed $$step"; \
	        if [ $$step = place ]; then placed=0; fi; \
	    fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "=== ci: FAIL:$$failed"; echo "$$passed passed, $$count failed"; exit 1; fi; \
	echo "=== ci: PASS"; \
	echo "$$passed passed, 0 failed"

# Floorplan and scan targets on the placed design
floorplan-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

FORCE:

.PHONY: synth bench early reference ci floorplan-check FORCE

# Feed points of the IR-drop check, from the routed DEF
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) --out signoff/$(DESIGN)_power.toml

# Every level of both revisions from the sources to GDS, the sign-off
# command on each, the own checks, the layer comparison and the hand-off
# views. Each step runs whatever an earlier one gave, and the summary names
# every step that failed.
SIGNOFF_BASE_CHECKS := scan-check reset-known spare-check equivalence-final clock-check floorplan-check-final
SIGNOFF_RESPIN_CHECKS := respin-scan respin-equivalence respin-equivalence-test respin-masks gds-compare
SIGNOFF_VIEWS := views views-check

# Extra arguments of both sign-off runs, such as --record after a change
# that moves the recorded figures
SIGNOFF_ARGS ?=

signoff: signoff-base signoff-checks signoff-respin signoff-views signoff-periods
	@failed=$$(cat $(BUILD)/signoff_steps/*.failed 2>/dev/null | tr '\n' ' '); \
	grep -H "^SIGNOFF" $(BUILD)/signoff.log $(BUILD)/signoff_100.log $(BUILD)/signoff_respin.log $(BUILD)/signoff_100_respin.log 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "signoff: steps failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Run step $(1) with make arguments $(2), noting it if it fails
define signoff_step
	@mkdir -p $(BUILD)/signoff_steps
	@rm -f $(BUILD)/signoff_steps/$(1).failed
	@echo "=== signoff: $(1)"
	@$(MAKE) --no-print-directory $(2) || echo "$(1)" > $(BUILD)/signoff_steps/$(1).failed
endef

# Both grades' sign-off of one revision side by side, each on its own cores
# and in its own folder; $(1) is the revision's suffix of the names, $(2)
# what each run needs first
SIGNOFF_CORES ?= 6

define signoff_grades
	@mkdir -p $(BUILD)/signoff_steps
	@rm -f $(BUILD)/signoff_steps/signoff$(1).failed $(BUILD)/signoff_steps/signoff_100$(1).failed
	@echo "=== signoff: $(DESIGN)$(1) and $(DESIGN)_100$(1), side by side"
	@{ signoff run signoff/$(DESIGN)$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN)$(1) \
	      > $(BUILD)/signoff$(1).log 2>&1 || echo signoff$(1) > $(BUILD)/signoff_steps/signoff$(1).failed; } & \
	{ signoff run signoff/$(DESIGN)_100$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN)_100$(1) \
	      > $(BUILD)/signoff_100$(1).log 2>&1 || echo signoff_100$(1) > $(BUILD)/signoff_steps/signoff_100$(1).failed; } & \
	wait; tail -n 3 $(BUILD)/signoff$(1).log $(BUILD)/signoff_100$(1).log
endef

signoff-base: $(FINAL_DEF) $(FINAL_GDS) power-sources $(GRADE_DESIGN)
	$(call signoff_grades,)

signoff-checks:
	$(call signoff_step,scan-check,scan-check SCAN_NETLIST=$(LAYOUT)/final.v)
	$(call signoff_step,reset-known,reset-known)
	$(call signoff_step,spare-check,spare-check)
	$(call signoff_step,equivalence-final,equivalence-final)
	$(call signoff_step,clock-check,clock-check CLOCK_PARASITICS=spef)
	$(call signoff_step,clock-check-flow,clock-check-flow CLOCK_PARASITICS=extraction)
	$(call signoff_step,floorplan-check-final,floorplan-check-final)

signoff-respin:
	$(call signoff_step,respin-signoff,respin-signoff)
	$(call signoff_step,respin-scan,respin-scan)
	$(call signoff_step,respin-equivalence,respin-equivalence)
	$(call signoff_step,respin-equivalence-test,respin-equivalence-test)
	$(call signoff_step,respin-masks,respin-masks)
	$(call signoff_step,gds-compare,gds-compare)

signoff-views:
	$(call signoff_step,views-base,views views-check)
	$(call signoff_step,views-respin,views views-check REVISION=respin)

# Both revisions at periods between the grades, on the 100 MHz grade's
# parasitics from sign-off
signoff-periods:
	$(call signoff_step,period-scan,period-scan)
	$(call signoff_step,period-scan-test,period-scan-test)

# Floorplan, pin, scan and band items on the routed design, fill and taps
# left out of the band densities
floorplan-check-final: $(FINAL_DEF) $(LAYOUT)/reports/floorplan.txt
floorplan-check-final: export CHECK_DEF := $(FINAL_DEF)
floorplan-check-final: export CHECK_FLOORPLAN := $(LAYOUT)/reports/floorplan.txt
floorplan-check-final: export CHECK_ITEMS := outline utilization macros keepouts bands pins scan layers
floorplan-check-final: export TECH_LEF := $(TECH_LEF)
floorplan-check-final: export CELL_LEF := $(CELL_LEF)
floorplan-check-final: export MACRO_LEFS := $(MACRO_LEFS)
floorplan-check-final:
	$(FLOORPLAN_CHECK)

.PHONY: power-sources signoff signoff-base signoff-checks signoff-respin signoff-views signoff-periods floorplan-check-final
