# Abstract and pin order

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(VIEWS_DIR)

# Find the notch corner from the outline polygon
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax]} {
    set notch_x $x
    set notch_y $y
  }
}

# Write the LEF abstract
write_abstract_lef -bloat_occupied_layers $out/pyrope_prec.lef

# Cut each obstruction over the whole box back to the L, so that the chip can route over the notch
# A rectangle has no notch, and its obstructions stay as written.
set notched [expr {$notch_x < [$die xMax]}]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set corner_x [expr {$notch_x / double($dbu)}]
set corner_y [expr {$notch_y / double($dbu)}]
set channel [open $out/pyrope_prec.lef]
set lines [split [read $channel] "\n"]
close $channel
set cut 0
set result {}
foreach line $lines {
  if {$notched && [regexp {^(\s*)RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;$} $line -> indent x y] &&
      abs($x - $width) < 1e-6 && abs($y - $height) < 1e-6} {
    lappend result [format "%sRECT  0 0 %g %g ;" $indent $width $corner_y]
    lappend result [format "%sRECT  0 %g %g %g ;" $indent $corner_y $corner_x $height]
    incr cut
  } else {
    lappend result $line
  }
}
if {$notched} {
  if {$cut == 0} {
    error "views: no obstruction over the whole box found in the LEF"
  }
  set channel [open $out/pyrope_prec.lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "views: $cut obstructions cut back to the L"
}

# List every port by edge, in order along the edge
set rows {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$x < $dbu} {
    set edge left
    set along $y
  } elseif {$y < $dbu} {
    set edge bottom
    set along $x
  } elseif {!$notched && abs($x - [$die xMax]) < $dbu} {
    set edge right
    set along $y
  } elseif {!$notched} {
    set edge top
    set along $x
  } elseif {abs($x - $notch_x) < $dbu} {
    set edge notch_left
    set along $y
  } else {
    set edge notch_bottom
    set along $x
  }
  lappend rows [list $edge $along [$port getName] $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set file [open $out/pyrope_prec.pins.csv w]
puts $file "edge,order,port,layer,x_um,y_um"
set order 0
set last ""
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge along name layer x y
  if {$edge ne $last} {
    set order 0
    set last $edge
  }
  incr order
  puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
}
close $file
puts "views: pyrope_prec.lef and pyrope_prec.pins.csv written, [llength $rows] ports"
