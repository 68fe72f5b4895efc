# MEMORY CLOCK PINS
# Each memory clock pin joins the register tree's leaf net whose driver
# stands nearest, so that it sees the registers' insertion delay.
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

set leaf_drivers {}
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match BUF* $master]} {
      lappend leaf_drivers [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {![llength $leaf_drivers]} {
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
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [nearest_driver $leaf_drivers $iterm]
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
