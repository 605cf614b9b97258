# Pin placement by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the notch corner from the outline polygon
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x > 0 && $x < $die_width} {
    set notch_x $x
    set notch_y $y
  }
}
puts "pins: die $die_width x $die_height um, notch corner at $notch_x $notch_y"

# Ports of one interface, in order
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place ports along one edge from a start point, one track grid step apart
# The location is the centre of the pin, so each pin is moved half its length inwards, towards the side
# that inward gives (1 or -1), to keep its shape inside the die, and clearance further.
proc place_row {ports layer edge fixed start pitch inward {clearance 0.0}} {
  set track 0.048
  set offset 0.012
  set width 0.024
  set length 0.084
  set across [expr {$fixed + $inward * ($length / 2 + $clearance)}]
  set position $start
  foreach port $ports {
    set along [expr {$offset + round(($position - $offset) / $track) * $track}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $across $along] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $across] -pin_size [list $width $length]
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Ports of each interface, in the product's order along its edge
set grid_ports [concat [bus_bits grid_tdata 128] grid_tvalid grid_tlast grid_tready]
set control_ports [concat core_clk core_rst_n fabric_clk fabric_rst_n scan_en scan_mode \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]
set descriptor_ports [concat [bus_bits desc_tdata 64] desc_tvalid desc_tlast desc_tready]
set ahb_ports [concat ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] ahb_hwrite \
  [bus_bits ahb_hsize 3] [bus_bits ahb_hwdata 32] ahb_hready ahb_hreadyout \
  [bus_bits ahb_hrdata 32] ahb_hresp]
set weight_ports [concat [bus_bits wgt_tdata 128] wgt_tvalid wgt_tlast wgt_tready]
set section_ports [concat sec_tready sec_tvalid sec_tlast [bus_bits sec_tkeep 8] \
  [bus_bits sec_tuser 16] [bus_bits sec_tdata 64]]

# The L: the same interfaces on the left and bottom edges, sections on both notch edges
if {$notch_x < $die_width} {
  # Layer grids on the left edge, level with the layer banks
  set next [place_row $grid_ports M4 vertical 0 8.0 0.576 1]

  # Clocks, resets and scan between the grids and the descriptors
  set next [place_row $control_ports M4 vertical 0 [expr {$next + 1.0}] 0.48 1]

  # Descriptors and AHB-Lite on the upper left edge
  set next [place_row $descriptor_ports M4 vertical 0 [expr {$next + 1.0}] 0.48 1]
  set next [place_row $ahb_ports M4 vertical 0 [expr {$next + 1.0}] 0.48 1]
  if {$next > $die_height - 2.0} {
    error "pins: left edge overfull, last pin at $next um"
  }

  # Weights on the bottom edge, under the weight SRAMs
  set next [place_row $weight_ports M5 horizontal 0 [expr {$notch_x - 2.0}] 0.72 1]
  if {$next > $die_width - 2.0} {
    error "pins: bottom edge overfull, last pin at $next um"
  }

  # Sections on both notch edges, close to the inner corner
  set corner_ports [lrange $section_ports 0 45]
  set floor_ports [lrange $section_ports 46 end]
  # End these pins 72 nm short of the notch edges, the wide-metal spacing of M4 and M5. The router counts the notch
  # as an obstruction wider than any wire, so a pin that reaches the edge shorts to it and breaks end-of-line spacing.
  set notch_clearance 0.072
  place_row $corner_ports M4 vertical $notch_x [expr {$notch_y + 1.5}] 0.48 -1 $notch_clearance
  place_row $floor_ports M5 horizontal $notch_y [expr {$notch_x + 1.5}] 0.48 -1 $notch_clearance
} else {
  # The rectangle: the mapper's interfaces on the left edge, weights on the bottom edge, sections on the right edge

  # Layer grids on the lower left edge, level with the layer banks' tier
  set next [place_row $grid_ports M4 vertical 0 8.0 0.576 1]

  # Clocks, resets and scan centred on mid-height, level with the array's band
  # With core_clk beside the grid pins, 40 um lower, the top of the clock tree drew 0.33 mW more.
  set control_start [expr {$die_height / 2 - 0.48 * ([llength $control_ports] - 1) / 2}]
  set next [place_row $control_ports M4 vertical 0 $control_start 0.48 1]

  # Descriptors and AHB-Lite on the upper left edge, ending 8 um below the top beside the control units
  set upper_start [expr {$die_height - 8.0 - 0.48 * ([llength $descriptor_ports] + [llength $ahb_ports]) - 1.0}]
  if {$upper_start < $next + 1.0} {
    error "pins: left edge overfull, the lower ports end at $next um"
  }
  set next [place_row $descriptor_ports M4 vertical 0 $upper_start 0.48 1]
  place_row $ahb_ports M4 vertical 0 [expr {$next + 1.0}] 0.48 1

  # Weights spread over the whole bottom edge inside the macros' edge margin, under both weight pairs
  set weight_pitch [expr {($die_width - 2 * 5.2) / [llength $weight_ports]}]
  place_row $weight_ports M5 horizontal 0 [expr {5.2 + $weight_pitch / 2}] $weight_pitch 1

  # Sections on the right edge, centred on mid-height where the sender stands
  set section_start [expr {$die_height / 2 - 0.48 * ([llength $section_ports] - 1) / 2}]
  place_row $section_ports M4 vertical $die_width $section_start 0.48 -1
}

puts "pins: [llength [$block getBTerms]] ports placed"
