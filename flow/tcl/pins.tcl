# Pin rows along one die edge, one pin a step, snapped to the layer's tracks.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_edge_pins {pins edge layer first step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set die_x [expr {[$die xMax] / double($units)}]
  set die_y [expr {[$die yMax] / double($units)}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($units)}]
  set length 0.24
  set position $first
  foreach pin $pins {
    switch $edge {
      north { set location [list $position $die_y]; set size [list $width $length] }
      south { set location [list $position 0]; set size [list $width $length] }
      east { set location [list $die_x $position]; set size [list $length $width] }
      west { set location [list 0 $position]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
