include $(MRE_ROOT)/flow/common.mk
include $(MRE_ROOT)/flow/sources.mk

# DESIGN
export DESIGN_NAME = mre_top
export VERILOG_FILES = $(addprefix $(RTL_ROOT)/,$(TOP_SOURCES))
export SDC_FILE = $(MRE_ROOT)/constraints/mre_top.sdc
export MACRO_NAMES = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/mre_slice.lef
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The slice is synthesized against its timing view, which makes it a black
# box with the placed slice's ports.
export BLOCK_SLOW_LIBS = $(SLICE_VIEWS)/mre_slice_slow.lib
export BLOCK_FAST_LIBS = $(SLICE_VIEWS)/mre_slice_fast.lib
export BLOCK_TYPICAL_LIBS = $(SLICE_VIEWS)/mre_slice_typical.lib
export ADDITIONAL_GDS = $(SLICE_GDS)

# FLOORPLAN
# Two slice columns and a centre column of 70 um, with 10 um channels
# between them, and two slice rows with a 10 um channel. The core stops
# 1.08 um short of the die edge so that the grid's straps keep clear of
# the pins.
export DIE_AREA = 0 0 262.8 351.27
export CORE_AREA = 1.08 1.08 261.72 350.19
export CENTRE_COLUMN = 96.4 166.4
export FOOTPRINT_TCL = $(MRE_ROOT)/flow/tcl/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(MRE_ROOT)/flow/tcl/macros_top.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(MRE_ROOT)/flow/tcl/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export SCAN_CLOCK_CHAINS = clk {0 1 2 3 4 5 6 7} apb_pclk 8
export SCAN_BLOCK_ORDER = u_slice1 u_slice2 u_slice3 u_slice0
