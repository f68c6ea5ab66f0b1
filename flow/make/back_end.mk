# Back end: clock tree, routing, ECO, finish and the hand-off views, from the placed database

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TREE_DATABASE := $(BUILD)/cts/$(BLOCK)_tree.odb
TREE_SCAN_CHAIN_FILE := $(BUILD)/cts/scan_chains.txt
CTS_DATABASE := $(BUILD)/cts/$(BLOCK)_cts.odb
GLOBAL_ROUTE_DATABASE := $(BUILD)/route/$(BLOCK)_global_route.odb
ROUTED_DATABASE := $(BUILD)/route/$(BLOCK)_routed.odb
ROUTED_SPEF := $(BUILD)/route/$(BLOCK)_routed.spef
ROUTER_FIGURES := $(BUILD)/route/detail_reports/figures.txt
ECO_DATABASE := $(BUILD)/eco/$(BLOCK)_eco.odb
FINAL_DATABASE := $(BUILD)/final/$(BLOCK)_final.odb
FINAL_DEF := $(BUILD)/final/$(BLOCK)_final.def
FINAL_NETLIST := $(BUILD)/final/$(BLOCK)_final.v
FINAL_SPEF := $(BUILD)/final/$(BLOCK)_final.spef
FINAL_GDS := $(BUILD)/final/$(BLOCK)_final.gds
LAYOUT_PICTURE := $(BUILD)/final/$(BLOCK)_layout.png
VIEWS := $(BUILD)/views
MODES := func shift
VIEW_CORNERS := SS TT FF

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: clock-tree cts global-route route eco finish gds views own-checks signoff

clock-tree: $(TREE_DATABASE)
cts: $(CTS_DATABASE)
global-route: $(GLOBAL_ROUTE_DATABASE)
route: $(ROUTED_DATABASE)
eco: $(ECO_DATABASE)
finish: $(FINAL_DATABASE) $(FINAL_GDS) $(LAYOUT_PICTURE) $(UNIT_PICTURE)
gds: $(FINAL_GDS)

# Stamps
BACK_END_LIBRARY := $(FLOW_LIBRARY) flow/lib/paths.tcl flow/lib/back_end.tcl flow/lib/repair.tcl
TREE_INPUTS := $(PLACED_DATABASE) $(SCAN_CHAIN_FILE) $(BACK_END_LIBRARY) flow/lib/clock_tree.tcl $(FLOW_BLOCK_DIR)/setup.tcl \
  $(FLOW_BLOCK_DIR)/clock.tcl constraints/gpc_func.sdc
CTS_INPUTS := $(TREE_DATABASE) $(BACK_END_LIBRARY) flow/lib/cts.tcl $(FLOW_BLOCK_DIR)/setup.tcl constraints/gpc_func.sdc
GLOBAL_ROUTE_INPUTS := $(CTS_DATABASE) $(BACK_END_LIBRARY) flow/lib/global_route.tcl $(FLOW_BLOCK_DIR)/setup.tcl \
  constraints/gpc_func.sdc
ROUTED_INPUTS := $(GLOBAL_ROUTE_DATABASE) $(BACK_END_LIBRARY) flow/lib/detail_route.tcl $(FLOW_BLOCK_DIR)/setup.tcl \
  $(FLOW_BLOCK_DIR)/route.tcl
ECO_INPUTS := $(ROUTED_DATABASE) $(ROUTED_SPEF) $(BACK_END_LIBRARY) $(FLOW_BLOCK_DIR)/eco.tcl \
  $(FLOW_BLOCK_DIR)/setup.tcl constraints/gpc_func.sdc
FINAL_INPUTS := $(ECO_DATABASE) $(BACK_END_LIBRARY) flow/lib/finish.tcl $(FLOW_BLOCK_DIR)/setup.tcl
GDS_INPUTS := $(FINAL_DEF) flow/lib/stream_gds.py $(KLAYOUT_TECH) $(STREAM_LEFS) $(STREAM_GDS)

$(BUILD)/cts/tree_inputs.sha256: $(PLACED_DATABASE) FORCE
	$(call stamp,$(TREE_INPUTS),$(TOOLS))
$(BUILD)/cts/inputs.sha256: $(TREE_DATABASE) FORCE
	$(call stamp,$(CTS_INPUTS),$(TOOLS))
$(BUILD)/route/global_inputs.sha256: $(CTS_DATABASE) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(TOOLS))
$(BUILD)/route/routed_inputs.sha256: $(GLOBAL_ROUTE_DATABASE) FORCE
	$(call stamp,$(ROUTED_INPUTS),$(TOOLS))
ifeq ($(VARIANT),)
$(BUILD)/eco/inputs.sha256: $(ROUTED_DATABASE) $(ROUTED_SPEF) FORCE
	$(call stamp,$(ECO_INPUTS),$(TOOLS))
endif
$(BUILD)/final/inputs.sha256: $(ECO_DATABASE) FORCE
	$(call stamp,$(FINAL_INPUTS),$(TOOLS))
$(BUILD)/final/gds_inputs.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$(GDS_INPUTS),$(shell klayout -v))

# Clock tree, then repair at SS and FF in a session of its own
# The tree stage orders the scan chains by clock net and writes their list again
$(TREE_DATABASE): $(BUILD)/cts/tree_inputs.sha256
	PLACED_DATABASE=$(PLACED_DATABASE) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) TREE_SCAN_CHAIN_FILE=$(TREE_SCAN_CHAIN_FILE) \
	  STAGE_REPORTS=$(@D)/reports STAGE_DATABASE=$@ $(OPENROAD) flow/lib/clock_tree.tcl > $(@D)/clock_tree.log
$(TREE_SCAN_CHAIN_FILE): $(TREE_DATABASE)
$(CTS_DATABASE): $(BUILD)/cts/inputs.sha256
	TREE_DATABASE=$(TREE_DATABASE) STAGE_REPORTS=$(@D)/reports STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/cts.tcl > $(@D)/cts.log

# Global route with repair on its parasitics
$(GLOBAL_ROUTE_DATABASE): $(BUILD)/route/global_inputs.sha256
	CTS_DATABASE=$(CTS_DATABASE) STAGE_REPORTS=$(@D)/global_reports STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/global_route.tcl > $(@D)/global_route.log

# Fill and detailed route
$(ROUTED_DATABASE): $(BUILD)/route/routed_inputs.sha256
	GLOBAL_ROUTE_DATABASE=$(GLOBAL_ROUTE_DATABASE) STAGE_REPORTS=$(@D)/detail_reports STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/detail_route.tcl > $(@D)/detail_route.log

# Each extraction reruns when its database's or extract.tcl's content changes, not their dates, and its SPEF's date
# line is replaced by a fixed one, so that the same database always gives the same SPEF: the ECO stage hashes the
# routed SPEF, and the manifest's hash of the final SPEF identifies the block.
define fix_spef_date
	sed -i '1,20s/^\*DATE .*/*DATE "not recorded"/' $@
	head -20 $@ | grep -qx '\*DATE "not recorded"'
endef
$(BUILD)/route/spef_inputs.sha256: $(ROUTED_DATABASE) FORCE
	$(call stamp,$(ROUTED_DATABASE) flow/lib/extract.tcl,$(TOOLS))
$(ROUTED_SPEF): $(BUILD)/route/spef_inputs.sha256
	DATABASE=$(ROUTED_DATABASE) SPEF=$@ $(OPENROAD) flow/lib/extract.tcl > $(@D)/extract.log
	$(fix_spef_date)

# Repair round on extracted timing, for release 2.0 (a variant's ECO stage makes its database instead)
ifeq ($(VARIANT),)
# A session that stops (the router's DRT-1231 can leave it unable to route again) is followed by a new one, three
# at most, which takes the wires off the nets of every pin listed in access_pins.txt by the ones before.
$(ECO_DATABASE): $(BUILD)/eco/inputs.sha256
	rm -f $(@D)/access_pins.txt $(@D)/eco_*.log
	for session in 1 2 3; do \
	  ROUTED_DATABASE=$(ROUTED_DATABASE) ROUTED_SPEF=$(ROUTED_SPEF) ROUTER_FIGURES=$(ROUTER_FIGURES) \
	    STAGE_REPORTS=$(@D)/reports STAGE_DATABASE=$@ ECO_ACCESS_PINS=$(@D)/access_pins.txt \
	    $(OPENROAD) $(FLOW_BLOCK_DIR)/eco.tcl > $(@D)/eco_$$session.log && { cp $(@D)/eco_$$session.log $(@D)/eco.log; exit 0; }; \
	  grep -q 'DRT-1231' $(@D)/eco_$$session.log || exit 1; \
	done; exit 1
endif

# Final database, DEF and netlist
$(FINAL_DATABASE): $(BUILD)/final/inputs.sha256
	ECO_DATABASE=$(ECO_DATABASE) FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/finish.tcl > $(@D)/finish.log
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DATABASE)

$(BUILD)/final/spef_inputs.sha256: $(FINAL_DATABASE) FORCE
	$(call stamp,$(FINAL_DATABASE) flow/lib/extract.tcl,$(TOOLS))
$(FINAL_SPEF): $(BUILD)/final/spef_inputs.sha256
	DATABASE=$(FINAL_DATABASE) SPEF=$@ $(OPENROAD) flow/lib/extract.tcl > $(@D)/extract.log
	$(fix_spef_date)

$(FINAL_GDS): $(BUILD)/final/gds_inputs.sha256
	$(TIMED) klayout -zz -r flow/lib/stream_gds.py -rd lyt=$(KLAYOUT_TECH) -rd def_file=$(FINAL_DEF) -rd top=$(BLOCK) \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" -rd out=$@ > $(@D)/stream_gds.log

$(LAYOUT_PICTURE): $(FINAL_GDS) flow/report/layout_picture.py
	klayout -zz -r flow/report/layout_picture.py -rd gds=$(FINAL_GDS) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd width=800 -rd out=$@ > $(@D)/layout_picture.log

# Placed cells coloured by unit, beside the routed picture
UNIT_PICTURE := $(BUILD)/final/$(BLOCK)_units.png
.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)
$(UNIT_PICTURE): $(FINAL_DEF) $(FINAL_NETLIST) flow/report/unit_picture.py
	klayout -zz -r flow/report/unit_picture.py -rd def_file=$(FINAL_DEF) -rd netlist=$(FINAL_NETLIST) \
	  -rd platform=$(PLATFORM_DIR) -rd width=800 -rd out=$@ > $(@D)/unit_picture.log

# Hand-off views
# The timing models come from the functional SDC without its driving cell.
VIEW_FILES := $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib $(VIEWS)/$(BLOCK)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)
views: $(VIEW_FILES)

VIEW_INPUTS := $(FINAL_DATABASE) $(BACK_END_LIBRARY) flow/lib/views.tcl $(FLOW_BLOCK_DIR)/setup.tcl

$(VIEWS)/$(BLOCK).lef: $(VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW=abstract FINAL_DATABASE=$(FINAL_DATABASE) VIEW_FILE=$@ VIEW_NETLIST=$(VIEWS)/$(BLOCK).v \
	  $(OPENROAD) flow/lib/views.tcl > $(VIEWS)/abstract.log
$(VIEWS)/$(BLOCK).v: $(VIEWS)/$(BLOCK).lef

$(VIEWS)/model.sdc: constraints/gpc_func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/$(BLOCK)_%.lib: $(VIEW_INPUTS) $(FINAL_SPEF) $(VIEWS)/model.sdc
	mkdir -p $(@D)
	VIEW=liberty VIEW_CORNER=$* FINAL_DATABASE=$(FINAL_DATABASE) FINAL_SPEF=$(FINAL_SPEF) VIEW_SDC=$(VIEWS)/model.sdc \
	  VIEW_FILE=$@ $(OPENROAD) flow/lib/views.tcl > $(VIEWS)/liberty_$*.log

# ASAP7 has one set of extraction rules, so every corner's SPEF is the one extraction
$(VIEWS)/$(BLOCK)_%.spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(BLOCK)_%.sdc: $(VIEW_INPUTS) $(FINAL_SPEF) constraints/gpc_%.sdc
	mkdir -p $(@D)
	VIEW=sdc FINAL_DATABASE=$(FINAL_DATABASE) FINAL_SPEF=$(FINAL_SPEF) VIEW_SDC=constraints/gpc_$*.sdc VIEW_FILE=$@ \
	  $(OPENROAD) flow/lib/views.tcl > $(VIEWS)/sdc_$*.log

# Closure reports on the final block: hold buffers by class, ten worst setup paths at SS and hold paths at FF, and
# the flip-flop clock-pin slew at each corner
CLOSURE_REPORTS := $(BUILD)/final/reports
.PHONY: closure-reports
closure-reports: $(CLOSURE_REPORTS)/hold_buffers.txt $(CLOSURE_REPORTS)/worst_setup_SS.txt \
  $(CLOSURE_REPORTS)/worst_hold_FF.txt $(foreach corner,$(VIEW_CORNERS),$(CLOSURE_REPORTS)/clock_slew_$(corner).txt)

$(CLOSURE_REPORTS)/clock_slew_%.txt: $(FINAL_DATABASE) $(FINAL_SPEF) flow/report/clock_slew.tcl
	mkdir -p $(@D)
	DATABASE=$(FINAL_DATABASE) SPEF=$(FINAL_SPEF) REPORT=$@ REPORT_CORNER=$* $(OPENROAD) flow/report/clock_slew.tcl \
	  > $(@D)/clock_slew_$*.log

$(CLOSURE_REPORTS)/hold_buffers.txt: $(FINAL_DATABASE) $(FINAL_SPEF) flow/report/hold_buffers.tcl
	mkdir -p $(@D)
	DATABASE=$(FINAL_DATABASE) SPEF=$(FINAL_SPEF) REPORT=$@ $(OPENROAD) flow/report/hold_buffers.tcl \
	  > $(@D)/hold_buffers.log

$(CLOSURE_REPORTS)/worst_setup_SS.txt $(CLOSURE_REPORTS)/worst_hold_FF.txt: $(CLOSURE_REPORTS)/worst_%.txt: \
  $(FINAL_DATABASE) $(FINAL_SPEF) flow/report/worst_paths.tcl
	mkdir -p $(@D)
	DATABASE=$(FINAL_DATABASE) SPEF=$(FINAL_SPEF) REPORT=$@ REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	  REPORT_SDC=constraints/gpc_func.sdc $(OPENROAD) flow/report/worst_paths.tcl > $(@D)/worst_$*.log

# Own checks on the final block, for the targets that signoff does not measure (flow/check/own_checks.sh)
# A variant's checks run in its patched copy, so that the reset simulation reads its RTL and cases.
OWN_CHECKS := $(BUILD)/checks
# The chain list of the final netlist is the tree stage's, or a variant's ECO stage's (flow/make/stall.mk, included
# after this file, so that its own value of TREE_SCAN_CHAIN_FILE would come too late for this prerequisite)
FINAL_SCAN_CHAIN_FILE := $(if $(VARIANT),$(BUILD)/eco/scan_chains.txt,$(TREE_SCAN_CHAIN_FILE))
own-checks: $(FINAL_DATABASE) $(FINAL_SPEF) $(FINAL_NETLIST) $(FINAL_SCAN_CHAIN_FILE)
	DATABASE=$(abspath $(FINAL_DATABASE)) SPEF=$(abspath $(FINAL_SPEF)) OUT=$(abspath $(OWN_CHECKS)) \
	  FINAL_NETLIST=$(abspath $(FINAL_NETLIST)) SCAN_CHAIN_FILE=$(abspath $(FINAL_SCAN_CHAIN_FILE)) \
	  SCAN_BUILD_DIR=$(abspath $(BUILD))/scan RESET_BUILD_DIR=$(abspath $(BUILD))/reset NUM_CORES=$(NUM_CORES) \
	  $(SOURCE)flow/check/own_checks.sh

# Sign-off of one level on its built block: the signoff command, which records its figures in runs/signoff.csv, and the
# own checks beside it (their log is BUILD/own_checks.log). Both run to the end, and make fails if either failed.
SIGNOFF_CONFIG := signoff/$(BLOCK)$(if $(VARIANT),_$(VARIANT)).toml
SIGNOFF_CORES ?= $(NUM_CORES)
.PHONY: signoff-build signoff-level
signoff-build: $(FINAL_GDS) $(LAYOUT_PICTURE) $(VIEW_FILES)

signoff-level:
	status=0; \
	  ( $(call TIMED_AS,own-checks$(VARIANT)) $(MAKE) own-checks NUM_CORES=$(SIGNOFF_CORES) > $(BUILD)/own_checks.log 2>&1 ) & \
	  checks=$$!; \
	  $(call TIMED_AS,signoff-run$(VARIANT)) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	  $(if $(VARIANT),$(MAKE) equiv-points NUM_CORES=$(SIGNOFF_CORES) > $(BUILD)/equiv_points.log 2>&1 || status=1;) \
	  wait $$checks || status=1; \
	  cat $(BUILD)/own_checks.log $(if $(VARIANT),$(BUILD)/equiv_points.log); \
	  exit $$status

# Own check that stands in for signoff's equiv on the registers that it leaves undecided on the variant
# (signoff/pending): each is proved on its own from the points that the level's signoff run wrote
EQUIV_POINTS_DIR := $(BUILD)/checks/equiv_points
EQUIV_POINTS := build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/equiv/points.txt
.PHONY: equiv-points
equiv-points: $(FINAL_DATABASE) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_POINTS_DIR)
	mkdir -p $(EQUIV_POINTS_DIR)
	DATABASE=$(FINAL_DATABASE) OUT=$(EQUIV_POINTS_DIR)/final_netlist.txt \
	  openroad -no_init -no_splash -exit flow/eco/netlist_dump.tcl > $(EQUIV_POINTS_DIR)/dump.log
	NETLIST=$(SYNTH_NETLIST) OUT=$(EQUIV_POINTS_DIR)/synth_netlist.txt \
	  openroad -no_init -no_splash -exit flow/eco/netlist_dump.tcl >> $(EQUIV_POINTS_DIR)/dump.log
	NUM_CORES=$(NUM_CORES) python3 flow/check/equiv_points.py $(EQUIV_POINTS) $(EQUIV_POINTS_DIR)/final_netlist.txt \
	  $(EQUIV_POINTS_DIR)/synth_netlist.txt $(EQUIV_POINTS_DIR)/work
