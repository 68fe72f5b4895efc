# SLICES
# One slice in each corner, mirrored on the east side so that every
# slice's pin edge faces the centre column.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set slice_master [[ord::get_db] findMaster mre_slice]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set east [expr {$die_width - $slice_width}]
set north [expr {$die_height - $slice_height}]

place_macro -macro_name u_slice0 -location [list 0 $north] -orientation R0
place_macro -macro_name u_slice1 -location [list 0 0] -orientation R0
place_macro -macro_name u_slice2 -location [list $east 0] -orientation MY
place_macro -macro_name u_slice3 -location [list $east $north] -orientation MY

# MEMORIES
# The list banks stand as two columns of four around a spine on the centre
# line, pins facing it; the west column is mirrored. The group table sits
# north of them as a facing pair around the ingress logic. Positions are on
# multiples of 0.432 um in x and 2.16 um in y to meet tracks and rows.
proc snap {value step} {
  return [expr {$step * floor($value / $step + 0.5)}]
}

proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set list_banks [memories fakeram_256x64]
set group_table [memories fakeram7_256x32]
if {[llength $list_banks] != 8 || [llength $group_table] != 2} {
  utl::error FLW 807 "Top memories not found as 8 list banks and 2 group table halves: $list_banks / $group_table"
}

set centre [expr {$die_width / 2}]
set list_spine 14.256
set west_column [snap [expr {$centre - $list_spine / 2 - 16.72}] 0.432]
set east_column [snap [expr {$centre + $list_spine / 2}] 0.432]
set list_step 43.2
set list_bottom [snap [expr {($die_height - 3 * $list_step - 42.0) / 2}] 2.16]

foreach bank [lrange $list_banks 0 3] row {0 1 2 3} {
  place_macro -macro_name $bank -location [list $west_column [expr {$list_bottom + $row * $list_step}]] -orientation MY
}
foreach bank [lrange $list_banks 4 7] row {0 1 2 3} {
  place_macro -macro_name $bank -location [list $east_column [expr {$list_bottom + $row * $list_step}]] -orientation R0
}

set group_spine 8.64
set group_row [snap [expr {$die_height - 42.0 - 2.5}] 2.16]
place_macro -macro_name [lindex $group_table 0] -location [list [snap [expr {$centre - $group_spine / 2 - 8.36}] 0.432] $group_row] -orientation MY
place_macro -macro_name [lindex $group_table 1] -location [list [snap [expr {$centre + $group_spine / 2}] 0.432] $group_row] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
