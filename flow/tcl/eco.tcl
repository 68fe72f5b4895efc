source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction of this database, one file a corner, since the
# flow's extraction read the slow corner's setup 280 ps better.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP
# Only threshold swaps from LVT to SLVT on the failing paths, whose cells
# keep every pin shape, so that the routed wires stay as they are and no net
# is routed again. The resizer's own swap stops in the global router's
# callback on a routed database, so the swaps are made here.
set block [ord::get_db_block]
set db [ord::get_db]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
for {set round 1} {$round <= 10} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ni $cells} {
          lappend cells $inst
        }
      }
    }
  }
  set count 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\S+)_ASAP7_75t_L$} $name -> base] || [string match clk* [$inst getName]] || [$inst isBlock]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    incr count
  }
  puts "eco: round $round, [llength $cells] cells on paths within the margin, $count swapped to SLVT"
  report_worst_slack -max -digits 1
  if {$count == 0} {
    break
  }
}

# CHANGES
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 901 "The repair added $name, which would need routing"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells changed their threshold, none added"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_final.sdc
