source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height [expr {[[$block getDieArea] yMax] / double($units)}]
set centre [expr {$die_width / 2}]

proc centred {count pitch middle offset track} {
  set first [expr {$middle - $pitch * ($count - 1) / 2}]
  return [expr {$offset + $track * round(($first - $offset) / $track)}]
}

# NORTH EDGE
# Clock, reset, scan and the descriptor ingress, centred over the centre
# column, six M5 tracks apart.
set north [concat [bus_bits scan_in 9] rst_n desc_valid [bus_bits desc_data 32] clk \
  [lrange [bus_bits desc_data 64] 32 end] [bus_bits desc_ready 16] scan_en [bus_bits scan_out 9]]
place_edge_pins $north north M5 [centred [llength $north] 0.288 $centre 0.012 0.048] 0.288

# SOUTH EDGE
# Enqueue ports in slice order from the west, five M5 tracks apart.
set south {}
foreach port {0 1 2 3} {
  set south [concat $south enq${port}_valid enq${port}_ready [bus_bits enq${port}_data 64]]
}
place_edge_pins $south south M5 [centred [llength $south] 0.24 $centre 0.012 0.048] 0.24

# WEST EDGE
# APB on M6 over the north-west slice, ten tracks apart, so that its nets
# cross the slice on M6 and M7 to the configuration logic in the north of
# the centre column.
set west [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 16] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
place_edge_pins $west west M6 [centred [llength $west] 0.64 [expr {$die_height - 45}] 0.016 0.064] 0.64
