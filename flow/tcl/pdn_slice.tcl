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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_STRAP_PITCH) -offset 0.3 -extend_to_boundary

# Rows that begin or end at a memory are fed from one side only, and the
# slice's worst drop lies at such a row end, 4.4 um from its strap
# (runs/r14). With SLICE_EDGE_STRAPS = 1, a strap pair stands just outside
# each memory's halo wherever no regular strap lies within a micron.
if {$::env(SLICE_EDGE_STRAPS)} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core_x0 [expr {[[$block getCoreArea] xMin] / $units}]
  set core_width [expr {[[$block getCoreArea] xMax] / $units - $core_x0}]
  set pair 0.312
  set offsets {}
  for {set x 0.3} {$x < $core_width} {set x [expr {$x + $::env(SLICE_STRAP_PITCH)}]} {
    lappend offsets $x
  }
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      # east of the memory the rows begin past its halo, west of it they end
      lappend edges [expr {[$box xMax] / $units + 1.0 - $core_x0 + 0.1}]
      lappend edges [expr {[$box xMin] / $units - 1.0 - $core_x0 - 0.1 - $pair}]
    }
  }
  set added {}
  foreach offset [lsort -real -unique $edges] {
    if {$offset < 0 || $offset + $pair > $core_width} {
      continue
    }
    set near 0
    foreach x $offsets {
      if {abs($x - $offset) < 1.0} {
        set near 1
      }
    }
    if {!$near} {
      lappend offsets $offset
      lappend added $offset
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_STRAP_PITCH) \
        -offset $offset -number_of_straps 1 -extend_to_boundary
    }
  }
  puts "pdn_slice: strap pairs at memory edges, at [lsort -real $added] um from the core's west edge"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORY GRID
# The memories' M4 supply pins take vias from the M5 straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
