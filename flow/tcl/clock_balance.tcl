# BRANCH BALANCE
# The tree builder balances the branches behind clock gates, and the
# slices' clock pins, only coarsely against the free register tree: on the
# routed top the ingress queues' gated registers were clocked 110 ps and
# lane 3's 90 ps before the free registers, and the slices' pins spread by
# 68 ps (runs/r26). Each branch whose sinks come on average more than
# CLOCK_BALANCE_MARGIN ps before the free registers at some corner gets
# delay buffers in front of its clock gate, or of the slice's clock pin,
# until it is within the margin. A slice's latency counts its own
# insertion delay from its timing view. Branches that come late are left
# as they are.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set margin $::env(CLOCK_BALANCE_MARGIN)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
if {$delay_master eq "NULL"} {
  utl::error FLW 940 "No cell $::env(CLOCK_BALANCE_BUFFER) for the branch delays"
}

# The clock gate above a sink's buffers, or none for the free tree
proc branch_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Sinks by branch: a clock gate, a slice, or the free tree
set branches [dict create]
set ::branch_inputs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match fake* [$master getName]]} {
      set iterm [$inst findITerm clk]
      dict lappend branches [$inst getName] [$inst getName]/clk
      dict set ::branch_inputs [$inst getName] $iterm
    }
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set gate [branch_gate $iterm]
  if {$gate eq ""} {
    dict lappend branches free [$inst getName]/CLK
  } else {
    dict lappend branches [$gate getName] [$inst getName]/CLK
    dict set ::branch_inputs [$gate getName] [$gate findITerm CLK]
  }
}
if {![dict exists $branches free]} {
  utl::error FLW 941 "No register on the free clock tree"
}

# A slice's latency is its clock pin's arrival and the mean of the
# shortest and longest clock paths inside it, from its view of the corner.
set ::insertion [dict create]
foreach {corner variable} {slow BLOCK_SLOW_LIBS fast BLOCK_FAST_LIBS typical BLOCK_TYPICAL_LIBS} {
  set stream [open $::env($variable)]
  set text [read $stream]
  close $stream
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 943 "No $kind clock tree path in $::env($variable)"
    }
    lappend paths $value
  }
  dict set ::insertion $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# Mean latency of each branch on clk at each corner, in ps
proc branch_means {branches} {
  lassign [::clock_arrival::measure clk] name latencies means
  set by_pin [dict create]
  dict for {pin corners} $latencies {
    dict set by_pin [get_full_name $pin] $corners
  }
  foreach name [dict keys $::branch_inputs] {
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      utl::error FLW 944 "Slice clock pin $name/clk has no clk arrival"
    }
    dict set by_pin $name/clk [dict map {corner time} [dict get $arrivals clk] {
      expr {$time + 1e-12 * [dict get $::insertion $corner]}
    }]
  }
  set result [dict create]
  dict for {branch pins} $branches {
    set sums [dict create]
    set count 0
    foreach pin $pins {
      if {![dict exists $by_pin $pin]} {
        continue
      }
      incr count
      dict for {corner time} [dict get $by_pin $pin] {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + 1e12 * $time}]
      }
    }
    if {$count} {
      dict set result $branch [dict map {corner sum} $sums {expr {$sum / $count}}]
    }
  }
  return $result
}

set added 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set means [branch_means $branches]
  if {![dict exists $means free]} {
    utl::error FLW 942 "The free clock tree's registers have no clk latency"
  }
  set reference [dict get $means free]
  set early [dict create]
  dict for {branch corners} $means {
    set lead -1e9
    dict for {corner time} $corners {
      set lead [expr {max($lead, [dict get $reference $corner] - $time)}]
    }
    if {$lead > $margin} {
      dict set early $branch $lead
    }
  }
  puts [format "clock_balance: pass %d, %d branches, %d early by over %s ps" $pass [dict size $means] [dict size $early] $margin]
  if {![dict size $early]} {
    break
  }

  # Buffers in series before the branch's input, one for every 25 ps of
  # lead, placed at the gate or the slice pin and legalized with the repair.
  dict for {branch lead} $early {
    set input [dict get $::branch_inputs $branch]
    set count [expr {max(1, int($lead / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      set net [$input getNet]
      set name clock_balance_[incr added]
      set buffer [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $input disconnect
      $input connect $output
      set box [$input getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    puts [format "clock_balance: %s, %.1f ps early, %d buffers" $branch $lead $count]
  }
  estimate_parasitics -placement
}
set means [branch_means $branches]
dict for {branch corners} $means {
  set row {}
  dict for {corner time} $corners {
    lappend row [format "%s %.1f" $corner $time]
  }
  puts "clock_balance: $branch [join $row {, }]"
}
puts "clock_balance: $added buffers"

source $::env(MRE_ROOT)/flow/tcl/clock.tcl
