# REPORTS
# The flow's own timing reports replace the stock metrics, which cost
# half a minute a stage.
export SKIP_REPORT_METRICS = 1

# LIBRARIES
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export POST_SYNTH_TCL = $(MRE_ROOT)/flow/tcl/setup.tcl

# FLOORPLAN
# The slice's outline is the frozen one, fixed from the routed slice's cell
# area at 56% and 2:1 (scripts/slice_outline.tcl, runs/r07); the die adds a
# 1.08 um ring. The top is drawn around four slices. The hand-offs of
# runs/r16 and runs/r17 were built on the earlier 86.4 x 170.64 um slice
# (SLICE_WIDTH = 86.4, SLICE_HEIGHT = 170.64, SLICE_STRAP_OFFSET = 0.3).
export SLICE_WIDTH ?= 83.808
export SLICE_HEIGHT ?= 166.32
export POST_FLOORPLAN_TCL = $(MRE_ROOT)/flow/tcl/scan_insert.tcl
export MIN_ROUTING_LAYER = M2

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(MRE_ROOT)/flow/tcl/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MRE_ROOT)/flow/tcl/supplies.tcl

# CLOCK TREE
# LVT BUFx12 drives the tree, estimated on M5 (flow/tcl/clock_prepare.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MRE_ROOT)/flow/tcl/clock_prepare.tcl
export POST_CTS_TCL = $(MRE_ROOT)/flow/tcl/clock.tcl
export MRE_SDC_FILE = $(SDC_FILE)

# The SDC's 8 ps of hold uncertainty comes on top of this margin.
export HOLD_SLACK_MARGIN = 8

# VIEWS
# Only the timing views of the slice and sign-off's typical corner use these.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4

# FINISH
export PRE_FINAL_REPORT_TCL = $(MRE_ROOT)/flow/tcl/final_report.tcl
