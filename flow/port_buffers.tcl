# Port buffers at their pins

# Global placement pulls the buffer behind each input and in front of each output towards its loads, which left
# up to 98 um of wire on a port net. The timing models reduce that wire to one pin capacitance, so it is kept to
# the few um between the pin and the core edge.
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_core [$port_block getCoreArea]
set port_margin [expr {[$port_core xMin] - [[$port_block getDieArea] xMin]}]

# Find the inner corner of the notch from the outline, as the macro script does
set notch_x [$port_core xMax]
set notch_y [$port_core yMax]
foreach point [[$port_block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [[$port_block getDieArea] xMin] && $x < [[$port_block getDieArea] xMax] && $y > [[$port_block getDieArea] yMin]} {
    set notch_x [expr {$x - $port_margin}]
    set notch_y [expr {$y - $port_margin}]
  }
}

# Move each buffer of a port to the nearest point of the core beside its pin
set moved 0
set distance 0.0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x, [$port_core xMin]), [$port_core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$port_core yMin]), [$port_core yMax] - $height)}]
    if {$x + $width > $notch_x && $y + $height > $notch_y} {
      if {$x + $width - $notch_x < $y + $height - $notch_y} {
        set x [expr {$notch_x - $width}]
      } else {
        set y [expr {$notch_y - $height}]
      }
    }
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + (abs($old_x - $x) + abs($old_y - $y)) / double($port_dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "port buffers: %d moved beside their pins, %.0f um in all" $moved $distance]
