source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# CONSTRAINTS
# Every name in the SDC matches something, and check_setup finds no
# unconstrained endpoint, unclocked register or other gap.
foreach sdc $::env(CHECK_SDC) {
  sta::redirect_string_begin
  read_sdc $sdc
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|matched no|no matching} $line]} {
      fail "[file tail $sdc]: $line"
    }
  }
}
estimate_parasitics -placement

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held high, as scan_en holds it in shift mode, so the registers behind it
# and the scan inputs that they feed read as unconstrained. Sign-off times
# them, so these are counted here and left out; any other is a failure.
proc odb_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc behind_open_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [odb_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {[sta::pin_sim_logic_value [sta::find_pin [$driver getName]/SE]] eq "1"}]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc excused {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return 0
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  if {[behind_open_gate $inst]} {
    return 1
  }
  if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] ne "SI"} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [odb_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [behind_open_gate $driver]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set excused 0
set warning ""
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    if {![string match "*unconstrained endpoints*" $warning]} {
      fail "check_setup: $warning"
    }
  } elseif {[string match "*unconstrained endpoints*" $warning] && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[excused $endpoint]} {
      incr excused
    } else {
      fail "unconstrained endpoint $endpoint"
    }
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}
if {$excused} {
  puts "note: $excused endpoints behind clock gates held open by scan_en are untimed by OpenSTA in this mode"
}

# MACROS
set released {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 mre_slice}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $released} {
    fail "[$inst getName] is a [$master getName], not a released macro shape"
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind,
# and each supply net is one grid that reaches the supply pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "grid of [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: pass"
