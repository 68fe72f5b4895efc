# SCAN CHAINS
# Scan flip-flops are stitched by location once global placement has put
# them in place. The flip-flops of each clock are cut into as many strips
# by x as the clock has chains, and each strip is chained from north to
# south. At the top, every chain on clk then runs through the slices in the
# order given, on the slice's chain of the same number.
#
# With SCAN_LOCKUP set, a strip visits the flip-flops of one clock gate
# after another, and a lockup latch of that cell, clocked with the stage
# before it, stands wherever the chain passes to another branch of the
# tree. The branches' skew then needs no hold buffers on the scan links.
# The links into and out of a slice take no latch, because the slice's
# timing view times its scan ports in every mode, and the slice clock pin,
# which the tree drives early, would leave them half a cycle.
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

# The clock gate above a flip-flop, or its clock port where no gate is
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      return [$gate getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Members of a strip, one branch after another: branches from north to
# south by their mean height, each run in the opposite sense to the last.
proc scan_by_branch {members} {
  set branches {}
  foreach inst $members {
    dict lappend branches [scan_branch $inst] $inst
  }
  set order {}
  dict for {branch insts} $branches {
    set total 0.0
    foreach inst $insts {
      set total [expr {$total + [lindex [scan_center $inst] 1]}]
    }
    lappend order [list $branch [expr {$total / [llength $insts]}]]
  }
  set result {}
  set south 1
  foreach item [lsort -real -decreasing -index 1 $order] {
    set insts [dict get $branches [lindex $item 0]]
    if {!$south} {
      set insts [lreverse $insts]
    }
    lappend result {*}$insts
    set south [expr {!$south}]
  }
  return $result
}

proc scan_lockup {name input clock location} {
  global scan_block
  set latch [odb::dbInst_create $scan_block [[ord::get_db] findMaster $::env(SCAN_LOCKUP)] $name]
  set output [scan_net ${name}_q]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

set lockup [expr {[info exists ::env(SCAN_LOCKUP)] && $::env(SCAN_LOCKUP) ne ""}]
if {$lockup && [[ord::get_db] findMaster $::env(SCAN_LOCKUP)] eq "NULL"} {
  utl::error FLW 808 "Lockup latch $::env(SCAN_LOCKUP) not found."
}
set lockup_count 0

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
    if {$lockup} {
      set members [scan_by_branch $members]
    }

    # (input pin, output pin, branch, clock net) of each stage
    set stages [lmap inst $members {
      list [$inst findITerm SI] [$inst findITerm QN] [scan_branch $inst] [[$inst findITerm CLK] getNet] flop
    }]
    if {$clock eq "clk"} {
      foreach name $block_order {
        set inst [$scan_block findInst $name]
        lappend stages [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"] \
          $name [[$inst findITerm clk] getNet] block]
      }
    }

    # head: scan_in port through a buffer
    set port [$scan_block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set head [scan_net "scan_chain${chain}_head"]
    scan_buffer "scan_in${chain}_buffer" $port_net $head [scan_center [[lindex $stages 0 0] getInst]]
    set previous $head

    set position 0
    set previous_stage {}
    foreach stage $stages {
      lassign $stage input output branch clock_net kind
      set old [$input getNet]
      if {$old ne "NULL"} {
        $input disconnect
        scan_untie $old
      }
      if {$lockup && $kind eq "flop" && [lindex $previous_stage 4] eq "flop" && [lindex $previous_stage 2] ne $branch} {
        set previous [scan_lockup scan_lockup$lockup_count $previous [lindex $previous_stage 3] \
          [scan_center [[lindex $previous_stage 1] getInst]]]
        incr lockup_count
      }
      set previous_stage $stage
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
if {$lockup} {
  utl::info FLW 809 "$lockup_count lockup latches where the chains pass between clock branches."
}
