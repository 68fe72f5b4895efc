set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set slvt_limit 35.0
set channel_limit 10.0
set planned_utilization 56.0

# CELLS AND AREAS
# Taps count as standard cells, fill and decaps do not. Utilization is
# given both ways: cells over the core less macros, and cells and macros
# over the core, which is how the plan sized the slice.
proc measure {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set figures [dict create design [$block getName] units $units macros {} unplaced 0 taps 0 fill 0 logic 0 sequential 0 \
    cell_area 0.0 SLVT 0 LVT 0 RVT 0 other 0 SLVT_area 0.0 LVT_area 0.0 RVT_area 0.0 other_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend figures macros $inst
      continue
    }
    if {![$inst isPlaced]} {
      dict incr figures unplaced
    }
    set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr figures fill
      continue
    }
    dict set figures cell_area [expr {[dict get $figures cell_area] + $size}]
    if {[string match TAPCELL* $name]} {
      dict incr figures taps
      continue
    }
    dict incr figures logic
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
      dict incr figures sequential
    }
    switch -regexp -- $name {
      {_ASAP7_75t_SL$} { set vt SLVT }
      {_ASAP7_75t_L$} { set vt LVT }
      {_ASAP7_75t_R$} { set vt RVT }
      default { set vt other }
    }
    dict incr figures $vt
    dict set figures ${vt}_area [expr {[dict get $figures ${vt}_area] + $size}]
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  set macro_area 0.0
  foreach macro [dict get $figures macros] {
    set box [$macro getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + $width * $height / $units / $units}]
    }
  }
  dict set figures core_area $core_area
  dict set figures macro_area $macro_area
  if {$core_area > $macro_area} {
    dict set figures utilization [expr {100.0 * [dict get $figures cell_area] / ($core_area - $macro_area)}]
    dict set figures utilization_with_macros [expr {100.0 * ([dict get $figures cell_area] + $macro_area) / $core_area}]
  }
  return $figures
}

# CHANNELS
# A macro's channel on one side is the gap to the nearest macro that faces
# it there, that is, whose extent overlaps it along the other axis.
proc channels {figures} {
  set units [dict get $figures units]
  set macros [dict get $figures macros]
  set found {}
  set overlaps {}
  foreach first $macros {
    set a [$first getBBox]
    set nearest {}
    foreach second $macros {
      if {$second eq $first} {
        continue
      }
      set b [$second getBBox]
      set x_overlap [expr {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]}]
      set y_overlap [expr {[$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]}]
      if {$x_overlap && $y_overlap} {
        lappend overlaps [lsort [list [$first getName] [$second getName]]]
        continue
      }
      if {$y_overlap} {
        set side [expr {[$b xMin] >= [$a xMax] ? "east" : "west"}]
        set gap [expr {$side eq "east" ? [$b xMin] - [$a xMax] : [$a xMin] - [$b xMax]}]
      } elseif {$x_overlap} {
        set side [expr {[$b yMin] >= [$a yMax] ? "north" : "south"}]
        set gap [expr {$side eq "north" ? [$b yMin] - [$a yMax] : [$a yMin] - [$b yMax]}]
      } else {
        continue
      }
      if {![dict exists $nearest $side] || $gap < [lindex [dict get $nearest $side] 0]} {
        dict set nearest $side [list $gap $second]
      }
    }
    dict for {side value} $nearest {
      lassign $value gap second
      set pair [lsort [list [$first getName] [$second getName]]]
      dict set found $pair [list [expr {$gap / $units}] [expr {$side in {east west} ? "east-west" : "north-south"}] \
        [[$first getMaster] getName] [[$second getMaster] getName]]
    }
  }
  return [list $found [lsort -unique $overlaps]]
}

# INPUTS
set levels {}
foreach {level variable} {mre_slice FIGURES_SLICE_ODB mre_top FIGURES_TOP_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set, so $level is not measured"
    continue
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "no database $path for $level"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path: $message"
    continue
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$path holds [$block getName], not $level"
    continue
  }
  puts "floorplan_figures: $level from $path"
  dict set levels $level [measure $block]
}

# A level that can't be measured is dropped from the tables, and the run
# fails at the end.
dict for {level figures} $levels {
  set problem ""
  if {![dict get $figures logic]} {
    set problem "no standard cells in $level"
  } elseif {[dict get $figures unplaced]} {
    set problem "[dict get $figures unplaced] standard cells of $level are not placed"
  } elseif {![dict exists $figures utilization]} {
    set problem "$level has no core area outside its macros"
  }
  if {$problem ne ""} {
    fail $problem
    dict unset levels $level
  }
}
if {![dict size $levels]} {
  puts "floorplan_figures: stopped, $failures failures"
  exit 1
}

# AREA TABLE
puts ""
puts [format "%-46s[string repeat " %12s" [dict size $levels]]" figure {*}[dict keys $levels]]
foreach {label key format} {
  "core area (um2)" core_area %12.1f
  "macro area in the core (um2)" macro_area %12.1f
  "standard-cell area (um2)" cell_area %12.1f
  "utilization, cells over core less macros (%)" utilization %12.1f
  "utilization, cells and macros over core (%)" utilization_with_macros %12.1f
  "standard cells" logic %12d
  "  sequential" sequential %12d
  "taps" taps %12d
  "fill and decaps" fill %12d
} {
  set row [format "%-46s" $label]
  dict for {level figures} $levels {
    append row " " [format $format [dict get $figures $key]]
  }
  puts $row
}
if {[dict exists $levels mre_slice]} {
  puts [format "slice utilization, planned %.0f%% of cells and macros over the core: %.1f%%" $planned_utilization \
    [dict get $levels mre_slice utilization_with_macros]]
}

# VT MIX
# Each level on its own, and the engine as the top's own cells and one
# slice's for every slice instance at the top.
set mixes $levels
if {[dict exists $levels mre_slice] && [dict exists $levels mre_top]} {
  set copies 0
  foreach macro [dict get $levels mre_top macros] {
    if {[[$macro getMaster] getName] eq "mre_slice"} {
      incr copies
    }
  }
  if {$copies != 4} {
    fail "mre_top holds $copies slice instances, not 4"
  }
  set engine {}
  foreach key {logic SLVT LVT RVT other SLVT_area LVT_area RVT_area other_area} {
    dict set engine $key [expr {[dict get $levels mre_top $key] + $copies * [dict get $levels mre_slice $key]}]
  }
  dict set mixes engine $engine
}

puts ""
puts [format "%-10s %-6s %9s %8s %12s %8s" level Vt cells share "area (um2)" share]
dict for {level figures} $mixes {
  set total_area [expr {[dict get $figures SLVT_area] + [dict get $figures LVT_area] + [dict get $figures RVT_area] + [dict get $figures other_area]}]
  foreach vt {SLVT LVT RVT other} {
    set count_share [expr {100.0 * [dict get $figures $vt] / [dict get $figures logic]}]
    set area_share [expr {100.0 * [dict get $figures ${vt}_area] / $total_area}]
    puts [format "%-10s %-6s %9d %7.1f%% %12.1f %7.1f%%" $level $vt [dict get $figures $vt] $count_share [dict get $figures ${vt}_area] $area_share]
    if {$vt eq "SLVT" && max($count_share, $area_share) > $slvt_limit} {
      fail [format "SLVT is %.1f%% of the cells and %.1f%% of their area in %s, above %.0f%%" $count_share $area_share $level $slvt_limit]
    }
  }
}

# CHANNEL TABLE
# At the top the slice channels are held to the limit: between the slices
# of a column, and between each slice and the centre column that the
# flow's floorplan setting gives. Gaps between memories are listed but not judged, because
# inside a slice the spine between memory columns holds logic.
puts ""
puts [format "%-10s %-40s %9s  %-12s %s" level channel "width um" direction between]
dict for {level figures} $levels {
  lassign [channels $figures] found overlaps
  if {[llength $overlaps]} {
    fail "macros of $level overlap: [lrange $overlaps 0 2]"
  }
  if {![dict size $found]} {
    fail "no two macros of $level face each other, so no channel width"
  }
  set slice_pairs 0
  dict for {pair value} $found {
    lassign $value gap direction first_kind second_kind
    set kinds [lsort [list $first_kind $second_kind]]
    set judged [expr {$kinds eq {mre_slice mre_slice} && $direction eq "north-south"}]
    if {$judged} {
      incr slice_pairs
    }
    puts [format "%-10s %-40s %9.2f  %-12s %s%s" $level [join $kinds " to "] $gap $direction [join $pair " and "] \
      [expr {$judged && $gap > $channel_limit ? ", above $channel_limit um" : ""}]]
    if {$judged && $gap > $channel_limit} {
      fail [format "channel of %.2f um between %s, above %.0f um" $gap [join $pair " and "] $channel_limit]
    }
  }
  if {$level ne "mre_top"} {
    continue
  }
  if {$slice_pairs != 2} {
    fail "$slice_pairs channels between slices at mre_top, 2 expected"
  }
  if {![info exists ::env(CENTRE_COLUMN)] || [llength $::env(CENTRE_COLUMN)] != 2} {
    fail "CENTRE_COLUMN does not give the centre column's west and east edges"
    continue
  }
  lassign $::env(CENTRE_COLUMN) centre_west centre_east
  set units [dict get $figures units]
  foreach macro [dict get $figures macros] {
    if {[[$macro getMaster] getName] ne "mre_slice"} {
      continue
    }
    set box [$macro getBBox]
    set west [expr {[$box xMin] / $units}]
    set east [expr {[$box xMax] / $units}]
    set gap [expr {$east <= $centre_west ? $centre_west - $east : $west - $centre_east}]
    set over [expr {$gap > $channel_limit || $gap < 0}]
    puts [format "%-10s %-40s %9.2f  %-12s %s and the centre column%s" $level "mre_slice to centre column" $gap east-west \
      [$macro getName] [expr {$over ? ", outside 0 to $channel_limit um" : ""}]]
    if {$over} {
      fail [format "channel of %.2f um between %s and the centre column, outside 0 to %.0f um" $gap [$macro getName] $channel_limit]
    }
  }
}

if {$failures} {
  puts "floorplan_figures: FAIL, $failures failures"
  exit 1
}
puts "floorplan_figures: pass"
