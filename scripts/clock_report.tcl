source [file join [file dirname [info script]] flat_timing_common.tcl]
set script_name "clock_report"

set level $::env(CLOCK_LEVEL)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$level ni {mre_slice mre_top flat} || $corner ni {slow fast}} {
  stop "level $level or corner $corner unknown"
}
set script_name "clock_report: $level $corner"

# INPUTS
set spefs {}
if {$level in {mre_slice flat}} {
  set slice_netlist $::env(CLOCK_SLICE_NETLIST)
  set slice_spef $::env(CLOCK_SLICE_SPEF)
  require $slice_netlist
  require $slice_spef
  lappend spefs $slice_spef
}
if {$level in {mre_top flat}} {
  set top_netlist $::env(CLOCK_TOP_NETLIST)
  set top_spef $::env(CLOCK_TOP_SPEF)
  require $top_netlist
  require $top_spef
  lappend spefs $top_spef
}
puts "clock_report: $level, corner $corner, parasitics [parasitics_kind $spefs]"

read_libraries $corner
if {$level eq "mre_top"} {
  set view $::env(CLOCK_SLICE_VIEW)
  require $view
  reading [file tail $view] [list read_liberty $view]
}

# NETLISTS AND PARASITICS
if {$level in {mre_slice flat}} {
  reading [file tail $slice_netlist] [list read_verilog $slice_netlist]
}
if {$level in {mre_top flat}} {
  reading [file tail $top_netlist] [list read_verilog $top_netlist]
}
set design [expr {$level eq "flat" ? "mre_top" : $level}]
reading "link $design" [list link_design $design]
check_link [expr {$level eq "flat"}]

if {$level eq "mre_slice"} {
  reading [file tail $slice_spef] [list read_spef $slice_spef]
} else {
  reading [file tail $top_spef] [list read_spef $top_spef]
}
if {$level eq "flat"} {
  foreach slice $slices {
    reading "[file tail $slice_spef] for $slice" [list read_spef -path $slice $slice_spef]
  }
}
lassign [unannotated_drivers] unannotated loaded partial
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads [lrange $loaded 0 2]; $partial annotated in part"
if {[parasitics_kind $spefs] eq "extracted" && [llength $loaded] + $partial > 0} {
  fail "[llength $loaded] driven nets have no extracted parasitics and $partial have them only in part"
}

# CONSTRAINTS
# The tree is reported as built, so the OCV derates of the SDC are taken
# off again.
set ::clock_tree_built 1
set sdc $root/constraints/$design.func.sdc
require $sdc
reading [file tail $sdc] [list read_sdc $sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

# SINKS BY GROUP
proc group_of {name} {
  set where top
  regexp {^(u_slice\d)/} $name -> where
  return $where
}

set memory_pins {}
set block_pins {}
set skipped {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set reference [get_property $cell ref_name]
  if {[string match fake* $reference]} {
    dict set skipped [get_full_name $cell] 1
    foreach port {clk rclk wclk} {
      set pin [sta::find_pin [get_full_name $cell]/$port]
      if {$pin ne "NULL"} {
        dict set memory_pins [get_full_name $pin] $pin
      }
    }
  } elseif {$reference eq "mre_slice"} {
    dict set skipped [get_full_name $cell] 1
    dict set block_pins [get_full_name $cell]/clk [sta::find_pin [get_full_name $cell]/clk]
  }
}

# Memories and the slice's timing view have clocked arcs, so OpenSTA counts
# them among the registers. They are kept apart here.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $skipped [get_full_name [$pin instance]]]} {
    dict set register_pins [get_full_name $pin] $pin
  }
}

# TREE
# A level has a tree when no register clock pin hangs on the net of its
# clock port. Before the tree every pin would read the port's own slew.
proc untreed {port_pin where} {
  set count 0
  set pins [$port_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    if {[dict exists $::register_pins $name] && [group_of $name] eq $where} {
      incr count
    }
  }
  $pins finish
  return $count
}

# The leaf pins inside a slice that its clock pin drives, where the top's
# tree hands over to the slice's.
proc slice_roots {slice_pin slice} {
  set found {}
  set pins [$slice_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [group_of [get_full_name $pin]] eq $slice && [$pin is_load]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  $pins finish
  return $found
}

set roots [list top [[sta::top_instance] find_pin clk]]
if {$level eq "flat"} {
  foreach slice $slices {
    lappend roots $slice [sta::find_pin $slice/clk]
  }
}
set root_pins {}
foreach {where pin} $roots {
  if {$pin eq "NULL"} {
    stop "no clock pin at $where"
  }
  set count [untreed $pin $where]
  if {$count} {
    stop "no clock tree at [expr {$where eq "top" ? $design : $where}]: $count register clock pins on the clock port's net"
  }
  if {$where ne "top"} {
    set found [slice_roots $pin $where]
    if {![dict size $found]} {
      stop "nothing inside $where on its clock pin"
    }
    set root_pins [dict merge $root_pins $found]
  }
}

# ARRIVALS
# The arrival of the rising clk edge at each pin, counted from the
# clock's source edge.
sta::worst_slack_cmd max
proc arrival {pin} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] && $clock eq "clk"} {
      set time [$path arrival]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc apb_register {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ apb_clk [\^v] \(clock} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

set groups {}
set unclocked {}
foreach {kind pins} [list registers $register_pins memories $memory_pins "slice clock pins" $block_pins "slice clock roots" $root_pins] {
  dict for {name pin} $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      # Registers on apb_clk belong to another tree.
      if {$kind ne "registers" || ![apb_register $pin]} {
        lappend unclocked $name
      }
      continue
    }
    set where [expr {$level eq "flat" ? [group_of $name] : "top"}]
    set value [sta::time_sta_ui $time]
    dict lappend groups [list $where $kind] $value
    if {$kind in {registers memories}} {
      dict lappend groups [list all $kind] $value
      dict lappend groups [list all sinks] $value
    }
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins get no rising clk edge, such as [lrange $unclocked 0 2]"
}

# TABLE
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts "clk arrival at $level, corner $corner (rising edge, no derate, ps)"
puts [format "%-10s %-18s %7s %8s %8s %8s %8s" where sinks count min max mean skew]
set wanted [list {top registers} {top memories}]
if {$level eq "mre_top"} {
  lappend wanted {top {slice clock pins}}
}
if {$level eq "flat"} {
  foreach slice $slices {
    lappend wanted [list $slice {slice clock roots}] [list $slice registers] [list $slice memories]
  }
  lappend wanted {all registers} {all memories} {all sinks}
}
foreach key $wanted {
  lassign $key where kind
  set where_label [expr {$level eq "mre_slice" ? "mre_slice" : $where}]
  if {![dict exists $groups $key]} {
    fail "no $kind with a clk arrival at $where_label"
    continue
  }
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %-18s %7d %8.1f %8.1f %8.1f %8.1f" $where_label $kind [llength $values] $low $high [mean $values] [expr {$high - $low}]]
}

# BRANCHES OF THE TOP
# The top's registers by the branch that clocks them: the free tree, or
# the clock gates of one unit. The clock gates' branches are balanced
# against the free tree by flow/tcl/clock_balance.tcl.
proc clock_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set found ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      set found $other
    }
  }
  $pins finish
  return $found
}

proc branch_of {pin} {
  while {1} {
    set driver [clock_driver $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return free
    }
    set cell [$driver instance]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      set unit [lindex [split [get_full_name $cell] /] 0]
      return "$unit gates"
    }
    if {![string match BUF* $reference]} {
      return free
    }
    set pin [sta::find_pin [get_full_name $cell]/A]
    if {$pin eq "NULL"} {
      return free
    }
  }
}

if {$level eq "mre_top"} {
  set branches {}
  dict for {name pin} $register_pins {
    set time [arrival $pin]
    if {$time ne ""} {
      dict lappend branches [branch_of $pin] [sta::time_sta_ui $time]
    }
  }
  puts ""
  puts "top registers by clock branch, corner $corner (ps)"
  puts [format "%-26s %7s %8s %8s %8s %10s" branch count min max mean "mean-free"]
  set free_mean [mean [dict get $branches free]]
  foreach branch [lsort [dict keys $branches]] {
    set values [dict get $branches $branch]
    puts [format "%-26s %7d %8.1f %8.1f %8.1f %+10.1f" $branch [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [expr {[mean $values] - $free_mean}]]
  }
}

# SLICES AGAINST THE TOP
if {$level eq "flat" && [dict exists $groups {top registers}]} {
  set reference [mean [dict get $groups {top registers}]]
  puts ""
  puts "mean arrival against the top's registers (ps)"
  puts [format "%-10s %10s %10s" where registers memories]
  foreach where [list top {*}$slices] {
    set row {}
    foreach kind {registers memories} {
      if {[dict exists $groups [list $where $kind]]} {
        lappend row [format %+.1f [expr {[mean [dict get $groups [list $where $kind]]] - $reference}]]
      } else {
        lappend row --
      }
    }
    puts [format "%-10s %10s %10s" $where {*}$row]
  }
}

if {$failures} {
  puts "clock_report: $level $corner, $failures failures"
  exit 1
}
puts "clock_report: $level $corner done"
