# Dauphin-HOPT build: ORFS synthesis, then our own OpenROAD stages in flow/

BUILD ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

include flow/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export PLATFORM_DIR

export TMPDIR = /tmp

SDC_FILES = $(wildcard constraints/*.sdc)
SHARED = flow/config.mk flow/open.tcl flow/layer_rc.tcl flow/checks.tcl flow/make_tracks.tcl $(SDC_FILES) \
    signoff/hopt_chip.limits.toml
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAGE = flow/stage.sh

# One OpenROAD stage: reads $(BUILD)/INPUT.odb, runs flow/SCRIPT and writes $(BUILD)/OUTPUT.odb
define openroad_stage
	@mkdir -p $(BUILD)/logs
	STAGE_INPUT=$(BUILD)/$(2).odb STAGE_OUTPUT=$(BUILD)/$(1).odb $(STAGE) $(BUILD)/$(1).odb \
	    "flow/$(3) $(SHARED) $(BUILD)/$(2).odb" \
	    openroad -no_init -exit -threads $(NUM_CORES) -log $(BUILD)/logs/$(1).log flow/$(3)
endef

.PHONY: synth floorplan place

synth:
	@mkdir -p $(BUILD)/logs
	$(STAGE) $(BUILD)/1_synth.odb "$(RTL_FILES) flow/config.mk" \
	    sh -c 'rm -rf $(ORFS_WORK) && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	        RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) synth > $(BUILD)/logs/1_synth.log 2>&1 && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	    cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/ && \
	    cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt'

floorplan: synth
	$(call openroad_stage,2_1_padring,1_synth,padring.tcl)
	$(call openroad_stage,2_2_floorplan,2_1_padring,floorplan.tcl)
	$(call openroad_stage,2_3_scan,2_2_floorplan,scan_replace.tcl)
	$(call openroad_stage,2_4_grid,2_3_scan,grid.tcl)

place: floorplan
	$(call openroad_stage,3_1_global,2_4_grid,global_place.tcl)
	$(call openroad_stage,3_2_chains,3_1_global,scan_stitch.tcl)
	$(call openroad_stage,3_3_placed,3_2_chains,detail_place.tcl)

.PHONY: check-floorplan check-floorplan-fails early ci

check-floorplan: place
	DATABASE=$(BUILD)/3_3_placed.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must reject a placed database with an SRAM turned to R180, a cell in a halo, a row and a cell in a
# strip beside a two-port SRAM, and signals allowed onto TopMetal2
check-floorplan-fails: place
	@mkdir -p $(BUILD)/tests
	DATABASE=$(BUILD)/3_3_placed.odb BAD_DATABASE=$(BUILD)/tests/bad_floorplan.odb \
	    openroad -no_init -exit tests/cases/bad_floorplan.tcl > $(BUILD)/tests/bad_floorplan_build.log
	! DATABASE=$(BUILD)/tests/bad_floorplan.odb MAX_ROUTING_LAYER=TopMetal2 \
	    openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(BUILD)/tests/bad_floorplan.log 2>&1
	grep "is in R180, not R0 or MX" $(BUILD)/tests/bad_floorplan.log
	grep "cells lie inside a macro halo" $(BUILD)/tests/bad_floorplan.log
	grep "signals may route up to TopMetal2" $(BUILD)/tests/bad_floorplan.log
	grep "1 rows reach into the strips beside the two-port SRAMs" $(BUILD)/tests/bad_floorplan.log
	grep "1 cells lie in the strips beside the two-port SRAMs" $(BUILD)/tests/bad_floorplan.log

early: place
	signoff run signoff/hopt_chip.toml --early $(BUILD)/3_3_placed.odb --out build/signoff-early

include flow/backend.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/bench_cases.mk
include scripts/power.mk

.PHONY: signoff signoff-own model-test core-test

# Reference model and core latency, outside sign-off
model-test:
	$(MAKE) -C model test

core-test:
	$(MAKE) -C tests/core

# Continuous integration: sign-off's function checks, the flow through placement with its checks, the early
# sign-off run, each of our own checks on a bad input, and the bench cases with a planted fault. The three groups
# share no build folder and run side by side: the function checks take about 15 minutes and the flow to
# placement about 12.
.PHONY: ci-function ci-tests ci-flow

ci:
	$(MAKE) -j3 --output-sync=target ci-function ci-tests ci-flow

ci-function:
	signoff run signoff/hopt_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# The eight bench cases with a planted fault in CI each build their own bench, four at a time
ci-tests:
	$(MAKE) model-test core-test check-four-state-rtl
	$(MAKE) -j4 bench-cases-fail NUM_CORES=1

# The checks on bad inputs read the placed database without naming it as a prerequisite, so this group runs in order
ci-flow:
	$(MAKE) -j1 check-floorplan check-floorplan-fails early checks-fail

# Sign-off from a clean checkout: the layout to GDS, one recorded signoff run with our own checks beside it on
# their own cores, then the supply checks, which read signoff's currents. Every part runs when another fails, so
# that one run reports every miss.
SIGNOFF_CPUS ?= 0-12
OWN_CPUS ?= 13-14

signoff: gds
	status=0; \
	taskset -c $(OWN_CPUS) $(MAKE) -k signoff-own NUM_CORES=2 BACKEND_CORES=2 BACKEND_CPUS=$(OWN_CPUS) \
	    HANDOFF_CPUS=$(OWN_CPUS) > build/signoff-own.log 2>&1 & own=$$!; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/hopt_chip.toml --record || status=1; \
	$(MAKE) -k check-em supply-maps || status=1; \
	wait $$own || { status=1; echo "own checks failed: see build/signoff-own.log"; }; \
	tail -n 40 build/signoff-own.log; \
	exit $$status

signoff-own: check-four-state check-utilization check-clock-trunk check-scan handoff-checks core-test routed-picture
