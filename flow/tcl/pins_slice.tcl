source [file join [file dirname [info script]] pins.tcl]

# PIN EDGE
# Every pin is on the east edge, which faces the top's centre column once
# the slice is placed (mirrored on the east side of the die). Configuration
# writes come first from the north, requests and results sit beside the
# clock in the middle, and read data follows to the south.
set pins [concat \
  [bus_bits scan_in 8] \
  cfg_valid cfg_write [bus_bits cfg_space 2] [bus_bits cfg_addr 9] [bus_bits cfg_wdata 64] \
  rst_n scan_en req_valid [bus_bits req_flow 9] [bus_bits req_sub 7] clk \
  [bus_bits req_length 14] [bus_bits req_class 4] res_valid [bus_bits res_color 2] \
  cfg_rvalid [bus_bits cfg_rdata 64] \
  [bus_bits scan_out 8]]

# Twelve M4 tracks between pins, centred on the edge.
set pitch 0.576
set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set first [expr {$die_height / 2 + $pitch * ([llength $pins] - 1) / 2}]
set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
place_edge_pins $pins east M4 $first -$pitch
