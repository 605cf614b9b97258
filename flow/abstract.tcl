# Abstract and pin order

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(VIEWS_DIR)

# Write the LEF abstract
write_abstract_lef -bloat_occupied_layers $out/pyrope_prec.lef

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
