# Back end: clock trees, routing and the streamed layout, each stage in $(BACKEND) from the placed database

BACKEND ?= build/backend
BACKEND_CORES ?= 14
BACKEND_CPUS ?= 0-13

# Clock tree
# The library's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
# Buffers every 400 um gave 1 ns less insertion than every 100 um, at the same skew.
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 400 -buf_list {$(CTS_BUFFERS)} -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none \
    -macro_clustering_size 2 -macro_clustering_max_diameter 100

# The ECO stages read the routed database's parasitics for each corner from here
export ECO_SPEF = $(BACKEND)/5_3_route_CORNER.spef
export RESIDUAL_SPEF = $(BACKEND)/5_4_eco_CORNER.spef
export FINAL_SPEF = $(BACKEND)/5_5_eco_residual_CORNER.spef

# The last ECO round also judges the typical corner, where sign-off holds clock pins and macro inputs to their
# tightest slew
export TYP_LIB_FILES = $(IO_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Hold is repaired to this margin at the fast corner, setup at the slow corner to none
export HOLD_MARGIN = 0.04

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ANTENNA_CELL = sg13g2_antennanp

# The settings above go into a file of their own, so that a stage reruns when they change and not when a
# recipe of this file does.
BACKEND_SETTINGS = $(BACKEND)/settings.txt
BACKEND_SHARED = $(BACKEND_SETTINGS) flow/backend_open.tcl flow/report.tcl flow/route_layers.tcl flow/config.mk flow/open.tcl flow/layer_rc.tcl flow/make_tracks.tcl $(SDC_FILES)

# One OpenROAD stage of the back end: reads $(BACKEND)/INPUT.odb, runs flow/SCRIPT and writes $(BACKEND)/OUTPUT.odb
define backend_stage
	@mkdir -p $(BACKEND)/logs
	STAGE_INPUT=$(BACKEND)/$(2).odb STAGE_OUTPUT=$(BACKEND)/$(1).odb BACKEND=$(BACKEND) $(STAGE) $(BACKEND)/$(1).odb \
	    "flow/$(3) $(BACKEND_SHARED) $(BACKEND)/$(2).odb $(4)" \
	    taskset -c $(BACKEND_CPUS) \
	    openroad -no_init -exit -threads $(BACKEND_CORES) -log $(BACKEND)/logs/$(1).log flow/$(3)
endef

.PHONY: cts route eco gds

cts: place
	@mkdir -p $(BACKEND)
	@printf '%s\n' "CTS_BUFFERS=$(CTS_BUFFERS)" "CTS_ARGS=$(CTS_ARGS)" "HOLD_MARGIN=$(HOLD_MARGIN)" \
	    "FILL_CELLS=$(FILL_CELLS)" "ANTENNA_CELL=$(ANTENNA_CELL)" > $(BACKEND_SETTINGS)
	$(STAGE) $(BACKEND)/3_3_placed.odb "$(BUILD)/3_3_placed.odb" cp $(BUILD)/3_3_placed.odb $(BACKEND)/3_3_placed.odb
	$(call backend_stage,4_cts,3_3_placed,cts.tcl)

route: cts
	$(call backend_stage,5_1_global_route,4_cts,global_route.tcl)
	$(call backend_stage,5_2_detail_route,5_1_global_route,detail_route.tcl)
	$(call backend_stage,5_3_route,5_2_detail_route,route_finish.tcl)

# Timing ECO on the routed database, from its extracted parasitics
eco: route
	$(STAGE) $(BACKEND)/5_3_route.spef "flow/extract.tcl $(BACKEND_SHARED) $(BACKEND)/5_3_route.odb" \
	    sh -c 'STAGE_INPUT=$(BACKEND)/5_3_route.odb SPEF_OUTPUT=$(BACKEND)/5_3_route.spef taskset -c $(BACKEND_CPUS) \
	        openroad -no_init -exit -threads $(BACKEND_CORES) -log $(BACKEND)/logs/5_3_extract.log flow/extract.tcl'
	$(call backend_stage,5_4_eco,5_3_route,eco.tcl,flow/antenna_rounds.tcl $(BACKEND)/5_3_route.spef)
	$(STAGE) $(BACKEND)/5_4_eco.spef "flow/extract.tcl $(BACKEND_SHARED) $(BACKEND)/5_4_eco.odb" \
	    sh -c 'STAGE_INPUT=$(BACKEND)/5_4_eco.odb SPEF_OUTPUT=$(BACKEND)/5_4_eco.spef ECO_SPEF=$(RESIDUAL_SPEF) \
	        taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_CORES) -log $(BACKEND)/logs/5_4_extract.log \
	        flow/extract.tcl'
	$(call backend_stage,5_5_eco_residual,5_4_eco,eco_residual.tcl,flow/antenna_rounds.tcl $(BACKEND)/5_4_eco.spef)
	$(STAGE) $(BACKEND)/5_5_eco_residual.spef "flow/extract.tcl $(BACKEND_SHARED) $(BACKEND)/5_5_eco_residual.odb" \
	    sh -c 'CORNERS="slow typ fast" STAGE_INPUT=$(BACKEND)/5_5_eco_residual.odb \
	        SPEF_OUTPUT=$(BACKEND)/5_5_eco_residual.spef ECO_SPEF=$(FINAL_SPEF) \
	        taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_CORES) \
	        -log $(BACKEND)/logs/5_5_extract.log flow/extract.tcl'
	$(call backend_stage,5_6_eco_final,5_5_eco_residual,eco_final.tcl,flow/antenna_rounds.tcl $(BACKEND)/5_5_eco_residual.spef)

# Layout stream
# The seal ring generator takes the die's height as its width. Fill goes into the stream alone. The kit's own
# fill script places the metal and top metal squares. flow/layout_fill.py then places Activ and GatPoly in tiles
# around the cells' outlines, and metal strips between the routes where a layer stays below 30%. The kit's
# Activ fill is left out, because it flattens every cell and does not finish on this die.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
KLAYOUT = taskset -c $(BACKEND_CPUS) klayout
STREAM_GDS = $(GDS_FILES)

gds: eco
	$(call backend_stage,6_final,5_6_eco_final,finish.tcl,flow/pad_ports.tcl)
	$(STAGE) $(BACKEND)/6_forwarded_clock.log "$(BACKEND)/6_final.odb flow/forwarded_clock.tcl" sh -c '\
	    for corner in slow fast; do \
	        CORNERS=$$corner STAGE_INPUT=$(BACKEND)/6_final.odb SPEF_FILE=$(BACKEND)/6_final.spef \
	        taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_CORES) flow/forwarded_clock.tcl || exit 1; \
	    done > $(BACKEND)/6_forwarded_clock.log 2>&1'
	$(STAGE) $(BACKEND)/klayout.lyt "$(BACKEND)/6_final.odb flow/backend.mk" \
	    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	        --output $(BACKEND)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	        --reference-dir $(BACKEND) --map-files $(PLATFORM_DIR)/sg13g2.map
	$(STAGE) $(BACKEND)/sealring.gds "$(BACKEND)/6_final.odb flow/backend.mk" sh -c '\
	    set -- $$(awk "/^DIEAREA/ {print \$$7 / 1000, \$$8 / 1000; exit}" $(BACKEND)/6_final.def) && \
	    $(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	        -rd width=$$2 -rd height=$$1 -rd output=$(BACKEND)/sealring.gds > $(BACKEND)/logs/6_sealring.log 2>&1'
	$(STAGE) $(BACKEND)/6_1_merged.gds "$(BACKEND)/6_final.odb $(BACKEND)/klayout.lyt $(BACKEND)/sealring.gds" \
	    $(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BACKEND)/6_final.def \
	        -rd in_files="$(STREAM_GDS)" -rd seal_file=$(BACKEND)/sealring.gds \
	        -rd out_file=$(BACKEND)/6_1_merged.gds -rd tech_file=$(BACKEND)/klayout.lyt \
	        -rd layer_map= \
	        -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND)/logs/6_1_merge.log 2>&1
	$(STAGE) $(BACKEND)/6_2_metal_fill.gds "$(BACKEND)/6_1_merged.gds" sh -c '\
	    $(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	        -rd output_file=$(BACKEND)/6_2_metal_fill.gds -rd no_activ $(BACKEND)/6_1_merged.gds \
	        > $(BACKEND)/logs/6_2_metal_fill.log 2>&1'
	$(STAGE) $(BACKEND)/6_final.gds "$(BACKEND)/6_2_metal_fill.gds flow/layout_fill.py" \
	    $(KLAYOUT) -zz -rd input=$(BACKEND)/6_2_metal_fill.gds -rd output=$(BACKEND)/6_final.gds \
	        -r flow/layout_fill.py > $(BACKEND)/logs/6_3_layout_fill.log 2>&1
