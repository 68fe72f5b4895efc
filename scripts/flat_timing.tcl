source [file join [file dirname [info script]] flat_timing_common.tcl]
set script_name "flat_timing"

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spefs $::env(FLAT_SLICE_SPEF)

foreach path [list $top_netlist $slice_netlist $top_spef {*}$slice_spefs] {
  require $path
}
if {[llength $slice_spefs] ni {1 4}} {
  stop "FLAT_SLICE_SPEF names [llength $slice_spefs] files, not one or one for each slice"
}
if {$mode ni {func shift} || $corner ni {slow fast}} {
  stop "mode $mode or corner $corner unknown"
}
set script_name "flat_timing: $mode $corner"

set parasitics [parasitics_kind [list $top_spef {*}$slice_spefs]]
if {[info exists ::env(FLAT_CLOCKS)]} {
  set clocks $::env(FLAT_CLOCKS)
} else {
  set clocks [expr {$parasitics eq "extracted" ? "propagated" : "ideal"}]
}
puts "flat_timing: mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"

read_libraries $corner

# NETLISTS
reading [file tail $slice_netlist] [list read_verilog $slice_netlist]
reading [file tail $top_netlist] [list read_verilog $top_netlist]
reading "link mre_top" {link_design mre_top}
check_link 1
set slice_cells [llength [get_cells u_slice0/*]]
puts [format "linked: %d cells at the top and %d in each slice" [expr {[llength [get_cells *]] - [llength $slices]}] $slice_cells]

# PARASITICS
reading [file tail $top_spef] [list read_spef $top_spef]
foreach slice $slices index {0 1 2 3} {
  set path [lindex $slice_spefs [expr {[llength $slice_spefs] == 1 ? 0 : $index}]]
  reading "[file tail $path] for $slice" [list read_spef -path $slice $path]
}
lassign [unannotated_drivers] unannotated loaded partial
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads [lrange $loaded 0 2]; $partial annotated in part"
if {$parasitics eq "extracted" && [llength $loaded] + $partial > 0} {
  fail "[llength $loaded] driven nets have no extracted parasitics and $partial have them only in part"
}

# CONSTRAINTS
# The top's SDC of the mode is read as sign-off reads it. Once the trees
# are built the clocks are propagated first.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc $root/constraints/mre_top.$mode.sdc
require $sdc

# The SDC counts the port budgets from the register nearest the mean clock
# arrival. The ports are budgeted against the top as integrated, the way the
# top's sign-off times it with the slices and memories as abstracts, so
# all_registers gives only the top's own registers while the SDC is read.
# Flat, the slices' 29,000 registers pull that reference 40 to 75 ps early,
# and every input hold budget with it.
proc top_register {pin} {
  if {[lindex [split [get_full_name $pin] /] 0] in $::slices} {
    return 0
  }
  return [expr {![get_property [get_property [$pin instance] liberty_cell] is_memory]}]
}

rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  return [lmap pin $found { if {![top_register $pin]} continue; set pin }]
}
reading [file tail $sdc] [list read_sdc $sdc]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set top_latencies [expr {$clocks eq "propagated" ? [::clock_arrival::latencies] : {}}]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# Only the top's SDC is read, so the slices' memories get here the 10%
# derate that the slice's own SDC gives them for a typical-only view.
set slice_memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late 1.10 -cell_delay $slice_memories

# PORT BUDGET REFERENCE
proc mean_latency {latencies clock} {
  if {![dict exists $latencies $clock]} {
    return [list 0 0.0]
  }
  set times [lmap corners [dict values [dict get $latencies $clock]] { lindex $corners 1 }]
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

if {$clocks eq "propagated"} {
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    fail "the SDC chose no reference pin for the port budgets"
  } else {
    set every_latency [::clock_arrival::latencies]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    lassign [mean_latency $top_latencies $clock] top_count top_mean
    lassign [mean_latency $every_latency $clock] every_count every_mean
    set arrival [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock] 1]
    puts [format "port budget reference of %s: %s at %s ps, mean %s ps over %d top registers, %s ps over all %d" \
            $clock $label [ps $arrival] [ps $top_mean] $top_count [ps $every_mean] $every_count]
    if {![top_register $pin]} {
      fail "the port budgets of $clock count from $label, which is not a register of the top"
    }
  }
}

# UNCLOCKED REGISTERS AND UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed {unclocked {} unconstrained {}}
set listing ""
foreach line [split $text \n] {
  if {[regexp {unclocked register} $line]} {
    set listing unclocked
  } elseif {[regexp {unconstrained endpoints?\.} $line]} {
    set listing unconstrained
  } elseif {[regexp {^Warning} $line]} {
    set listing ""
  } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $listing $name
  }
}
set unclocked [dict get $listed unclocked]
puts "unclocked register clock pins: [llength $unclocked] [lrange $unclocked 0 2]"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no clock"
}

# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked port times, such as a reset synchronizer's first stage. Those
# are counted apart.
set unconstrained 0
set examples {}
set bounded 0
foreach endpoint [dict get $listed unconstrained] {
  set object [sta::find_pin $endpoint]
  if {$object eq "NULL"} {
    set object [get_ports -quiet $endpoint]
  }
  set ends {}
  if {[llength $object] && $object ne "NULL"} {
    set ends [find_timing_paths -to $object -path_delay max]
  }
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    incr bounded
    continue
  }
  incr unconstrained
  if {[llength $examples] < 3} {
    lappend examples $endpoint
  }
}
if {$bounded} {
  puts "unconstrained endpoints: $bounded timed by a set_max_delay alone"
}
puts "unconstrained endpoints: $unconstrained [lrange $examples 0 2]"
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints"
}

# SLACK
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
# With no path timed OpenSTA gives a slack of 1e30 s.
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
  if {abs($slack) > 1e6} {
    fail "no $check path timed"
  }
}
puts "RESULT $mode $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns"

# PATHS ACROSS A SLICE BOUNDARY
set boundary [get_pins -quiet [lmap slice $slices { string cat $slice /* }]]
if {![llength $boundary]} {
  stop "no pins on the slices' boundary"
}

# The levels that a path passes through, in order (top > u_slice2).
proc levels {pins} {
  set found {}
  foreach pin $pins {
    set level top
    regexp {^(u_slice\d)/} [get_full_name $pin] -> level
    if {[lindex $found end] ne $level} {
      lappend found $level
    }
  }
  return [join $found " > "]
}

# The data part of a path, from the launching pin to the endpoint.
proc path_pins {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  return [lrange $pins [expr {max($start, 0)}] end]
}

proc list_paths {title ends} {
  puts "$title:"
  puts [format "  %9s  %-50s %-50s %s" "slack ps" startpoint endpoint levels]
  foreach path_end [lrange $ends 0 4] {
    set pins [path_pins $path_end]
    puts [format "  %9s  %-50s %-50s %s" [ps [$path_end slack]] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [levels $pins]]
  }
}

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  list_paths "worst $check paths" $ends

  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  list_paths "worst $check paths across a slice boundary" $ends
  if {[llength $ends]} {
    set worst [lindex $ends 0]
    set pins [path_pins $worst]
    puts "RESULT_CROSS $mode $corner $check [ps [$worst slack]] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [string map {{ } {}} [levels $pins]]"
  } else {
    fail "no $check path crosses a slice boundary"
  }
}

# WORST CROSSING PATH IN FULL
set side [dict get {slow max fast min} $corner]
report_checks -through $boundary -path_delay $side -format full_clock -fields {slew cap fanout} -digits 1

if {$failures} {
  puts "flat_timing: $mode $corner, $failures failures"
  exit 1
}
puts "flat_timing: $mode $corner done"
