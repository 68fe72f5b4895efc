# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 straps serve the centre column. M6 and M7
# straps run over the whole die, slices included, and M8 and M9 carry the
# chip grid. Each M9 strap of a rail is 25 um from the next, so that a
# bump every 50 um on a 16 um pad always lands on a strap of its rail. The
# grid ECO of the routed top (flow/tcl/eco_grid.tcl) sets a finer pitch.
set chip_pitch 25.0
if {[info exists ::env(CHIP_GRID_PITCH)]} {
  set chip_pitch $::env(CHIP_GRID_PITCH)
}
set chip_width 1.6
set chip_spacing [expr {$chip_pitch / 2.0 - $chip_width}]
set chip_offset [expr {$chip_pitch / 2.0 - $chip_width / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset $chip_offset
add_pdn_stripe -grid core -layer M9 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset $chip_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so the cuts
# are pitched by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice's M5 supply straps take vias from the M6 straps over it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mre_slice
add_pdn_connect -grid slices -layers {M5 M6}

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
