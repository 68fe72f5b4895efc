# The routing ECO's guide check (flow/tcl/eco_route.tcl, error FLW 923) on a
# bad input: the slice's threshold-swap ECO with one net's wires and guides
# removed. The check's own lines are read from the ECO script and run here,
# so the script itself is what fails.
#   openroad -exit -no_init tests/cases/eco_guides/demo.tcl
# It passes when the check stops with FLW 923 naming that net.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
read_db $root/build/flow_slice/results/asap7/mre_slice/eco/6_final.odb
set block [ord::get_db_block]

set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3
      && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "no routed signal net with guides in the database"
}
odb::dbWire_destroy [$victim getWire]
foreach guide [$victim getGuides] {
  odb::dbGuide_destroy $guide
}
puts "demo: [$victim getName] has lost its wires and guides"

set stream [open $root/flow/tcl/eco_route.tcl]
set lines [split [read $stream] \n]
close $stream
set first [lsearch -glob $lines {# Every net that the detailed router is to route needs a guide*}]
set last [lsearch -glob $lines {puts "eco_route: $to_route nets to route, each pin within*}]
if {$first < 0 || $last < $first} {
  error "the guide check was not found in flow/tcl/eco_route.tcl"
}
if {[catch {eval [join [lrange $lines $first $last] \n]} message]} {
  puts "demo: the check stopped: $message"
  if {[string match "*FLW-0923*" $message] || [string match "*[$victim getName]*" $message]} {
    puts "demo: PASS, the bad input fails the check"
    exit 0
  }
  puts "demo: FAIL, the check stopped for another reason"
  exit 1
}
puts "demo: FAIL, the check passed a net without guides"
exit 1
