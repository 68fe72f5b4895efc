set odb $::env(FLAT_ODB)
set out $::env(FLAT_OUT)
if {![file readable $odb]} {
  puts "FAIL no database $odb"
  exit 1
}

# LIBRARIES
# Cell delays play no part in the estimate, so the slow corner serves both.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[format $family $vt]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $odb
set block [ord::get_db_block]
set design [$block getName]
set stage [file rootname [file tail $odb]]

# NETLIST
# Taps, fillers and decaps have no logic and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.$stage.v

# PLACEMENT ESTIMATE
# The stage's own SDC marks the clock nets, which take the tree's wires on
# M5. Before the tree their estimate is written too, but it is only read
# when clocks are propagated.
set sdc [file rootname $odb].sdc
if {![file readable $sdc]} {
  puts "FAIL no constraints $sdc"
  exit 1
}
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$design.$stage.estimate.spef

puts [format "flat_timing_netlist: %s from %s, %d instances" $design [file tail $odb] [llength [$block getInsts]]]
