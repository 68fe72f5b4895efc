set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$root/build/ms"}]]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  fail $message
  puts "$::script_name: stopped"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

# Runs a reading command and stops on an error, or on a message that
# reports an error or names something the reader could not find.
proc reading {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$label: $message"
  }
  set lost [regexp -all -line -nocase {not found|cannot open|can't open|no such file|unresolved|undefined|error} $text]
  if {$lost} {
    foreach line [lrange [split [string trim $text] \n] 0 4] {
      puts "     $line"
    }
    stop "$label: $lost lines with an error or a name not found"
  }
}

# LIBRARIES
# The kit's clock gates pass the falling clock edge only under a condition
# on ENA and SE, so OpenSTA drops the edge where scan_en holds SE high and
# every register behind the gate goes untimed in shift mode. A copy of the
# sequential views without that condition is read instead.
proc open_gate_view {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $path
  }
  file mkdir $::work/liberty
  set copy $::work/liberty/[file tail $path]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_libraries {corner} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      set path $nldm/asap7sc7p5t_[format $family $vt $tag]
      require $path
      if {[string match SEQ* $family]} {
        set path [open_gate_view $path]
      }
      reading [file tail $path] [list read_liberty $path]
    }
  }
  # The memories have a typical view only.
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
    require $nldm/$macro.lib
    reading $macro.lib [list read_liberty $nldm/$macro.lib]
  }
}

# NETLISTS
# Every leaf cell must have a Liberty view, and in a flat design every
# slice must be the slice's netlist.
proc check_link {flat} {
  set black_boxes {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      lappend black_boxes [get_full_name $cell]
    }
  }
  if {[llength $black_boxes]} {
    stop "[llength $black_boxes] cells without a Liberty view, such as [lrange $black_boxes 0 2]"
  }
  if {!$flat} {
    return
  }
  foreach slice $::slices {
    set cell [get_cells -quiet $slice]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      stop "$slice is not linked to the slice's netlist"
    }
    if {![llength [get_cells -quiet $slice/*]]} {
      stop "$slice is linked to an empty mre_slice module"
    }
  }
}

# PARASITICS
# A SPEF that the flow estimated from placement ends in .estimate.spef.
proc parasitics_kind {paths} {
  set estimated 0
  foreach path $paths {
    if {[string match *.estimate.spef $path]} {
      incr estimated
    }
  }
  if {$estimated == 0} {
    return extracted
  } elseif {$estimated == [llength $paths]} {
    return "placement estimate, not extracted"
  }
  return "mixed, [expr {[llength $paths] - $estimated}] extracted and $estimated estimated from placement"
}

# The drivers without parasitics whose nets have a load, and the count of
# those annotated only in part. A driver whose net has no load, such as an
# unused memory output, has no parasitics in any SPEF.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "report_parasitic_annotation gave no count: $text"
  }
  set loaded {}
  set listing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * unannotated drivers*" $name]} {
      set listing [expr {![string match "*partially*" $name]}]
      continue
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      set port [get_ports -quiet $name]
      if {[llength $port]} {
        set pin [sta::find_pin [get_full_name $port]]
      }
    }
    if {$pin eq "NULL"} {
      stop "unannotated driver $name not found"
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend loaded $name
    }
  }
  return [list $count $loaded $partial]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
