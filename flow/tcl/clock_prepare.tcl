# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers around them. Their clock pins
# are taken off the net here and joined to the register tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::memory_clock_pins] memory clock pins taken off the tree"
