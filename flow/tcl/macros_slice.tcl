# MEMORIES
# The flow banks and the subscriber bank stand in two columns around a
# vertical spine that holds the update loop, with pins facing the spine.
# The west column is mirrored to turn its pins east. The profile memory
# closes the spine's south end in the east column, pins facing west too.
proc memories {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set flow_banks [memories fakeregfile_128x64 *flow*]
set subscriber_bank [memories fakeregfile_128x64 *sub*]
set profiles [memories fakeram7_128x64 *]
if {[llength $flow_banks] != 4 || [llength $subscriber_bank] != 1 || [llength $profiles] != 1} {
  utl::error FLW 802 "Slice memories not found as 4 flow banks, 1 subscriber bank and 1 profile memory: $flow_banks / $subscriber_bank / $profiles"
}

# Columns sit on multiples of 0.432 um in x and 2.16 um in y, so that
# macro pins meet the M4 and M5 tracks and the rows.
# The pair is centred on the slice's height, next to the middle of the pin
# edge.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / $units}]
set spine_width 15.552
set west_column [expr {0.432 * ceil([[$block getCoreArea] xMin] / $units / 0.432)}]
set east_column [expr {$west_column + 8.64 + $spine_width}]
set bank_step 34.56
set bottom [expr {2.16 * floor(($die_height - 2 * $bank_step - 33.6) / 2 / 2.16)}]

place_macro -macro_name [lindex $flow_banks 0] -location [list $west_column $bottom] -orientation MY
place_macro -macro_name [lindex $flow_banks 1] -location [list $west_column [expr {$bottom + $bank_step}]] -orientation MY
place_macro -macro_name $subscriber_bank -location [list $west_column [expr {$bottom + 2 * $bank_step}]] -orientation MY

# The east column stands between the spine and the inner half, so the
# loop's wires to the inner half cross it. Passages above the profile
# memory and between the two banks give them room, where a closed column
# sent global route across the memories (runs/r21).
set passage 6.48
set profile_height [expr {[[[$block findInst [lindex $profiles 0]] getMaster] getHeight] / $units}]
set lower_bank [expr {$bottom + $profile_height + $passage}]
set upper_bank [expr {$lower_bank + $bank_step + $passage}]
place_macro -macro_name $profiles -location [list $east_column $bottom] -orientation R0
place_macro -macro_name [lindex $flow_banks 2] -location [list $east_column $lower_bank] -orientation R0
place_macro -macro_name [lindex $flow_banks 3] -location [list $east_column $upper_bank] -orientation R0

foreach name [concat $flow_banks $subscriber_bank $profiles] {
  [$block findInst $name] setPlacementStatus FIRM
}
