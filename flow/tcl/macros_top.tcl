# SLICES
# One slice in each corner, mirrored on the east side so that every
# slice's pin edge faces the centre column. The slices reach the die edge,
# outside the core, where place_macro refuses them, so they are placed in
# the database. The north row sits on the 0.048 um M4 grid, so that the
# slice pins stay on the top's tracks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set slice_master [[ord::get_db] findMaster mre_slice]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]
set east [expr {$die_width - $slice_width}]
set north [expr {0.048 * floor(($die_height - $slice_height) / 0.048)}]

foreach {name x y orientation} [list u_slice0 0 $north R0 u_slice1 0 0 R0 u_slice2 $east 0 MY u_slice3 $east $north MY] {
  set slice [$block findInst $name]
  $slice setOrient $orientation
  $slice setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $slice setPlacementStatus FIRM
}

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
