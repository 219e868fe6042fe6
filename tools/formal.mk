# Proofs of RTL against RTL

FORMAL = $(abspath $(realpath $(BUILD)))/formal
FORMAL_THREADS ?= 4
FORMAL_WALL ?= 1200
FORMAL_LIBS = $(SC_LIB_SLOW) $(SRAM_LIBS)

# Prove module $(2) of file list $(4) (the candidate) against that of file
# list $(3) (the golden) as target $(1), in eqcheck's folder $(5), with the
# job options $(6) of tools/rtl_equivalence.py and the top's parameters $(7)
# of the golden and $(8) of the candidate. The target passes where the
# verdict is $(9): equivalent, or different (exit 1, not a missing answer).
#
# eqcheck refuses word-level cells in a candidate, so the candidate is
# synthesized with every register kept, and the netlist is proved against
# the candidate's own RTL before the claim, so that the claim holds for the
# candidate's RTL and not only for its netlist.
define rtl_proof
$(1): $(3) $(4)
	@rm -rf $(5)
	@mkdir -p $(5)/golden $(5)/candidate
	@echo "eqcheck: $(2) of $(4) against $(3), $(9) expected"
	@$$(GATESYN) ref --top $(2) $(addprefix -G ,$(7)) $$(addprefix --lib ,$$(FORMAL_LIBS)) -o $(5)/golden/ref.v \
	    --findings $(5)/golden/findings.txt -f $(3) > $(5)/golden/ref.log 2>&1 || { tail -20 $(5)/golden/ref.log; exit 1; }
	@$$(GATESYN) ref --top $(2) $(addprefix -G ,$(8)) $$(addprefix --lib ,$$(FORMAL_LIBS)) -o $(5)/candidate/ref.v \
	    --findings $(5)/candidate/findings.txt -f $(4) > $(5)/candidate/ref.log 2>&1 || { tail -20 $(5)/candidate/ref.log; exit 1; }
	@SYNTH_THREADS=$$(FORMAL_THREADS) $$(GATESYN) tools/formal_synth.tcl $(5)/candidate $(2) $(4) $(8) \
	    > $(5)/candidate/synth.log 2>&1 || { tail -20 $(5)/candidate/synth.log; exit 1; }
	@grep -h "FLOW-040" $(5)/candidate/synth.log
	@for job in synthesis proof; do \
	    golden=$$$$([ $$$$job = synthesis ] && echo candidate/ref.v || echo golden/ref.v); \
	    python3 tools/rtl_equivalence.py job --work $(5) --name $$$$job --golden $$$$golden --candidate candidate/synth.v \
	        --top $(2) $$(addprefix --lib ,$$(FORMAL_LIBS)) $(6) --hints candidate/stages \
	        --wall $$(FORMAL_WALL) --threads $$(FORMAL_THREADS) || exit 1; \
	done
	@echo "eqcheck: the candidate's netlist against its own RTL"
	@status=0; cd $(5) && /usr/bin/time -f "%e" -o synthesis.time $$(EQCHECK) --config synthesis.yaml > synthesis.out 2>&1 || status=$$$$?; \
	    grep -h "Verdict" synthesis.out || tail -20 synthesis.out; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck: FAILED, the netlist differs from its own RTL (exit $$$$status)"; exit 1; fi
	@echo "eqcheck: the candidate against the golden"
	@status=0; cd $(5) && /usr/bin/time -f "%e" -o proof.time $$(EQCHECK) --config proof.yaml > proof.out 2>&1 || status=$$$$?; \
	    echo $$$$status > proof.status
	@python3 tools/rtl_equivalence.py verdict --work $(5) --name proof || grep -h "Verdict" $(5)/proof.out || tail -20 $(5)/proof.out
	@status=$$$$(cat $(5)/proof.status); \
	    if [ $$$$status -eq 0 ] && [ $(9) = equivalent ]; then echo "eqcheck: EQUIVALENT"; \
	    elif [ $$$$status -eq 1 ] && [ $(9) = different ]; then echo "eqcheck: NOT EQUIVALENT, as it must be"; \
	    else echo "eqcheck: FAILED (exit $$$$status, $(9) expected; log in $(5))"; exit 1; fi

.PHONY: $(1)
endef

# Sequencer context: the working tree's module against release 2.0's,
# register by register. Where the context's ports have changed, the module
# proof is refused, and the sequencer, which holds both contexts and whose
# ports stay, is proved instead.
CONTEXT_RELEASE ?= 134ac0e
CONTEXT_FILES := rtl/tnl_pkg.sv rtl/tnl_clock_gate.sv rtl/tnl_seq_lookup.sv rtl/tnl_seq_context.sv
SEQUENCER_FILES := rtl/tnl_pkg.sv rtl/tnl_clock_gate.sv rtl/tnl_sram_256x32.sv rtl/tnl_seq_lookup.sv \
                   rtl/tnl_seq_context.sv rtl/tnl_seq.sv
CONTEXT_JOB := --paired --clock clk

# Copies of files $(2) as folder $(1): release 2.0's, the working tree's as
# they stand when the proof starts, since they may change while it runs,
# and a wrong one whose light offset steps by 4 instead of 5
define release_sources
$(FORMAL)/sources/$(1)/release/files.f: FORCE
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@for file in $(2); do git show $$(CONTEXT_RELEASE):$$$$file > $$(@D)/$$$$(basename $$$$file) || exit 1; done
	@printf '$$(@D)/%s\n' $(notdir $(2)) > $$@

$(FORMAL)/sources/$(1)/work/files.f: FORCE
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp $(2) $$(@D)/
	@printf '$$(@D)/%s\n' $(notdir $(2)) > $$@
	@for file in $(2); do \
	    git diff --quiet $$(CONTEXT_RELEASE) -- $$$$file \
	        || echo "eqcheck: $$$$file differs from release 2.0's, sha256 $$$$(sha256sum $$$$file | cut -c1-12)"; \
	done

$(FORMAL)/sources/$(1)/wrong/files.f: $(FORMAL)/sources/$(1)/work/files.f
	@rm -rf $$(@D)
	@cp -r $$(<D) $$(@D)
	@sed -i "s/light_offset_q + 6'd5/light_offset_q + 6'd4/" $$(@D)/tnl_seq_context.sv
	@if cmp -s $$(<D)/tnl_seq_context.sv $$(@D)/tnl_seq_context.sv; then \
	    echo "eqcheck: light_offset_q + 6'd5 not found in rtl/tnl_seq_context.sv"; exit 1; fi
	@printf '$$(@D)/%s\n' $(notdir $(2)) > $$@
endef

$(eval $(call release_sources,sequencer,$(SEQUENCER_FILES)))

$(eval $(call rtl_proof,sequencer-equivalence,tnl_seq,$(FORMAL)/sources/sequencer/release/files.f,$(FORMAL)/sources/sequencer/work/files.f,$(FORMAL)/sequencer,$(CONTEXT_JOB),,,equivalent))
$(eval $(call rtl_proof,sequencer-equivalence-test,tnl_seq,$(FORMAL)/sources/sequencer/release/files.f,$(FORMAL)/sources/sequencer/wrong/files.f,$(FORMAL)/sequencer_test,$(CONTEXT_JOB),,,different))

# Surviving mutants of release 2.0, each against its revision's RTL, with a
# mutant that the bench kills as the test of each job

# 16: the multiplier of u_out.u_normalize (STAGES 1), in the respin
MUTANT_16_JOB := --paired --clock clk

$(eval $(call rtl_proof,mutant-16,tnl_float_mul,$(MUTANT_DIR)/respin/plain/files.f,$(MUTANT_DIR)/respin/16/files.f,$(FORMAL)/mutant_16,$(MUTANT_16_JOB),STAGES=1,STAGES=1 EXPONENT_BIT6_SET=1,equivalent))
$(eval $(call rtl_proof,mutant-16-test,tnl_float_mul,$(MUTANT_DIR)/respin/plain/files.f,$(MUTANT_DIR)/respin/16_killed/files.f,$(FORMAL)/mutant_16_test,$(MUTANT_16_JOB),STAGES=1,STAGES=1 EXPONENT_BIT7_SET=1,different))

# 18: the write-slot lookup of context 1. Below the top the write address
# and the version tables are free inputs, so the levels below differ.
MUTANT_TOP_JOB := --reset rst_n=0 --reset presetn=0 --clock clk --clock pclk --constant scan_en=0

$(eval $(call rtl_proof,mutant-18-lookup,tnl_seq_lookup,$(MUTANT_DIR)/base/plain/files.f,$(MUTANT_DIR)/base/18/files.f,$(FORMAL)/mutant_18_lookup,--paired,,WRITE_SLOT_LOW_CLEAR=1,different))
$(eval $(call rtl_proof,mutant-18-context,tnl_seq_context,$(MUTANT_DIR)/base/plain/files.f,$(MUTANT_DIR)/base/18/files.f,$(FORMAL)/mutant_18_context,--reset rst_n=0 --clock clk,,LOOKUP_WRITE_SLOT_LOW_CLEAR=1,different))
$(eval $(call rtl_proof,mutant-18-sequencer,tnl_seq,$(MUTANT_DIR)/base/plain/files.f,$(MUTANT_DIR)/base/18/files.f,$(FORMAL)/mutant_18_sequencer,--reset rst_n=0 --clock clk --constant scan_en=0,,,different))
$(eval $(call rtl_proof,mutant-18,morwong_tnl,$(MUTANT_DIR)/base/plain/files.f,$(MUTANT_DIR)/base/18/files.f,$(FORMAL)/mutant_18,$(MUTANT_TOP_JOB),,,equivalent))
$(eval $(call rtl_proof,mutant-18-respin,morwong_tnl,$(MUTANT_DIR)/respin/plain/files.f,$(MUTANT_DIR)/respin/18/files.f,$(FORMAL)/mutant_18_respin,$(MUTANT_TOP_JOB),,,equivalent))
$(eval $(call rtl_proof,mutant-18-test,morwong_tnl,$(MUTANT_DIR)/base/plain/files.f,$(MUTANT_DIR)/base/18_killed/files.f,$(FORMAL)/mutant_18_test,$(MUTANT_TOP_JOB),,,different))
