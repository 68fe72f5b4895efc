source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# MODE
# The mode's own SDC, with scan_en held, as sign-off reads it.
set mode $::env(REPORT_MODE)
set design [[ord::get_db_block] getName]
set stage [file rootname [file tail $::env(REPORT_ODB)]]
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(MRE_ROOT)/constraints/$design.$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed databases are extracted, others estimated with the tree's wires
# on M5.
if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# REPORTS
set report $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
sta::redirect_file_begin $report
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $total $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
if {$built} {
  report_clock_skew
}
sta::redirect_file_end
puts "timing report: $report"
