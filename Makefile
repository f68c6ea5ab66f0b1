# Laatzen-GPC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BLOCK := gpc
BUILD := build/$(BLOCK)
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BLOCK_DIR := flow/$(BLOCK)
NUM_CORES := 8
export NUM_CORES

# Empty keeps the RTL's default; the trial synthesis sets it
NUM_ENGINES ?=

# Empty for release 2.0; a variant's stages run in a make of their own (flow/make/stall.mk)
VARIANT ?=
SOURCE := $(if $(VARIANT),build/gpc_$(VARIANT)/src/)

RTL_FILES := $(addprefix $(SOURCE),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE)design.json"))["files"]))'))
# Every tool run of the flow appends its target, wall time and peak memory to build/times.txt
TIMED_AS = /usr/bin/time -a -o build/times.txt -f '$(1) %e s %M kB'
TIMED = $(call TIMED_AS,$(notdir $@))
OPENROAD = $(TIMED) openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TOOLS := $(shell yosys -V; openroad -version)

SYNTH_NETLIST := $(BUILD)/synth/$(BLOCK)_synth.v
FLOOR_DATABASE := $(BUILD)/floorplan/$(BLOCK)_floorplan.odb
GLOBAL_DATABASE := $(BUILD)/place/$(BLOCK)_global.odb
PLACED_DATABASE := $(BUILD)/place/$(BLOCK)_placed.odb
SCAN_CHAIN_FILE := $(BUILD)/place/scan_chains.txt

.PHONY: synth floorplan global-place place reports check-floorplan flow-ci signoff-early trial FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOOR_DATABASE)
global-place: $(GLOBAL_DATABASE)
place: $(PLACED_DATABASE)

# Stamps
# A stage reruns only when the content of its inputs changes: its stamp holds their hash and is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIBRARY := flow/lib/common.tcl flow/lib/platform.tcl flow/lib/scan.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl $(FLOW_BLOCK_DIR)/setup.tcl
FLOOR_INPUTS := $(SYNTH_NETLIST) $(FLOW_LIBRARY) flow/lib/floorplan_stage.tcl $(FLOW_BLOCK_DIR)/setup.tcl \
  $(FLOW_BLOCK_DIR)/floorplan.tcl constraints/gpc_func.sdc
GLOBAL_INPUTS := $(FLOOR_DATABASE) $(FLOW_LIBRARY) flow/lib/global_place.tcl $(FLOW_BLOCK_DIR)/setup.tcl \
  constraints/gpc_func.sdc
PLACED_INPUTS := $(GLOBAL_DATABASE) $(FLOW_LIBRARY) flow/lib/paths.tcl flow/lib/detail_place.tcl \
  $(FLOW_BLOCK_DIR)/setup.tcl constraints/gpc_func.sdc

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(NUM_ENGINES) $(TOOLS))
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOOR_INPUTS),$(TOOLS))
$(BUILD)/place/global_inputs.sha256: $(FLOOR_DATABASE) FORCE
	$(call stamp,$(GLOBAL_INPUTS),$(TOOLS))
$(BUILD)/place/placed_inputs.sha256: $(GLOBAL_DATABASE) FORCE
	$(call stamp,$(PLACED_INPUTS),$(TOOLS))

# Synthesis
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES))" \
	  SYNTH_FLATTEN=1 SYNTH_NETLIST=$@ $(TIMED) yosys -c flow/lib/synth.tcl > $(@D)/synth.log

# Floorplan, scan swap, taps, grid and ports
$(FLOOR_DATABASE): $(BUILD)/floorplan/inputs.sha256
	SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/floorplan_stage.tcl > $(@D)/floorplan.log

# Global placement and scan stitching
$(GLOBAL_DATABASE): $(BUILD)/place/global_inputs.sha256
	FLOOR_DATABASE=$(FLOOR_DATABASE) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/global_place.tcl > $(@D)/global_place.log

# Electrical repair and detailed placement
$(PLACED_DATABASE): $(BUILD)/place/placed_inputs.sha256
	GLOBAL_DATABASE=$(GLOBAL_DATABASE) STAGE_REPORTS=$(BUILD)/place/reports STAGE_DATABASE=$@ \
	  $(OPENROAD) flow/lib/detail_place.tcl > $(@D)/detail_place.log

# Reports and checks on the placed database
reports: $(PLACED_DATABASE)
	DATABASE=$(PLACED_DATABASE) $(OPENROAD) flow/report/bank_to_engine.tcl | tee $(BUILD)/place/bank_to_engine.txt

check-floorplan: $(PLACED_DATABASE)
	DATABASE=$(PLACED_DATABASE) $(OPENROAD) flow/check/floorplan_targets.tcl

# Through global placement, with the floorplan and scan targets held
flow-ci: $(GLOBAL_DATABASE)
	DATABASE=$(GLOBAL_DATABASE) $(OPENROAD) flow/check/floorplan_targets.tcl

signoff-early: $(PLACED_DATABASE)
	signoff run signoff/gpc.toml -j $(NUM_CORES) --early $(PLACED_DATABASE) --out $(BUILD)/signoff_early

# Trial synthesis at one and two engines, with the hierarchy kept for counts per unit
TRIAL_COUNTS := build/trial/engines_1/counts.txt build/trial/engines_2/counts.txt
.PRECIOUS: build/trial/engines_%/$(BLOCK)_trial.v
trial: $(TRIAL_COUNTS)
	paste $(TRIAL_COUNTS)

build/trial/engines_%/counts.txt: build/trial/engines_%/$(BLOCK)_trial.v flow/report/trial_counts.tcl
	TRIAL_NETLIST=$< TRIAL_COUNTS=$@ yosys -q -c flow/report/trial_counts.tcl > $(@D)/counts.log

build/trial/engines_%/$(BLOCK)_trial.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS=NUM_ENGINES=$* SYNTH_FLATTEN=0 SYNTH_NETLIST=$@ \
	  yosys -c flow/lib/synth.tcl > $(@D)/synth.log

include flow/make/back_end.mk
include flow/make/handoff.mk
include flow/make/stall.mk

# Continuous integration
# The function checks and the flow through global placement run side by side.
ENGINE_FILES := $(filter rtl/gpc_engine%,$(RTL_FILES))

.PHONY: ci ci-function ci-flow test-model test-engine bench

ci:
	$(MAKE) -j2 ci-function ci-flow

# Release 2.1's function checks run beside release 2.0's, on the patched copy
ci-function: test-model test-engine stall-source
	cd $(STALL_SOURCE) && python3 tests/model/test_model.py
	status=0; \
	  signoff run signoff/$(BLOCK)_stall.toml -j 4 --only design,bench,coverage,mutants --out build/ci/function_stall \
	    > build/ci_function_stall.log 2>&1 & stall=$$!; \
	  signoff run signoff/$(BLOCK).toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function || status=1; \
	  wait $$stall || status=1; \
	  cat build/ci_function_stall.log; \
	  exit $$status

# The flow half takes the 7 cores that the function half leaves, in a build dir of its own thread count
CI_FLOW_CORES := 7
ci-flow:
	$(MAKE) flow-ci NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/$(BLOCK).toml -j $(CI_FLOW_CORES) --early $(GLOBAL_DATABASE) --out build/ci/early

test-model:
	python3 tests/model/test_model.py

test-engine:
	mkdir -p build/engine_unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module gpc_engine_tb -j 4 \
	  --Mdir build/engine_unit $(ENGINE_FILES) tests/unit/gpc_engine_tb.sv > build/engine_unit/build.log
	build/engine_unit/Vgpc_engine_tb

bench:
	signoff run signoff/$(BLOCK).toml -j 4 --only lock,design,bench --out build/signoff/bench
include flow/make/checks.mk
