# The routing ECO's name check (flow/tcl/eco_route.tcl, error FLW 926) on a
# bad input: a new buffer asked for under the name of a cell that the
# slice's first routing ECO added (slew_buffer_1), as a second round
# without its name prefix would. The procedure is read from the ECO script
# and run here, so the script itself is what fails.
#   openroad -exit -no_init tests/cases/eco_names/demo.tcl
# It passes when the procedure stops with FLW 926 and the database keeps
# one cell of that name.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
read_db $root/build/flow_slice/results/asap7/mre_slice/eco_route/6_final.odb
set block [ord::get_db_block]

set taken [$block findInst slew_buffer_1]
if {$taken eq "NULL"} {
  error "slew_buffer_1 is not in the database"
}
set net [[$taken findITerm A] getNet]
set instances [llength [$block getInsts]]

set stream [open $root/flow/tcl/eco_route.tcl]
set lines [split [read $stream] \n]
close $stream
set first [lsearch -glob $lines {proc insert_buffer_before *}]
set last [lsearch -start $first -exact $lines "\}"]
if {$first < 0 || $last < $first} {
  error "insert_buffer_before was not found in flow/tcl/eco_route.tcl"
}
eval [join [lrange $lines $first $last] \n]

if {[catch {insert_buffer_before $net BUFx2_ASAP7_75t_L slew_buffer_1 {} [$taken getLocation]} message]} {
  puts "demo: the check stopped: $message"
  if {[string match "*FLW-0926*" $message] && [llength [$block getInsts]] == $instances} {
    puts "demo: PASS, the bad input fails the check and no cell was made"
    exit 0
  }
  puts "demo: FAIL, the check stopped for another reason"
  exit 1
}
puts "demo: FAIL, a second cell named slew_buffer_1 was made"
exit 1
