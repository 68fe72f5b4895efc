#!/usr/bin/env tclsh

# RELEASED SHAPES
# The release withdrew the 256-word 1R1W register file. Of the register
# files only 128x64 is released, and of the single-port RAMs these three.
set released {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}

if {![llength $argv]} {
  puts stderr "usage: check_macros.tcl NETLIST..."
  exit 2
}

set failures 0
foreach path $argv {
  set file [open $path]
  set counts {}
  set modules 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s} $line]} {
      incr modules
    } elseif {[regexp {^\s+\\?(fake\S*|sram\S*)\s+\\?(\S+)\s+\(} $line -> type instance]} {
      dict lappend counts $type $instance
    }
  }
  close $file
  if {!$modules} {
    puts "FAIL $path: no module read"
    incr failures
    continue
  }
  dict for {type instances} $counts {
    if {$type in $released} {
      puts "ok   $path: [llength $instances] x $type"
    } elseif {[string match fakeregfile_* $type]} {
      puts "FAIL $path: [llength $instances] x $type, a register file shape that the release does not have (only fakeregfile_128x64)"
      incr failures
    } else {
      puts "FAIL $path: [llength $instances] x $type, not a released memory shape"
      incr failures
    }
  }
}
exit [expr {$failures > 0}]
