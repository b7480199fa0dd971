# Settings for ORFS synthesis and for our own stages in this folder

export DESIGN_NAME = hopt_chip
export DESIGN_NICKNAME = hopt_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/hopt_chip_flow.sdc

# Macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef $(IO_DIR)/lef/bondpad_70x70.lef \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(IO_DIR)/gds/sg13g2_io.gds $(IO_DIR)/gds/bondpad_70x70.gds \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IO_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(IO_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis
# Mapping uses the slow corner, where setup is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# ABC otherwise takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# hopt_core stays a module, so its tied-low scan outputs reach the pad-side muxes as nets that the scan stitching can take over.
# Inside it, flattened names keep / between levels, as the hierarchy had them.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = hopt_core
export SYNTH_HIER_SEPARATOR = /

# The area script maps for delay on this kit and gives faster logic than the default one.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1
