# Static drop of a placed or clock-tree database, before routing, for
# judging a grid change early. The grid is fed over its M5 straps, as the
# slice's supply pins are at sign-off, and each cell draws the power that
# OpenSTA gives it with its default activity at the typical corner, so the
# figures compare grids on the same flow and are no sign-off figures.
#   PROBE_ODB=... openroad -exit -no_init scripts/ir_probe.tcl
# Prints the worst drop on VDD and VSS in percent of 0.7 V and the
# instance where it occurs.
foreach var {PROBE_ODB} {
  if {![info exists ::env($var)]} {
    error "$var is not set"
  }
}
set platform /opt/orfs/flow/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*] \
    $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_128x64.lib] {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set file [file rootname $::env(PROBE_ODB)].probe_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  puts [format "ir_probe: %s worst drop %.3f%% at %s" $net [expr {100 * $worst / 0.7}] $where]
}
