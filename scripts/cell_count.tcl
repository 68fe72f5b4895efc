#!/usr/bin/env tclsh

proc read_netlist {path} {
  set modules {}
  set module ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
      dict lappend modules $module $type
    }
  }
  close $file
  if {![dict size $modules]} {
    error "$path: no module found"
  }
  return $modules
}

# The unit is the RTL module: synthesis names each elaborated copy
# MODULE$PATH.
proc unit_of {module} {
  return [lindex [split $module \$] 0]
}

proc kind_of {type} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $type]} { return sequential }
  if {[regexp {^fake} $type]} { return macro }
  if {[regexp {^mre_} $type]} { return block }
  if {[regexp {^(BUF|TIE)} $type]} { return buffer }
  return logic
}

# cells {unit {instances N cells N sequential N buffer N macro N}}
proc count_level {modules top} {
  set counts {}
  set stack [list $top]
  while {[llength $stack]} {
    set module [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set unit [unit_of $module]
    dict incr counts $unit,instances
    foreach type [dict get $modules $module] {
      if {[dict exists $modules $type]} {
        lappend stack $type
        continue
      }
      set kind [kind_of $type]
      if {$kind ni {macro block}} {
        dict incr counts $unit,cells
      }
      dict incr counts $unit,$kind
    }
  }
  return $counts
}

proc print_level {label modules top} {
  set counts [count_level $modules $top]
  set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
  puts [format "%s" $label]
  puts [format "  %-24s %9s %9s %11s %9s %7s" unit instances cells sequential buffers macros]
  set total 0
  foreach unit $units {
    set values {}
    foreach field {instances cells sequential buffer macro} {
      lappend values [expr {[dict exists $counts $unit,$field] ? [dict get $counts $unit,$field] : 0}]
    }
    puts [format "  %-24s %9d %9d %11d %9d %7d" $unit {*}$values]
    incr total [lindex $values 1]
  }
  puts [format "  %-24s %9s %9d" total "" $total]
  return $total
}

if {[llength $argv] < 1} {
  puts stderr "usage: cell_count.tcl SLICE_NETLIST \[TOP_NETLIST\]"
  exit 2
}

set slice_cells [print_level "mre_slice ([lindex $argv 0])" [read_netlist [lindex $argv 0]] mre_slice]
if {[llength $argv] > 1} {
  set top_modules [read_netlist [lindex $argv 1]]
  set top_cells [print_level "mre_top ([lindex $argv 1])" $top_modules mre_top]
  puts [format "all levels: %d cells (top %d + 4 x slice %d)" [expr {$top_cells + 4 * $slice_cells}] $top_cells $slice_cells]
}
