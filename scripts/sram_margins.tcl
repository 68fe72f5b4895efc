source [file join [file dirname [info script]] flat_timing_common.tcl]
set script_name sram_margins
set corner $::env(CORNER)
set level $::env(LEVEL)
set out $::env(OUT)
read_libraries $corner
if {$level eq "mre_top"} {
  read_liberty $::env(SLICE_LIB)
}
read_verilog $out/layout/final.v
link_design $level
read_spef $out/parasitics/[dict get {slow SS fast FF} $corner].spef
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# MEMORIES BY SHAPE
set groups [dict create]
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref]} {
    dict lappend groups $ref $cell
  }
}

# WORST SLACK INTO AND OUT OF EACH SHAPE
# Setup at SS and hold at FF, in ps.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stop "no timed path $args"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
dict for {ref cells} $groups {
  set inputs {}
  set outputs {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set dir [get_property $pin direction]
      if {$dir eq "input" && ![string match *clk* [get_property $pin lib_pin_name]]} { lappend inputs $pin }
    }
  }
  set into [worst -path_delay $kind -to $inputs]
  set outof [worst -path_delay $kind -from $cells]
  puts "sram_margins: $level $corner $ref [llength $cells] macros, into $into ps, out of $outof ps"
}
