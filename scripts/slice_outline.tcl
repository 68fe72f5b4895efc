#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: slice_outline.tcl SYNTH_STAT NETLIST"
  exit 2
}
lassign $argv stat_path netlist_path

# AREAS
set file [open $stat_path]
set stat [read $file]
close $file
if {![regexp {Chip area for top module '\\mre_slice': ([0-9.]+)} $stat -> chip_area]} {
  puts stderr "$stat_path: no chip area for mre_slice"
  exit 1
}
set file [open $netlist_path]
set flops [regexp -all -line {^\s+DFFHQNx[0-9]_ASAP7_75t_\S+ } [read $file]]
close $file

set memory_area [expr {5 * 8.36 * 33.6 + 16.72 * 21.6}]
set cell_area [expr {$chip_area - $memory_area}]
set scan_area [expr {$flops * (0.3645 - 0.2916)}]

# One BUFx2 of hold repair for every four flip-flops or so, as seen on this
# kit at this size.
set hold_area [expr {0.28 * $flops * 0.0729}]
set placed_area [expr {1.15 * ($cell_area + $scan_area + $hold_area) + $memory_area}]
set core_area [expr {$placed_area / 0.56}]

# OUTLINE
# Upright 2:1, the width on 0.432 um and the height on 2.16 um, plus the
# 1.08 um ring between die and core.
set width [expr {0.432 * round(sqrt($core_area / 2) / 0.432)}]
set height [expr {2.16 * round($core_area / $width / 2.16)}]
puts [format "cells %.0f um2, scan %.0f um2 (%d flip-flops), hold %.0f um2, memories %.0f um2" $cell_area $scan_area $flops $hold_area $memory_area]
puts [format "routed %.0f um2 at 1.15 growth, core %.0f um2 at 56%%" $placed_area $core_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$width + 2.16}] [expr {$height + 2.16}]]
