read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set units [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc check {condition message} {
  global failures
  if {$condition} {
    puts "ok   $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} {
  global units
  return [expr {$value / $units}]
}

# TARGETS BY LEVEL
if {$design eq "mre_slice"} {
  set utilization_range {0.45 0.56}
  set routing_layer M5
  set supply_layer M5
  set pin_edges {* east}
} elseif {$design eq "mre_top"} {
  set routing_layer M7
  set supply_layer M9
  set pin_edges {clk north rst_n north scan_* north desc_* north enq* south apb_* west}
} else {
  puts "FAIL unknown design $design"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# UTILIZATION
if {[info exists utilization_range]} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  lassign $utilization_range low high
  check [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells and macros over the core), within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# KEEP-OUTS
# No row, and no standard cell that stands on a row, within the rows' halo
# of a macro. Cells of a global placement stand between rows and are left
# to legalization.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     row [$row getName] inside the keep-out of [$macro getName]"
      }
    }
  }
  # Before legalization a cell can stand at a row's height by chance inside
  # a keep-out, so a globally placed database is judged by its rows alone.
  if {[info exists ::env(KEEPOUT_ROWS_ONLY)]} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {![dict exists $row_heights [$cell yMin]]} {
      continue
    }
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "keep-outs: $intruders rows or standard cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro"

# PIN SIDES
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {[edge_of $bterm] ne $wanted} {
    lappend misplaced "$name on [edge_of $bterm], wanted $wanted"
  }
}
check [expr {![llength $misplaced]}] "pin sides: [llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

if {$design eq "mre_top"} {
  set order {}
  foreach port {0 1 2 3} {
    set box [[$block findBTerm "enq${port}_data\[0\]"] getBBox]
    lappend order [list $port [$box xMin]]
  }
  set sorted [lmap item [lsort -integer -index 1 $order] { lindex $item 0 }]
  check [expr {$sorted eq {0 1 2 3}}] "enqueue ports in slice order from the west: $sorted"
}

# MACRO ORIENTATION
# A macro's signal pins face the spine of its group: the mean x of the
# slice's memories, the mean x of the top's memories of its shape, or the
# die's centre for the slices.
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_sum 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_sum [expr {$pin_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr pin_count
  }
  set pin_x [expr {$pin_sum / $pin_count}]
  if {$master eq "mre_slice"} {
    set spine [expr {([$die xMin] + [$die xMax]) / 2.0}]
  } else {
    set centres [lmap other $macros {
      if {$design eq "mre_top" && [[$other getMaster] getName] ne $master} continue
      expr {([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2.0}
    }]
    set spine [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  }
  set facing [expr {($pin_x - $middle) * ($spine - $middle) > 0}]
  check $facing "[$macro getName] ($master, [$macro getOrient]) has its pins toward x = [format %.1f [microns $spine]] um"
}

# CHANNELS
if {$design eq "mre_top"} {
  set slices [lmap macro $macros { if {[[$macro getMaster] getName] ne "mre_slice"} continue; set macro }]
  foreach upper $slices {
    foreach lower $slices {
      set a [$upper getBBox]
      set b [$lower getBBox]
      if {[$a xMin] == [$b xMin] && [$a yMin] > [$b yMin]} {
        set gap [microns [expr {[$a yMin] - [$b yMax]}]]
        check [expr {$gap <= 10.0}] "channel between [$upper getName] and [$lower getName]: [format %.2f $gap] um"
      }
    }
  }
  lassign $::env(CENTRE_COLUMN) centre_west centre_east
  foreach slice $slices {
    set box [$slice getBBox]
    set gap [expr {[microns [$box xMax]] < $centre_west ? $centre_west - [microns [$box xMax]] : [microns [$box xMin]] - $centre_east}]
    check [expr {$gap <= 10.0}] "channel between [$slice getName] and the centre column: [format %.2f $gap] um"
  }
}

# ROUTING LAYERS
check [expr {$::env(MAX_ROUTING_LAYER) eq $routing_layer}] "signal routing stops at $::env(MAX_ROUTING_LAYER), planned $routing_layer"
set top_level [[[ord::get_db_tech] findLayer $routing_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_pin_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {![llength $high_pins]}] "signal pins at or below $routing_layer: [llength $high_pins] above"
check [expr {[dict keys $supply_pin_layers] eq $supply_layer}] "supply pins on [dict keys $supply_pin_layers], planned $supply_layer"
set high_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_straps
      }
    }
  }
}
check [expr {$high_straps == 0}] "no supply wire above $supply_layer: $high_straps found"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, scan
# flip-flops (SI to QN) and slices (scan_in to scan_out) to its scan_out
# port. Every scan flip-flop lies on exactly one chain with one clock.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq "mre_slice" && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
  if {[regexp {meta\$_DFF} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    check 0 "synchronizer stage [$inst getName] is a scan flip-flop"
  }
}

set chains [expr {$design eq "mre_top" ? 9 : 8}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set blocks 0
  set clocks {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "a fork or a dead end after $length flip-flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "flop"} {
      set name [$object getName]
      if {[dict get $scan_flops $name]} {
        set end "a loop at $name"
        break
      }
      dict set scan_flops $name 1
      dict set clocks [clock_root [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
      incr length
    } else {
      set slice [$object getInst]
      set pin [[$object getMTerm] getName]
      set net [[$slice findITerm [string map {scan_in scan_out} $pin]] getNet]
      incr blocks
    }
  }
  check [expr {$end eq "scan_out\[$chain\]" && $length > 0 && [dict size $clocks] == 1}] \
    "scan chain $chain: $length flip-flops and $blocks slices on [dict keys $clocks], ends at $end"
}
set loose [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
check [expr {$loose == 0}] "every scan flip-flop on a chain: $loose left over of [dict size $scan_flops]"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
