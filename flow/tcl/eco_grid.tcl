source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]

# Shapes of each supply net by layer, vias by their lower and upper layer
proc grid_counts {} {
  set counts [dict create]
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set key "$name [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          set key "$name [[$box getTechLayer] getName]"
        }
        dict incr counts $key
      }
    }
  }
  return $counts
}

# CHIP GRID
# The supply nets lose every special wire and pin, and the floorplan's grid
# script builds them again with the chip grid's pitch from CHIP_GRID_PITCH.
# Every shape up to M7 must come back as it was, so that no routed signal
# wire meets a new one, and only M8, M9 and their vias may change.
set before [grid_counts]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen
set after [grid_counts]

foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
  if {[regexp {M8|M9} $key]} {
    puts "eco_grid: $key $old -> $new"
  } elseif {$old != $new} {
    utl::error FLW 930 "The grid changed below M8: $key $old -> $new"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_final.sdc
