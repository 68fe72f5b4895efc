# SCAN CHAINS
# Scan flip-flops are stitched by location once global placement has put
# them in place. The flip-flops of each clock are cut into as many strips
# by x as the clock has chains, and each strip is chained from north to
# south. At the top, every chain on clk then runs through the slices in the
# order given, on the slice's chain of the same number.
global scan_block
set scan_block [ord::get_db_block]

proc scan_clock_root {iterm} {
  global scan_block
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

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_buffer {name input output location} {
  global scan_block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $scan_block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc scan_net {name} {
  global scan_block
  return [odb::dbNet_create $scan_block $name]
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc scan_is_tie {term} {
  return [expr {$term ne "" && [string match TIE* [[[$term getInst] getMaster] getName]]}]
}

# Free a pin that the RTL tied low, and remove the tie cell once it drives
# nothing.
proc scan_untie {net} {
  set driver [scan_driver $net]
  if {[scan_is_tie $driver]} {
    $driver disconnect
    set tie [$driver getInst]
    set loaded 0
    foreach term [$tie getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $tie
    }
  }
}

# Drive an output port from the chain's last stage. The RTL ties scan_out
# low, through the port buffers that synthesis and placement added: the
# buffer nearest the tie is reconnected to the chain.
proc scan_drive_port {port source name} {
  set net [$port getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || [scan_is_tie $driver]} {
      if {$driver ne ""} {
        scan_untie $net
      }
      scan_buffer $name $source $net [scan_center [[lindex [$source getITerms] 0] getInst]]
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      utl::error FLW 806 "[$port getName] is driven by [$inst getName], not by a tie cell."
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    if {[scan_is_tie [scan_driver $upstream]]} {
      $input disconnect
      scan_untie $upstream
      $input connect $source
      return
    }
    set net $upstream
  }
}

# SCAN FLIP-FLOPS BY CLOCK
set flops_by_clock {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [scan_clock_root [$inst findITerm CLK]] $inst
  }
}

set block_order {}
if {[info exists ::env(SCAN_BLOCK_ORDER)]} {
  set block_order $::env(SCAN_BLOCK_ORDER)
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $::env(SCAN_CLOCK_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 804 "No scan flip-flops on clock $clock."
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $flops_by_clock $clock] { list $inst [lindex [scan_center $inst] 0] }]]
  set per_chain [expr {double([llength $flops]) / [llength $chains]}]

  set strip 0
  foreach chain $chains {
    set first [expr {round($strip * $per_chain)}]
    set last [expr {round(($strip + 1) * $per_chain) - 1}]
    incr strip
    set members [lmap item [lrange $flops $first $last] { lindex $item 0 }]
    set members [lsort -integer -decreasing -index 1 [lmap inst $members { list $inst [lindex [scan_center $inst] 1] }]]
    set members [lmap item $members { lindex $item 0 }]

    # (input pin, output pin) of each stage
    set stages [lmap inst $members { list [$inst findITerm SI] [$inst findITerm QN] }]
    if {$clock eq "clk"} {
      foreach name $block_order {
        set inst [$scan_block findInst $name]
        lappend stages [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]]
      }
    }

    # head: scan_in port through a buffer
    set port [$scan_block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set head [scan_net "scan_chain${chain}_head"]
    scan_buffer "scan_in${chain}_buffer" $port_net $head [scan_center [[lindex $stages 0 0] getInst]]
    set previous $head

    set position 0
    foreach stage $stages {
      lassign $stage input output
      set old [$input getNet]
      if {$old ne "NULL"} {
        $input disconnect
        scan_untie $old
      }
      $input connect $previous
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [scan_net "scan_chain${chain}_stage${position}"]
        $output connect $previous
      }
      puts $report "chain $chain [[$input getInst] getName]"
      incr position
    }

    # tail: scan_out port, in place of the RTL's tie
    scan_drive_port [$scan_block findBTerm "scan_out\[$chain\]"] $previous "scan_out${chain}_buffer"
    utl::info FLW 805 "Scan chain $chain on $clock: [llength $members] flip-flops, [expr {[llength $stages] - [llength $members]}] blocks."
  }
}
close $report
