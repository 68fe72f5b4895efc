# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M5 straps that are also the slice's supply pins.
# The top reaches them from its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Rows that begin or end at a memory are fed from one side only, and the
# slice's worst drop lay at such a row end, 4.4 um from its strap
# (runs/r14). The regular straps are shifted to the offset at which the
# longest such row end is shortest (SLICE_STRAP_OFFSET = auto), and a strap
# pair stands just outside a memory's halo where a row end is still more
# than SLICE_ROW_END_LIMIT from a strap. Pairs at every memory edge of the
# east column cost the tracks that cross it (runs/r19).
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $units}]
set core_x1 [expr {[[$block getCoreArea] xMax] / $units}]
set core_width [expr {$core_x1 - $core_x0}]
set pitch $::env(SLICE_STRAP_PITCH)
set pair 0.312
set halo 1.0
set row_starts {}
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set east [expr {[$box xMax] / $units + $halo - $core_x0}]
    set west [expr {[$box xMin] / $units - $halo - $core_x0}]
    if {$east < $core_width - $pitch} {
      lappend row_starts $east
    }
    if {$west > $pitch} {
      lappend row_ends $west
    }
  }
}

# Distance from a row start to the first strap east of it, and from a row
# end to the last strap west of it, for straps at offset + k * pitch
proc start_gap {start offset pitch} {
  return [expr {$offset + $pitch * ceil(($start - $offset) / $pitch) - $start}]
}
proc end_gap {end offset pitch pair} {
  return [expr {$end - ($offset + $pitch * floor(($end - $pair - $offset) / $pitch) + $pair)}]
}

if {$::env(SLICE_STRAP_OFFSET) eq "auto"} {
  set strap_offset 0.0
  set best_length inf
  for {set step 0} {$step * 0.054 < $pitch} {incr step} {
    set offset [expr {$step * 0.054}]
    set longest 0.0
    foreach start $row_starts {
      set longest [expr {max($longest, [start_gap $start $offset $pitch])}]
    }
    foreach end $row_ends {
      set longest [expr {max($longest, [end_gap $end $offset $pitch $pair])}]
    }
    if {$longest < $best_length - 1e-6} {
      set best_length $longest
      set strap_offset $offset
    }
  }
} else {
  set strap_offset $::env(SLICE_STRAP_OFFSET)
}
puts "pdn_slice: M5 strap offset $strap_offset um"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $strap_offset -extend_to_boundary

# Offsets of single pairs, from the core's west edge. The core's width is
# no whole number of pitches, so a shifted grid can also leave the rows at
# a core edge far from a strap: a closing pair stands there when that end
# lies over half a pitch away.
set pairs {}
set limit $::env(SLICE_ROW_END_LIMIT)
foreach start [lsort -real -unique $row_starts] {
  if {[start_gap $start $strap_offset $pitch] > $limit} {
    lappend pairs [expr {$start + 0.1}]
  }
}
foreach end [lsort -real -unique $row_ends] {
  if {[end_gap $end $strap_offset $pitch $pair] > $limit} {
    lappend pairs [expr {$end - 0.1 - $pair}]
  }
}
if {$strap_offset > $pitch / 2} {
  lappend pairs 0.072
}
if {[end_gap $core_width $strap_offset $pitch $pair] > $pitch / 2} {
  lappend pairs [expr {$core_width - $pair - 0.036}]
}
foreach offset $pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset -number_of_straps 1 -extend_to_boundary
}
puts "pdn_slice: single strap pairs at [lsort -real $pairs] um from the core's west edge"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
# The memories' M4 supply pins take vias from the M5 straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
