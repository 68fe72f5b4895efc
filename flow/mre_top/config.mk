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
# between them, and two slice rows with a 10 um channel, rounded down to
# whole rows. The core stops 1.08 um short of the die edge so that the
# grid's straps keep clear of the pins.
top_width := $(shell echo '2 * $(SLICE_WIDTH) + 90' | bc)
top_height := $(shell echo 'rows = (2 * $(SLICE_HEIGHT) + 10) / 0.27; scale = 2; rows * 0.27' | bc)
export DIE_AREA = 0 0 $(top_width) $(top_height)
export CORE_AREA = 1.08 1.08 $(shell echo '$(top_width) - 1.08' | bc) $(shell echo '$(top_height) - 1.08' | bc)
export CENTRE_COLUMN = $(shell echo '$(SLICE_WIDTH) + 10' | bc) $(shell echo '$(SLICE_WIDTH) + 80' | bc)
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
# The chains cross clock-gate branches whose latencies spread by up to
# 375 ps, and 4,963 of 6,317 links crossed one, which took 9,591 hold
# buffers. They now keep to one branch at a time, with a lockup latch at
# each change (flow/tcl/scan_stitch.tcl).
export SCAN_LOCKUP = DLLx1_ASAP7_75t_L

# CLOCK TREE
# The tree builder clustered the slices' clock pins with the clock gates in
# groups of four across the whole die, so one leaf drove slices 2 and 3
# over 45.5 fF of wire and their root buffers saw 181 ps of slew at FF.
# The derate on that shared wire cost 8.6 ps of hold inside a slice in
# flat timing. Macro sinks now cluster only within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20

# Gated branches and slices that the tree clocks early are delayed to the
# free registers' mean before the repair (flow/tcl/clock_balance.tcl).
export POST_CTS_TCL = $(MRE_ROOT)/flow/tcl/clock_balance.tcl
export CLOCK_BALANCE_MARGIN = 20
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(MRE_ROOT)/flow/tcl/global_route_top.tcl
