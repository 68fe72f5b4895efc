source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)

# PARASITICS
# Sign-off's extraction of the source database, one file a corner. The
# files are written by the sign-off run and not by make, so a set older
# than the database belongs to an earlier routing and is refused. They are
# read before the constraints, whose port budgets take as reference the
# register nearest the mean clock arrival when the SDC is read: read
# without wires, final3's pick came 16 ps later at FF than with them, and
# the round saw +10.8 ps on a port path where sign-off read -2.6 ps.
set corner_spefs {slow SS fast FF typical TT}
foreach {corner name} $corner_spefs {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_SOURCE)]} {
    utl::error FLW 910 "$spef is missing or older than $::env(ECO_SOURCE)"
  }
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc register_clock_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 2]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc slack_ps {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

# Hold in both modes comes from the flow's constraints with scan_en held
# by case analysis, since the shift mode differs only in period and
# scan_en. Setup is read in the functional mode alone.
proc report_eco {stage} {
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    set line "eco_route: $stage, $mode:"
    if {$mode eq "func"} {
      append line [format " setup SS %.1f," [slack_ps slow max]]
    }
    append line [format " hold FF %.1f, hold TT %.1f, hold SS %.1f ps" [slack_ps fast min] [slack_ps typical min] [slack_ps slow min]]
    puts $line
    unset_case_analysis [get_ports scan_en]
  }
  set worst 0.0
  foreach net [clock_nets] {
    set slew [register_clock_slew $net typical]
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  puts [format "eco_route: %s, register clock slew TT %.1f ps (%s)" $stage $worst $worst_net]
  puts [format "eco_route: %s, %d pins over their slew limit, worst slack %.1f ps" $stage \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

set block [ord::get_db_block]

# The cells that a later round adds take its prefix (ECO_NAME_PREFIX,
# empty in the first round), since the first round's names stand in its
# source database; a name that is taken stops the script (FLW 926).
set prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : ""}]

# The resizer's insert_buffer stops in the naming of the new cell on this
# database, so buffers are made here.
proc insert_buffer_before {input master name loads location} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 926 "The new buffer's name $name or its net's is taken"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$input getSigType]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Port registers of clk, as sign-off's port skew check counts them
proc port_registers {} {
  set pins [concat \
    [get_fanout -from [get_ports {desc_valid desc_data* enq*_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
      -endpoints_only -flat -trace_arcs all] \
    [get_fanin -to [get_ports {desc_ready* enq*_valid enq*_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
      -startpoints_only -flat -trace_arcs all]]
  set registers [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

report_eco before

# MET ROUND
# With ECO_SKIP_MET, a round whose source already meets sign-off's limits
# in sign-off's own extraction writes it out unchanged, since a detailed
# route of the top takes about as long as its first route. The limits are
# setup at SS, hold at every corner in both modes, register clock slew at
# TT, port registers within ECO_MET_PORT_SKEW ps of the mean at every
# corner, and no slew or capacitance miss, each with ECO_MET_GUARD ps to
# spare; setup must also reach the round's setup floor (ECO_SETUP_FLOOR),
# under which the round's setup step would act.
if {[env_var_equals ECO_SKIP_MET 1]} {
  set guard $::env(ECO_MET_GUARD)
  set misses {}
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    set checks {fast min typical min slow min}
    if {$mode eq "func"} {
      lappend checks slow max
    }
    foreach {corner min_max} $checks {
      set slack [slack_ps $corner $min_max]
      if {$slack < ($min_max eq "max" ? max($guard, $::env(ECO_SETUP_FLOOR)) : $guard)} {
        lappend misses [format "%s %s %s %.1f ps" $mode $corner [dict get {min hold max setup} $min_max] $slack]
      }
    }
    unset_case_analysis [get_ports scan_en]
  }
  foreach net [clock_nets] {
    set slew [register_clock_slew $net typical]
    if {$slew > $::env(ECO_MET_CLOCK_SLEW) - $guard} {
      lappend misses [format "clock slew %.1f ps on %s" $slew [$net getName]]
    }
  }
  # Neither the cells' Liberty nor the constraints set a fanout limit, and
  # OpenSTA's fanout count stopped the tool on the top's database.
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
      lappend misses "$count $kind misses"
    }
  }
  set registers [port_registers]
  lassign [::clock_arrival::measure clk] name latencies means
  set checked 0
  dict for {pin corners} $latencies {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    incr checked
    dict for {corner time} $corners {
      set skew [expr {1e12 * abs($time - [dict get $means $corner])}]
      if {$skew > $::env(ECO_MET_PORT_SKEW) - $guard} {
        lappend misses [format "port skew %.1f ps at %s (%s)" $skew [get_full_name $pin] $corner]
      }
    }
  }
  if {$checked == 0} {
    utl::error FLW 927 "No register on clk's port paths has a clk latency"
  }
  if {[llength $misses] == 0} {
    puts "eco_route: sign-off's limits met with $guard ps to spare, so the database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_final.sdc
    exit
  }
  puts "eco_route: [llength $misses] misses of sign-off's limits, the first: [lrange $misses 0 4]"
}

# INCREMENTAL ROUTING
remove_fillers
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
# The global router holds no routes for the nets loaded from the database,
# so the resizer estimates the nets that it changes from their placement,
# and every other net keeps its extracted parasitics.
global_route -start_incremental
est::set_parasitics_src placement

# BRANCH BALANCE
# The clock stage balances the clock gates' branches and the slices' clock
# pins against the free register tree by placement estimates, and after
# routing the gated branches came 36 to 74 ps early again (runs/r26). In
# the round that also mends port skew, each branch whose sinks come more
# than ECO_BRANCH_MARGIN ps before the free registers' mean at some corner,
# in sign-off's extraction, gets delay buffers in front of its gate or the
# slice's clock pin, one a pass, until it is within the margin. The new
# nets are timed without wires until they are routed.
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

proc slice_insertion {} {
  set insertion [dict create]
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
    dict set insertion $corner [expr {1e-12 * ([lindex $paths 0] + [lindex $paths 1]) / 2}]
  }
  return $insertion
}

# Mean latency of each branch on clk at each corner, in ps
proc branch_means {branches slices insertion} {
  lassign [::clock_arrival::measure clk] name latencies means
  set by_pin [dict create]
  dict for {pin corners} $latencies {
    dict set by_pin [get_full_name $pin] $corners
  }
  foreach slice $slices {
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $slice/clk] vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      utl::error FLW 944 "Slice clock pin $slice/clk has no clk arrival"
    }
    dict set by_pin $slice/clk [dict map {corner time} [dict get $arrivals clk] {
      expr {$time + [dict get $insertion $corner]}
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

if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  set branches [dict create]
  set branch_inputs [dict create]
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![string match fake* [$master getName]]} {
        lappend slices [$inst getName]
        dict lappend branches [$inst getName] [$inst getName]/clk
        dict set branch_inputs [$inst getName] [$inst findITerm clk]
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
      dict set branch_inputs [$gate getName] [$gate findITerm CLK]
    }
  }
  set insertion [slice_insertion]
  set count 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set means [branch_means $branches $slices $insertion]
    if {![dict exists $means free]} {
      utl::error FLW 942 "The free clock tree's registers have no clk latency"
    }
    set reference [dict get $means free]
    set early [dict create]
    set worst 0.0
    dict for {branch corners} $means {
      set lead -1e9
      dict for {corner time} $corners {
        set lead [expr {max($lead, [dict get $reference $corner] - $time)}]
      }
      set worst [expr {max($worst, $lead)}]
      if {$lead > $::env(ECO_BRANCH_MARGIN)} {
        dict set early $branch $lead
      }
    }
    puts [format "eco_route: branch balance pass %d, %d branches, at most %.1f ps early, %d early by over %s ps" \
      $pass [dict size $means] $worst [dict size $early] $::env(ECO_BRANCH_MARGIN)]
    if {![dict size $early]} {
      break
    }
    dict for {branch lead} $early {
      set input [dict get $branch_inputs $branch]
      set location [[$input getInst] getLocation]
      if {[[$input getInst] isBlock]} {
        set box [$input getBBox]
        set location [list [$box xMin] [$box yMin]]
      }
      set buffer [insert_buffer_before [$input getNet] $::env(ECO_CLOCK_DELAY_BUFFER) ${prefix}branch_delay_[incr count] \
        [list $input] $location]
      puts [format "eco_route: %s, %.1f ps early, delayed by %s" $branch $lead [$buffer getName]]
    }
  }
  if {$count > 0} {
    report_eco "branch balance"
  }
}

# CLOCK DELAY
# A clock net named in ECO_CLOCK_DELAY gets a buffer between its driver and
# its loads, so that the registers below it are clocked later. This serves
# port registers whose clock comes earlier than sign-off's port skew allows.
set count 0
foreach name $::env(ECO_CLOCK_DELAY) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 922 "ECO_CLOCK_DELAY names $name, which is not a clock net"
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  insert_buffer_before $net $::env(ECO_CLOCK_DELAY_BUFFER) ${prefix}clock_delay_[incr count] $loads [[$driver getInst] getLocation]
  puts "eco_route: $name delayed by a buffer before its [llength $loads] loads"
}

# PORT SKEW
# Registers on clk's port paths that are clocked more than ECO_PORT_SKEW ps
# before the mean of all clk registers at some corner move to a delay
# buffer of their own beside their leaf's driver, and a further buffer
# follows while any stays early. The mean and each register's latency,
# midway between early and late, are those of the constraints' own port
# budgets (::clock_arrival::measure, which the SDC sources); sign-off
# allows 5% of the period around that mean. The scan ports count, since
# chains begin and end at port registers. The new nets are timed without
# wires until they are routed, since estimating one net on a database
# with SPEF stopped the tool.

if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  set registers [port_registers]
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [::clock_arrival::measure clk] name latencies means
    set early [dict create]
    set late [dict create]
    set checked 0
    set worst_early 0.0
    set worst_late 0.0
    dict for {pin corners} $latencies {
      set cell [get_cells -of_objects $pin]
      if {![dict exists $registers [get_full_name $cell]]} {
        continue
      }
      incr checked
      set lead -1e9
      set lag -1e9
      dict for {corner time} $corners {
        set lead [expr {max($lead, 1e12 * ([dict get $means $corner] - $time))}]
        set lag [expr {max($lag, 1e12 * ($time - [dict get $means $corner]))}]
      }
      set worst_early [expr {max($worst_early, $lead)}]
      set worst_late [expr {max($worst_late, $lag)}]
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$lead > $::env(ECO_PORT_SKEW)} {
        dict lappend early [[$iterm getNet] getName] $iterm
      } elseif {$pass == 1 && $lag > $::env(ECO_PORT_SKEW)} {
        dict lappend late [[$iterm getNet] getName] $iterm
      }
    }
    if {$checked == 0} {
      utl::error FLW 927 "No register on clk's port paths has a clk latency"
    }
    puts [format "eco_route: port skew pass %d, %d port registers, at most %.1f ps early and %.1f ps late, %d early and %d late by over %s ps" \
      $pass $checked $worst_early $worst_late [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]] \
      $::env(ECO_PORT_SKEW)]

    # Late ones, in the first pass only, move to a leaf buffer of their
    # own (the leaf driver's cell), placed at their centroid, and that
    # buffer hangs on an advance buffer (the upper driver's cell) placed
    # beside the driver of the net two levels above the registers, so that
    # the registers keep the tree's depth. The late leaves hang at the far
    # end of a long upper net whose slew there reached 180 ps at FF
    # (runs/r27). An advance buffer beside the leaf's driver lengthened
    # that net and made its registers later (runs/r27); one beside the
    # upper net's driver that drove the registers itself, up to 80 um
    # away, left 94.8 ps of clock slew at them (runs/r28). Now the long
    # wire ends at one input pin, as the tree's own leaves do. Where the
    # upper net's driver has no buffer above it, the advance buffer taps
    # the upper net beside its driver and the registers are one stage
    # deeper. Registers that an earlier round's advance buffer drives are
    # left there, since a second one would tap the same net at the same
    # place.
    dict for {name loads} $late {
      set net [$block findNet $name]
      set driver [[$net getFirstOutput] getInst]
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 929 "Clock net $name of late port registers is not driven by a buffer"
      }
      if {[string match *port_advance_* [$driver getName]]} {
        puts "eco_route: $name, [llength $loads] late port registers left on [$driver getName]"
        continue
      }
      set upper [$input getFirstOutput]
      if {$upper eq "NULL"} {
        utl::error FLW 929 "Clock net [$input getName] above late port registers has no driver"
      }
      set upper [$upper getInst]
      set tap $input
      set tap_driver $upper
      set depth "the tree's depth"
      if {[string match BUF* [[$upper getMaster] getName]] && [$upper findITerm A] ne "NULL"} {
        set above [[$upper findITerm A] getNet]
        if {$above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
          set tap $above
          set tap_driver [[$above getFirstOutput] getInst]
        }
      }
      if {$tap eq $input} {
        set depth "one stage below the tree's depth"
      }
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set centroid [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      set n [incr count]
      set leaf [insert_buffer_before $input [[$driver getMaster] getName] ${prefix}port_advance_${n}_leaf $loads $centroid]
      set advance_master [[$upper getMaster] getName]
      if {![string match BUF* $advance_master]} {
        set advance_master [[$driver getMaster] getName]
      }
      set advance [insert_buffer_before $tap $advance_master ${prefix}port_advance_$n \
        [list [$leaf findITerm A]] [$tap_driver getLocation]]
      puts [format "eco_route: %s, %d late port registers moved to %s at (%.3f, %.3f) um on %s beside %s on %s, at %s" \
        $name [llength $loads] [$leaf getName] [expr {[lindex $centroid 0] / double([$block getDbUnitsPerMicron])}] \
        [expr {[lindex $centroid 1] / double([$block getDbUnitsPerMicron])}] \
        [$advance getName] [$tap_driver getName] [$tap getName] $depth]
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {name loads} $early {
      set net [$block findNet $name]
      set driver [[$net getFirstOutput] getInst]
      set buffer [insert_buffer_before $net $::env(ECO_CLOCK_DELAY_BUFFER) ${prefix}port_delay_[incr count] $loads \
        [$driver getLocation]]
      puts "eco_route: $name, [llength $loads] port registers moved to [$buffer getName]"
    }
  }
  if {$count > 0} {
    report_eco "port skew"
  }
}

# CLOCK LEAVES
# A leaf whose register pins are slow at the typical corner is split. Its
# registers move to a second buffer of the same cell, driven from the same
# net and placed among them, and the buffer in place keeps the macro clock
# pins and the long wire to them. Both halves see about the latency they had.
foreach net [clock_nets] {
  set slew [register_clock_slew $net typical]
  if {$slew <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    utl::error FLW 915 "Clock net [$net getName] ([format %.1f $slew] ps) is not driven by a buffer"
  }
  set driver [$output getInst]
  set input [[$driver findITerm A] getNet]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      lappend moved $iterm
    }
  }
  # A leaf of registers alone keeps the half of them nearer its buffer.
  if {[llength $moved] == [llength [$net getITerms]] - 1} {
    lassign [$driver getLocation] driver_x driver_y
    set distances {}
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] x y
      lappend distances [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set moved {}
    foreach pair [lrange [lsort -integer -index 1 $distances] [expr {[llength $distances] / 2}] end] {
      lappend moved [lindex $pair 0]
    }
  }
  if {[llength $moved] == 0} {
    utl::error FLW 911 "Clock leaf [$net getName] ([format %.1f $slew] ps) has no register to move"
  }
  set x 0
  set y 0
  foreach iterm $moved {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set location [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
  # Placed at the moved sinks' centroid, the second buffer hung a long wire
  # on its parent net, which routed to 92 ps (runs/r15). With
  # ECO_SPLIT_PLACE "driver" it stands beside the buffer that it halves,
  # and its own, stronger output carries the distance.
  if {$::env(ECO_SPLIT_PLACE) eq "driver"} {
    set location [$driver getLocation]
  } elseif {$::env(ECO_SPLIT_PLACE) ne "centroid"} {
    utl::error FLW 924 "ECO_SPLIT_PLACE is $::env(ECO_SPLIT_PLACE), not centroid or driver"
  }
  set split [insert_buffer_before $input [[$driver getMaster] getName] ${prefix}split_[$driver getName] $moved $location]
  puts "eco_route: [$net getName] at [format %.1f $slew] ps, [llength $moved] sinks moved to [$split getName]"
}

# SLEW
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# The resizer buffers a net by the length of its Steiner tree, so a net
# whose route made a long detour can keep its violation. Each such net gets
# a buffer at its driver.
set report $::env(REPORTS_DIR)/eco_route_slew.rpt
report_check_types -max_slew -scenes slow -violators -no_line_splits > $report
set slow_nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {$net ni $slow_nets} {
      lappend slow_nets $net
    }
  } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
    utl::error FLW 916 "Unexpected line in $report: $line"
  }
}
close $stream
set count 0
foreach net $slow_nets {
  set net [sta::sta_to_db_net $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 918 "Net [$net getName] over the slew limit is not driven by a cell"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  insert_buffer_before $net $::env(ECO_SLEW_BUFFER) ${prefix}slew_buffer_[incr count] $loads [[$driver getInst] getLocation]
}
puts "eco_route: [llength $slow_nets] nets buffered at their drivers after repair_design"

# SETUP
# A hold buffer on the data path of an endpoint that misses the setup floor
# at SS, in the functional mode, is taken out, and its loads join its input
# net. The hold repair below then buffers again only the loads that still
# miss hold, and only as far as the setup floor allows, so that hold delay
# on a shared stem moves onto the branches that need it. In runs/r33 the
# base flow's hold buffers on the stem of enq3_ready (six in a row, about
# 150 ps at SS) served hold into u_egress3's ready and valid registers and
# delayed the paths into its enqueue word, whose registers the port skew
# step had moved onto an advance buffer: sign-off read setup -14.6 ps.
# Hold buffers are the flow's (holdN) and the rounds' (hold_buffer_N);
# other buffers stay.
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set removed 0
set setup_endpoints 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set_case_analysis 0 [get_ports scan_en]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_FLOOR)]
  set buffers [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] eq $::env(HOLD_BUF_CELL)
          && [regexp {(^|/)hold[0-9]+$|hold_buffer_[0-9]+$} $name]} {
        dict set buffers $name [sta::sta_to_db_inst $cell]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {$pass == 1} {
    set setup_endpoints [llength $paths]
  }
  set count 0
  dict for {name inst} $buffers {
    incr count [remove_buffer $inst]
  }
  puts "eco_route: setup pass $pass, [llength $paths] endpoints under $::env(ECO_SETUP_FLOOR) ps at SS, $count hold buffers on their paths taken out"
  incr removed $count
  if {$count == 0} {
    break
  }
}
if {$removed > 0} {
  report_eco "setup"
}

# HOLD
# The hold buffers stay clear of the setup floor. Threshold swaps are left
# out, because the resizer's swap stops in the global router's callback on
# a routed database.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_FLOOR) -skip_vt_swap

# Endpoints that the hold repair leaves under the margin at the corners of
# ECO_HOLD_SCENES get a hold buffer of their own in front of the pin.
set count 0
for {set round 1} {$round <= 3} {incr round} {
  set short [find_timing_paths -path_delay min -scenes $::env(ECO_HOLD_SCENES) -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  if {[llength $short] == 0} {
    break
  }
  foreach path $short {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      utl::error FLW 917 "Hold endpoint [get_full_name $pin] is a port"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    insert_buffer_before [$iterm getNet] $::env(HOLD_BUF_CELL) ${prefix}hold_buffer_[incr count] [list $iterm] [$inst getLocation]
  }
  puts "eco_route: round $round, [llength $short] hold endpoints buffered"
}

# PLACEMENT
# Every cell that kept its master and place is locked, so that the
# legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
      && [dict get $instances_before $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that only they are
# routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $instances_before [$inst getName]] || [dict get $instances_before [$inst getName]] ne [instance_state $inst]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}

# With the scope "changed", the nets of every cell near a new or moved one
# are routed again too. The router stops (DRT-1231) when it rips up a net
# routed before the ECO whose pin lacks an access point next to a new cell.
set microns [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_ROUTE_HALO) * $microns)}]
set bin_size [expr {5 * $microns}]
set bins [dict create]
foreach inst [$block getInsts] {
  dict lappend bins [expr {[[$inst getBBox] yMin] / $bin_size}] $inst
}
set neighbours 0
set near {}
if {$::env(ECO_ROUTE_SCOPE) eq "changed"} {
  set near [$block getInsts]
}
foreach inst $near {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [instance_state $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set bin [expr {$y0 / $bin_size - 1}]} {$bin <= $y1 / $bin_size} {incr bin} {
    if {![dict exists $bins $bin]} {
      continue
    }
    foreach other [dict get $bins $bin] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
    }
  }
}
puts "eco_route: $rerouted nets to route again, and $neighbours nets of nearby cells"

# Nets at whose pins an earlier attempt stopped, or that the round lists
# from the start. A listed net that the design no longer has is reported
# and passed over, since the list then belongs to other inputs.
if {[file exists $::env(ECO_RETRY_LIST)]} {
  set stream [open $::env(ECO_RETRY_LIST)]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 920 "Net $name of $::env(ECO_RETRY_LIST) is not in the design"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: $name routed again, as listed"
  }
  close $stream
}
global_route -end_incremental

# With the scope "all", every signal net is routed again from a new global
# route on the ECO's placement. Routing only the changed nets stopped twice
# with DRT-1231 on nets routed before the ECO (runs/r10).
if {$::env(ECO_ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
} elseif {$::env(ECO_ROUTE_SCOPE) eq "guides"} {
  # With the scope "guides", every signal net but the clock tree's loses its
  # wires and is routed again along its global route: the flow's for the
  # nets that the ECO left alone, which the database keeps, and the
  # incremental one for changed nets. The clock nets that the ECO did not
  # change keep their wires, and so their latencies. Routing every net from
  # a new global route moved the clock wires and read worse (runs/r11), and
  # routing only the changed nets stopped with DRT-1231 (runs/r10).
  set kept 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: $cleared signal nets lose their wires, $kept clock nets keep theirs"
} elseif {$::env(ECO_ROUTE_SCOPE) ne "changed"} {
  utl::error FLW 919 "ECO_ROUTE_SCOPE is $::env(ECO_ROUTE_SCOPE), not all, guides or changed"
}

# Every net that the detailed router is to route needs a guide over each of
# its pins: a net without one would be left open or routed off its global
# route.
set unguided {}
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr to_route
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  foreach pin_box $pin_boxes {
    set covered 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin]
          && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend unguided [$net getName]
      break
    }
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 923 "[llength $unguided] of $to_route nets to route have a pin outside their guides: [lrange $unguided 0 9]"
}
puts "eco_route: $to_route nets to route, each pin within its net's guides"

# DETAILED ROUTE
puts [exec bash $::env(MRE_ROOT)/scripts/route_slot.sh $::env(ECO_ROUTE_MEMORY)]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
# A pin without an access point (DRT-1231) is read from the log, since the
# error carries only its number. The nets of all such pins join the retry
# list, whose nets lose their wires before routing, and make starts the
# script again.
if {[catch {detailed_route {*}$route_args} message]} {
  set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {
    lappend pins $pin
  }
  close $stream
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $::env(ECO_RETRY_LIST) a]
  set listed {}
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {$inst eq "NULL"} {
      utl::error FLW 925 "DRT-1231 names $pin, whose instance is not in the design"
    }
    set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
    if {[$net getName] ni $listed} {
      lappend listed [$net getName]
      puts $stream [$net getName]
    }
  }
  close $stream
  utl::error FLW 921 "Detailed route stopped at [llength $pins] pins without access points, nets $listed listed in $::env(ECO_RETRY_LIST)"
}

# ANTENNAS
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
file delete $::env(ROUTE_SLOTS)/[pid]
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 913 "Detailed route ends with $violations violations ($::env(REPORTS_DIR)/5_route_drc.rpt)"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHANGES
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  if {![dict exists $instances_before $name]} {
    dict incr added [$master getName]
  } elseif {[lindex [dict get $instances_before $name] 0] ne [$master getName]} {
    incr resized
  }
}
set count 0
dict for {master number} $added {
  incr count $number
}
puts "eco_route: $count cells added ($added), $resized resized"

report_eco after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_final.sdc
