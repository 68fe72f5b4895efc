include $(MRE_ROOT)/flow/common.mk
include $(MRE_ROOT)/flow/sources.mk

# DESIGN
export DESIGN_NAME = mre_slice
export VERILOG_FILES = $(addprefix $(RTL_ROOT)/,$(SLICE_SOURCES))
export SDC_FILE = $(MRE_ROOT)/constraints/mre_slice.sdc
export MACRO_NAMES = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
# The rails stop 1.08 um short of the die edge, so that only the M5 straps
# become supply pins.
export CORE_AREA = 1.08 1.08 $(shell echo '$(SLICE_WIDTH) - 1.08' | bc) $(shell echo '$(SLICE_HEIGHT) - 1.08' | bc)
export FOOTPRINT_TCL = $(MRE_ROOT)/flow/tcl/pins_slice.tcl
export MACRO_PLACEMENT_TCL = $(MRE_ROOT)/flow/tcl/macros_slice.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(MRE_ROOT)/flow/tcl/pdn_slice.tcl
# M5 strap pitch and offset of each rail (flow/tcl/pdn_slice.tcl). A pitch
# of 2.7 um overflowed at global route on the frozen outline (runs/r14), and
# so did strap pairs added at the memory edges (runs/r19).
export SLICE_STRAP_PITCH ?= 5.4
export SLICE_STRAP_OFFSET ?= auto
export SLICE_ROW_END_LIMIT ?= 1.0
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CLOCK_CHAINS = clk {0 1 2 3 4 5 6 7}
