# Mutated copies of the RTL

# The copies are made from the RTL of MUTANT_REVISION (release 2.0 by
# default), or from the working tree where it is set empty, so that the
# patches keep applying while the RTL moves on
MUTANT_REVISION ?= 134ac0e
MUTANT_DIR = $(abspath $(realpath $(BUILD)))/mutants
MUTANT_NAMES := $(patsubst tests/mutants/%.patch,%,$(sort $(wildcard tests/mutants/*.patch)))
MUTANT_REVISIONS := base respin

# Write the file list of the copy in folder $(1), in the order of its design.json
define mutant_file_list
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1) > $(1)/files.f
endef

MUTANT_COMMIT = $(if $(MUTANT_REVISION),$(shell git rev-parse -q --verify $(MUTANT_REVISION)^{commit}))
MUTANT_INPUTS = $(if $(MUTANT_REVISION),,$(wildcard rtl/*.sv eco/*.patch) design.json) tests/mutants/mutants.mk

$(MUTANT_DIR)/sources.sha: FORCE
	$(call stamp,$(MUTANT_REVISION) $(MUTANT_COMMIT),$(MUTANT_INPUTS))

# Unmutated copies of both revisions; the respin's takes the revision's own
# patches from eco/
$(MUTANT_DIR)/base/plain/files.f $(MUTANT_DIR)/respin/plain/files.f &: $(MUTANT_DIR)/sources.sha
	@rm -rf $(MUTANT_DIR)/base $(MUTANT_DIR)/respin
	@mkdir -p $(MUTANT_DIR)/base/plain $(MUTANT_DIR)/respin
	@echo "mutants: RTL of $(or $(MUTANT_REVISION),the working tree)"
	@$(if $(MUTANT_REVISION),git archive $(MUTANT_REVISION) rtl eco design.json | tar -x -C $(MUTANT_DIR)/base/plain,\
	    cp -r rtl eco design.json $(MUTANT_DIR)/base/plain/)
	@cp -r $(MUTANT_DIR)/base/plain $(MUTANT_DIR)/respin/plain
	@for patch in $(MUTANT_DIR)/respin/plain/eco/*.patch; do \
	    patch -p1 -s -d $(MUTANT_DIR)/respin/plain --no-backup-if-mismatch < $$patch \
	        || { echo "mutants: $$patch does not apply"; exit 1; }; \
	done
	@$(call mutant_file_list,$(MUTANT_DIR)/base/plain)
	@$(call mutant_file_list,$(MUTANT_DIR)/respin/plain)

# Mutant $(2) of revision $(1): the unmutated copy with its patch applied
define mutant_copy
$(MUTANT_DIR)/$(1)/$(2)/files.f: $(MUTANT_DIR)/$(1)/plain/files.f tests/mutants/$(2).patch
	@rm -rf $$(@D)
	@cp -r $(MUTANT_DIR)/$(1)/plain $$(@D)
	@patch -p1 -s -d $$(@D) --no-backup-if-mismatch < tests/mutants/$(2).patch \
	    || { echo "mutants: tests/mutants/$(2).patch does not apply to the $(1)"; exit 1; }
	@$$(call mutant_file_list,$$(@D))
	@echo "mutants: $(2) of the $(1) in $$(@D)"
endef

$(foreach revision,$(MUTANT_REVISIONS),$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_copy,$(revision),$(name)))))

mutant-sources: $(foreach revision,$(MUTANT_REVISIONS),$(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(revision)/$(name)/files.f))

.PHONY: mutant-sources
