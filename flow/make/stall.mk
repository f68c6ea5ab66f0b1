# ECO 1, stall stop: release 2.1 is release 2.0's tree with eco/stall.patch, synthesized by the same script and
# patched into release 2.0's final database. The variant's stages run in a make of their own (VARIANT=stall,
# BUILD=build/gpc_stall), so that the finish, extraction, GDS, view, hand-off and check recipes serve it unchanged.

STALL_BUILD := build/gpc_stall
STALL_SOURCE := $(STALL_BUILD)/src
STALL_MAKE = $(MAKE) VARIANT=stall BUILD=$(STALL_BUILD)
BASE_BUILD := build/$(BLOCK)

ifeq ($(VARIANT),)
.PHONY: stall-source

# Patched copy of the tree
# It is made again whenever a tracked file or the patch changes; the stages after it hash what they read.
stall-source: $(STALL_SOURCE)/design.json

$(STALL_BUILD)/source_inputs.sha256: FORCE
	$(call stamp,$$(git ls-files),)

$(STALL_SOURCE)/design.json: $(STALL_BUILD)/source_inputs.sha256 eco/stall.patch
	rm -rf $(STALL_SOURCE)
	mkdir -p $(STALL_SOURCE)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(STALL_SOURCE)/
	patch -p1 -s -d $(STALL_SOURCE) < eco/stall.patch
	python3 eco/design_paths.py $(STALL_SOURCE) $(STALL_BUILD)/design.json
	touch $@

# Any back-end target of the variant, for example stall-finish, stall-views or stall-handoff
stall-%: $(STALL_SOURCE)/design.json
	$(STALL_MAKE) $*

# Sign-off of both releases from a clean checkout: release 2.0 to GDS and views, then the ECO and its views, then the
# two signoff runs and the two sets of own checks side by side. Each signoff run takes six of the 15 cores, and the
# detailed route and the late-repair stage never share the machine with anything large.
.PHONY: signoff
signoff: signoff-build $(STALL_SOURCE)/design.json
	$(STALL_MAKE) signoff-build
	status=0; \
	  ( $(MAKE) signoff-level SIGNOFF_CORES=6 > $(BASE_BUILD)/signoff_level.log 2>&1 ) & base=$$!; \
	  ( $(STALL_MAKE) signoff-level SIGNOFF_CORES=6 > $(STALL_BUILD)/signoff_level.log 2>&1 ) & variant=$$!; \
	  wait $$base || status=1; \
	  wait $$variant || status=1; \
	  cat $(BASE_BUILD)/signoff_level.log $(STALL_BUILD)/signoff_level.log; \
	  exit $$status
endif

ifeq ($(VARIANT),stall)
# The functional patch on release 2.0's final database
TREE_SCAN_CHAIN_FILE := $(BUILD)/eco/scan_chains.txt
BASE_SYNTH_NETLIST := $(BASE_BUILD)/synth/$(BLOCK)_synth.v
BASE_FINAL_DATABASE := $(BASE_BUILD)/final/$(BLOCK)_final.odb
BASE_SCAN_CHAIN_FILE := $(BASE_BUILD)/cts/scan_chains.txt
PATCH_INPUTS := $(SYNTH_NETLIST) $(BASE_SYNTH_NETLIST) $(BASE_FINAL_DATABASE) $(BASE_SCAN_CHAIN_FILE) \
  $(wildcard flow/eco/*) $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/setup.tcl constraints/gpc_func.sdc

$(BUILD)/eco/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(PATCH_INPUTS),$(TOOLS))

$(TREE_SCAN_CHAIN_FILE): $(ECO_DATABASE)
endif
