source $::env(SCRIPTS_DIR)/load.tcl

# TIMING VIEW
# The view is written without the ports' driving cell, which the tool would
# otherwise count into every arc, and with one corner loaded.
set source $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set sdc [open $::env(RESULTS_DIR)/$source.sdc]
set view_sdc [open $::env(RESULTS_DIR)/view_$corner.sdc w]
foreach line [split [read $sdc] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $sdc
close $view_sdc

load_design $source.odb view_$corner.sdc
if {[string index $source 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # Clock wires are estimated on M5, as the clock stage does, which keeps
  # an unrouted slice's insertion delay within 6 ps of the routed one's.
  # With the platform's clock RC the clock tree stage's view came 18 ps
  # later at SS (runs/r32).
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
