# Back end: clock trees, routing and the streamed layout, each stage in $(BACKEND) from the placed database

BACKEND ?= build/backend
BACKEND_CORES ?= 8
BACKEND_CPUS ?= 0-7

# Clock tree
# The library's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none

# Hold is repaired to this margin at the fast corner, setup at the slow corner to none
export HOLD_MARGIN = 0.04

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ANTENNA_CELL = sg13g2_antennanp

BACKEND_SHARED = flow/backend.mk flow/config.mk flow/open.tcl flow/make_tracks.tcl $(SDC_FILES)

# One OpenROAD stage of the back end: reads $(BACKEND)/INPUT.odb, runs flow/SCRIPT and writes $(BACKEND)/OUTPUT.odb
define backend_stage
	@mkdir -p $(BACKEND)/logs
	STAGE_INPUT=$(BACKEND)/$(2).odb STAGE_OUTPUT=$(BACKEND)/$(1).odb BACKEND=$(BACKEND) $(STAGE) $(BACKEND)/$(1).odb \
	    "flow/$(3) $(BACKEND_SHARED) $(BACKEND)/$(2).odb" \
	    taskset -c $(BACKEND_CPUS) \
	    openroad -no_init -exit -threads $(BACKEND_CORES) -log $(BACKEND)/logs/$(1).log flow/$(3)
endef

.PHONY: cts route gds

cts: place
	@mkdir -p $(BACKEND)
	$(STAGE) $(BACKEND)/3_3_placed.odb "$(BUILD)/3_3_placed.odb" cp $(BUILD)/3_3_placed.odb $(BACKEND)/3_3_placed.odb
	$(call backend_stage,4_cts,3_3_placed,cts.tcl)
