# MEMORY CLOCK PINS
# Each memory clock pin joins the leaf net nearest to it among the leaves
# of its own clock net, so that it sees the registers' insertion delay.
# Leaves behind a clock gate of another branch are never taken: the top's
# list banks once landed on the delay line's gated leaves, which gate
# simulation showed as lost writes.
set block [ord::get_db_block]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set leaf_nets [[$iterm getNet] getName] 1
}

# The net above a leaf's buffers: a clock port's net or a clock gate's output
proc clock_source_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set leaf_drivers {}
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match BUF* $master]} {
      dict lappend leaf_drivers [clock_source_net $net] [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {![dict size $leaf_drivers]} {
  utl::error FLW 811 "No register tree found"
}

proc nearest_driver {drivers iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance inf
  foreach driver $drivers {
    lassign $driver inst dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name source
  if {![dict exists $leaf_drivers $source]} {
    utl::error FLW 812 "No register leaf of $source for $inst_name/$pin_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [nearest_driver [dict get $leaf_drivers $source] $iterm]
  set net [[$driver getFirstOutput] getNet]
  $iterm connect $net
  puts "clock: $inst_name/$pin_name on [$net getName]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC_FILE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# REPAIR
# Scan links and the port registers take a hold buffer each, more than the
# tool's default share allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
