project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = scdma_demod
export PLATFORM = ihp-sg13g2

# sources in the order that design.json gives
export VERILOG_FILES = $(addprefix $(project_root)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_root)/design.json))

# the mode files source their neighbours from here, since the flow reads a copy of the entry file
export SDC_FILE = $(project_root)/constraints/func.sdc
export CONSTRAINTS_DIR = $(project_root)/constraints

# kit views
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
io_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
sram_macros = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# the pads are instantiated in the RTL, so the platform must not add its own copies of their views
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(foreach macro,$(sram_macros),$(sram_dir)/lef/$(macro).lef) \
  $(io_dir)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(io_dir)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_typ_1p20V_25C.lib) \
  $(io_dir)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(sram_macros),$(sram_dir)/lib/$(macro)_fast_1p32V_m55C.lib) \
  $(io_dir)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_GDS = $(foreach macro,$(sram_macros),$(sram_dir)/gds/$(macro).gds) \
  $(io_dir)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# the flow repairs timing at the slow and fast corners that sign-off judges
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7512

# Without -nordff, memory_dff folds the despread control's code table address register into the table's read
# port, and the flops that memory_map rebuilds from it have no name, which left seven registers of the RTL
# comparison unmatched (route-8).
export SYNTH_ARGS = -nordff

# abc would otherwise take input pads for buffers. The platform appends its own list, which bars
# the latch clock gates from mapping but leaves the gates instantiated in the RTL in place.
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
export REMOVE_ABC_BUFFERS = 1
