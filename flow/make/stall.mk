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
# Three steps, each restarted only when its inputs' content changes: the patch from the two netlists, its cells
# placed and stitched into the database, and its nets routed with every other net held, then spliced back.
BASE_FINAL_DATABASE := $(BASE_BUILD)/final/$(BLOCK)_final.odb
BASE_FINAL_SPEF := $(BASE_BUILD)/final/$(BLOCK)_final.spef
BASE_SCAN_CHAIN_FILE := $(BASE_BUILD)/cts/scan_chains.txt
ECO_FOLDER := $(BUILD)/eco
PATCH_FILE := $(ECO_FOLDER)/patch/patch.json
PATCHED_DATABASE := $(ECO_FOLDER)/$(BLOCK)_patched.odb
PATCH_NETS := $(ECO_FOLDER)/patch_nets.txt
RELEASED_NETS := $(ECO_FOLDER)/released_nets.txt
SCRATCH_DATABASE := $(ECO_FOLDER)/$(BLOCK)_scratch_routed.odb
KEPT_WIRING := $(ECO_FOLDER)/kept_wiring.txt
SESSION_PREFIX := $(ECO_FOLDER)/route_session_
SPLICED_DATABASE := $(ECO_FOLDER)/$(BLOCK)_spliced.odb
CORNERED_DATABASE := $(ECO_FOLDER)/$(BLOCK)_corners.odb
FAILING_NETS := $(ECO_FOLDER)/corner_reports/failing_nets.txt
REROUTE_FOLDER := $(ECO_FOLDER)/reroute
REROUTE_PREFIX := $(REROUTE_FOLDER)/
UNROUTED_DATABASE := $(REROUTE_PREFIX)unrouted.odb
REROUTE_RELEASED := $(REROUTE_PREFIX)released_nets.txt
REROUTE_KEPT := $(REROUTE_PREFIX)kept_wiring.txt
REROUTE_SCRATCH := $(REROUTE_PREFIX)scratch_routed.odb
RESPLICED_DATABASE := $(REROUTE_PREFIX)spliced.odb
REROUTED_DATABASE := $(ECO_FOLDER)/$(BLOCK)_rerouted.odb
ALL_RELEASED := $(ECO_FOLDER)/released_all.txt
REROUTED_SPEF := $(ECO_FOLDER)/$(BLOCK)_rerouted.spef
TREE_SCAN_CHAIN_FILE := $(ECO_FOLDER)/scan_chains.txt

PATCH_INPUTS := $(SYNTH_NETLIST) $(BASE_FINAL_DATABASE) flow/eco/netlist_dump.tcl flow/eco/patch.py $(FLOW_LIBRARY)
APPLY_INPUTS := $(PATCH_FILE) $(BASE_FINAL_DATABASE) $(BASE_FINAL_SPEF) $(BASE_SCAN_CHAIN_FILE) flow/eco/leaf_slack.tcl \
  flow/eco/apply.tcl flow/eco/wiring.tcl \
  $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/setup.tcl constraints/gpc_func.sdc
ROUTE_INPUTS := $(PATCHED_DATABASE) $(PATCH_NETS) $(BASE_FINAL_DATABASE) flow/eco/route.tcl flow/eco/wiring.tcl \
  flow/eco/wiring.py flow/eco/splice.py $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/setup.tcl
REPAIR_INPUTS := $(SPLICED_DATABASE) $(PATCH_NETS) $(RELEASED_NETS) flow/eco/corners.py flow/eco/wiring.py \
  $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/setup.tcl
REROUTE_INPUTS := $(CORNERED_DATABASE) $(FAILING_NETS) flow/eco/unroute.py flow/eco/route.tcl flow/eco/wiring.tcl \
  flow/eco/wiring.py flow/eco/splice.py flow/eco/corners.py $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/setup.tcl
TIMING_INPUTS := $(REROUTED_DATABASE) $(ALL_RELEASED) $(PATCH_NETS) $(BASE_FINAL_DATABASE) flow/lib/extract.tcl \
  flow/eco/timing.tcl flow/eco/compare.py flow/eco/wiring.py constraints/gpc_func.sdc $(BACK_END_LIBRARY) \
  $(FLOW_BLOCK_DIR)/setup.tcl

$(ECO_FOLDER)/patch_inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(PATCH_INPUTS),$(TOOLS))
$(ECO_FOLDER)/apply_inputs.sha256: $(PATCH_FILE) FORCE
	$(call stamp,$(APPLY_INPUTS),$(TOOLS))
$(ECO_FOLDER)/route_inputs.sha256: $(PATCHED_DATABASE) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(TOOLS))
$(ECO_FOLDER)/repair_inputs.sha256: $(SPLICED_DATABASE) FORCE
	$(call stamp,$(REPAIR_INPUTS),$(TOOLS))
$(ECO_FOLDER)/reroute_inputs.sha256: $(CORNERED_DATABASE) FORCE
	$(call stamp,$(REROUTE_INPUTS),$(TOOLS))
$(ECO_FOLDER)/timing_inputs.sha256: $(REROUTED_DATABASE) FORCE
	$(call stamp,$(TIMING_INPUTS),$(TOOLS))

# Endpoints compared by simulation and ABC, cones copied from the variant's netlist
$(PATCH_FILE): $(ECO_FOLDER)/patch_inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	DATABASE=$(BASE_FINAL_DATABASE) OUT=$(ECO_FOLDER)/base_netlist.txt \
	  $(call TIMED_AS,base_netlist.txt) openroad -no_init -no_splash -exit flow/eco/netlist_dump.tcl > $(ECO_FOLDER)/dump.log
	NETLIST=$(SYNTH_NETLIST) OUT=$(ECO_FOLDER)/variant_netlist.txt \
	  $(call TIMED_AS,variant_netlist.txt) openroad -no_init -no_splash -exit flow/eco/netlist_dump.tcl >> $(ECO_FOLDER)/dump.log
	NUM_CORES=$(NUM_CORES) $(TIMED) python3 flow/eco/patch.py $(ECO_FOLDER)/base_netlist.txt \
	  $(ECO_FOLDER)/variant_netlist.txt $(@D) > $(ECO_FOLDER)/patch.log

# New cells placed beside their loads, new flip-flops stitched into the chains, patch nets unrouted
$(PATCHED_DATABASE): $(ECO_FOLDER)/apply_inputs.sha256
	ECO_START_DATABASE=$(BASE_FINAL_DATABASE) ECO_START_SPEF=$(BASE_FINAL_SPEF) ECO_LEAF_SLACK=$(ECO_FOLDER)/leaf_slack.txt \
	  $(call TIMED_AS,leaf_slack.txt) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco/leaf_slack.tcl \
	  > $(ECO_FOLDER)/leaf_slack.log
	ECO_START_DATABASE=$(BASE_FINAL_DATABASE) ECO_PATCH=$(PATCH_FILE) ECO_CHAIN_FILE=$(BASE_SCAN_CHAIN_FILE) \
	  ECO_LEAF_SLACK=$(ECO_FOLDER)/leaf_slack.txt ECO_VARIANT_CHAIN_FILE=$(TREE_SCAN_CHAIN_FILE) ECO_PATCHED_DATABASE=$@ ECO_PATCH_NETS=$(PATCH_NETS) \
	  STAGE_REPORTS=$(ECO_FOLDER)/reports $(OPENROAD) flow/eco/apply.tcl > $(ECO_FOLDER)/apply.log
$(PATCH_NETS) $(TREE_SCAN_CHAIN_FILE): $(PATCHED_DATABASE)

# Patch nets routed in a scratch copy and spliced into the patched database
# A route session that leaves markers names the held nets in their way, keeps its wiring away from the markers
# and stops; the next one, five in all at most, routes those nets and the patch nets at the markers.
$(SPLICED_DATABASE): $(ECO_FOLDER)/route_inputs.sha256
	rm -f $(RELEASED_NETS) $(KEPT_WIRING) $(SESSION_PREFIX)*.odb $(ECO_FOLDER)/route_*.log
	for session in 1 2 3 4 5; do \
	  ECO_PATCHED_DATABASE=$(PATCHED_DATABASE) ECO_PATCH_NETS=$(PATCH_NETS) ECO_ROUTED_DATABASE=$(SCRATCH_DATABASE) \
	    ECO_RELEASED_NETS=$(RELEASED_NETS) ECO_KEPT_WIRING=$(KEPT_WIRING) ECO_SESSION=$$session \
	    ECO_SESSION_DATABASE=$(SESSION_PREFIX)$$session.odb STAGE_REPORTS=$(ECO_FOLDER)/route_reports \
	    $(call TIMED_AS,eco_route) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco/route.tcl \
	    > $(ECO_FOLDER)/route_$$session.log && { cp $(ECO_FOLDER)/route_$$session.log $(ECO_FOLDER)/route.log; break; }; \
	  grep -q 'held nets released for the next session' $(ECO_FOLDER)/route_$$session.log && [ $$session -lt 5 ] || exit 1; \
	done
	ECO_PATCHED_DATABASE=$(PATCHED_DATABASE) ECO_ROUTED_DATABASE=$(SCRATCH_DATABASE) ECO_PATCH_NETS=$(PATCH_NETS) \
	  ECO_RELEASED_NETS=$(RELEASED_NETS) ECO_KEPT_WIRING=$(KEPT_WIRING) ECO_SESSION_PREFIX=$(SESSION_PREFIX) ECO_DATABASE=$@ \
	  $(call TIMED_AS,eco_splice) openroad -python -no_splash -exit flow/eco/splice.py \
	  > $(ECO_FOLDER)/splice.log

# Corner spacing against held wiring mended on the patch's own wires
$(CORNERED_DATABASE): $(ECO_FOLDER)/repair_inputs.sha256
	ECO_SPLICED_DATABASE=$(SPLICED_DATABASE) ECO_DATABASE=$@ ECO_PATCH_NETS=$(PATCH_NETS) \
	  ECO_RELEASED_NETS=$(RELEASED_NETS) STAGE_REPORTS=$(ECO_FOLDER)/corner_reports NUM_CORES=$(NUM_CORES) \
	  $(call TIMED_AS,eco_corners) openroad -python -no_splash -exit flow/eco/corners.py > $(ECO_FOLDER)/corners.log
$(FAILING_NETS): $(CORNERED_DATABASE)

# Route again for the markers that no patch clears
# The detailed router checks corner spacing between the nets that it routes, but not against special wiring, so a
# pair between two nets that different route sessions routed, or between a net and a new cell's M2, can be left. The
# nets that such markers name lose their wires and are routed again together, with every other net held, in route
# sessions as above; their wiring is spliced back and the corner step checks and mends it as before. With no such
# marker the database goes on unchanged. The release 2.0 nets among them count as released.
$(REROUTED_DATABASE): $(ECO_FOLDER)/reroute_inputs.sha256
	rm -rf $(REROUTE_FOLDER) $(ALL_RELEASED)
	mkdir -p $(REROUTE_FOLDER)
	if [ ! -s $(FAILING_NETS) ]; then \
	  cp $(CORNERED_DATABASE) $@; cp $(RELEASED_NETS) $(ALL_RELEASED); \
	  echo "No failing markers: $(CORNERED_DATABASE) goes on unchanged" > $(ECO_FOLDER)/reroute.log; exit 0; \
	fi; \
	ECO_CORNERED_DATABASE=$(CORNERED_DATABASE) ECO_UNROUTED_DATABASE=$(UNROUTED_DATABASE) ECO_REROUTE_NETS=$(FAILING_NETS) \
	  $(call TIMED_AS,eco_unroute) openroad -python -no_splash -exit flow/eco/unroute.py > $(REROUTE_PREFIX)unroute.log; \
	for session in 1 2 3; do \
	  ECO_PATCHED_DATABASE=$(UNROUTED_DATABASE) ECO_PATCH_NETS=$(FAILING_NETS) ECO_ROUTED_DATABASE=$(REROUTE_SCRATCH) \
	    ECO_RELEASED_NETS=$(REROUTE_RELEASED) ECO_KEPT_WIRING=$(REROUTE_KEPT) ECO_SESSION=$$session \
	    ECO_SESSION_DATABASE=$(REROUTE_PREFIX)session_$$session.odb STAGE_REPORTS=$(REROUTE_PREFIX)route_reports \
	    $(call TIMED_AS,eco_reroute) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco/route.tcl \
	    > $(REROUTE_PREFIX)route_$$session.log && break; \
	  grep -q 'held nets released for the next session' $(REROUTE_PREFIX)route_$$session.log && [ $$session -lt 3 ] || exit 1; \
	done; \
	ECO_PATCHED_DATABASE=$(UNROUTED_DATABASE) ECO_ROUTED_DATABASE=$(REROUTE_SCRATCH) ECO_PATCH_NETS=$(FAILING_NETS) \
	  ECO_RELEASED_NETS=$(REROUTE_RELEASED) ECO_KEPT_WIRING=$(REROUTE_KEPT) ECO_SESSION_PREFIX=$(REROUTE_PREFIX)session_ \
	  ECO_DATABASE=$(RESPLICED_DATABASE) $(call TIMED_AS,eco_resplice) openroad -python -no_splash -exit \
	  flow/eco/splice.py > $(REROUTE_PREFIX)splice.log; \
	ECO_SPLICED_DATABASE=$(RESPLICED_DATABASE) ECO_DATABASE=$@ ECO_PATCH_NETS=$(FAILING_NETS) \
	  ECO_RELEASED_NETS=$(REROUTE_RELEASED) STAGE_REPORTS=$(REROUTE_PREFIX)corner_reports NUM_CORES=$(NUM_CORES) \
	  $(call TIMED_AS,eco_reroute_corners) openroad -python -no_splash -exit flow/eco/corners.py \
	  > $(REROUTE_PREFIX)corners.log; \
	cat $(RELEASED_NETS) $(FAILING_NETS) $(REROUTE_RELEASED) | sort -u | comm -23 - <(sort -u $(PATCH_NETS)) \
	  > $(ALL_RELEASED); \
	echo "Routed again: $$(wc -l < $(FAILING_NETS)) nets, $$(wc -l < $(REROUTE_RELEASED)) held nets released" \
	  > $(ECO_FOLDER)/reroute.log
$(ALL_RELEASED): $(REROUTED_DATABASE)

# Threshold swaps from an extraction of the result, and the wiring compared with release 2.0's
$(ECO_DATABASE): $(ECO_FOLDER)/timing_inputs.sha256
	DATABASE=$(REROUTED_DATABASE) SPEF=$(REROUTED_SPEF) $(call TIMED_AS,eco_extract) openroad -no_init -no_splash \
	  -threads $(NUM_CORES) -exit flow/lib/extract.tcl > $(ECO_FOLDER)/extract.log
	ECO_SPLICED_DATABASE=$(REROUTED_DATABASE) ECO_SPLICED_SPEF=$(REROUTED_SPEF) ECO_SDC=constraints/gpc_func.sdc \
	  ECO_DATABASE=$@ STAGE_REPORTS=$(ECO_FOLDER)/reports $(call TIMED_AS,eco_timing) openroad -no_init -no_splash \
	  -threads $(NUM_CORES) -exit flow/eco/timing.tcl > $(ECO_FOLDER)/timing.log
	ECO_START_DATABASE=$(BASE_FINAL_DATABASE) ECO_DATABASE=$@ ECO_PATCH_NETS=$(PATCH_NETS) \
	  ECO_RELEASED_NETS=$(ALL_RELEASED) STAGE_REPORTS=$(ECO_FOLDER)/reports $(call TIMED_AS,eco_compare) openroad -python -no_splash -exit \
	  flow/eco/compare.py > $(ECO_FOLDER)/compare.log || { rm -f $@; exit 1; }
endif
