# Macro placement by data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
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

# Edge margin, pin channels and the gap where two macros turn their backs to each other
set edge 5.2
set shared_channel 14.0
set layer_channel 20.0
set back_gap 4.4

# Snap x to a step that is on both the site and the M5 track grid, and y to one on both rows and M4 tracks,
# so that every macro pin lands on an M4 track
set x_step 0.432
set y_step 2.16
proc snap {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}
proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

# Find one macro by its master and the instance path of its wrapper; names keep the netlist's escapes
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Place one macro and report where it went
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %-50s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The layer banks and the weight SRAMs; the even pair feeds rows 0 and 2 and the odd pair rows 1 and 3
set layer_0 [find_macro fakeram_256x128 {u_grid_buffer.g_bank\[0\].*}]
set layer_1 [find_macro fakeram_256x128 {u_grid_buffer.g_bank\[1\].*}]
set weight_bank0_even [find_macro fakeram_256x128 {u_weight_buffer.g_bank\[0\].g_parity\[0\].*}]
set weight_bank1_even [find_macro fakeram_256x128 {u_weight_buffer.g_bank\[1\].g_parity\[0\].*}]
set weight_bank0_odd [find_macro fakeram_256x128 {u_weight_buffer.g_bank\[0\].g_parity\[1\].*}]
set weight_bank1_odd [find_macro fakeram_256x128 {u_weight_buffer.g_bank\[1\].g_parity\[1\].*}]
set weight_width [macro_width $weight_bank0_even]

if {$notch_x < $die_width} {
  # Layer banks near the left edge, pins facing one shared channel
  set layer_y [snap_up [expr {$edge + 1.0}] $y_step]
  set layer_0_x [snap_up $edge $x_step]
  set layer_1_x [snap_up [expr {$layer_0_x + [macro_width $layer_0] + $layer_channel}] $x_step]
  put_macro $layer_0 $layer_0_x $layer_y MY
  put_macro $layer_1 $layer_1_x $layer_y R0

  # Weight SRAMs on the bottom edge at the bottom right, placed from the right
  set weight_y [snap_up $edge $y_step]
  set x [snap [expr {$die_width - $edge - $weight_width}] $x_step]
  put_macro $weight_bank1_odd $x $weight_y R0
  set x [snap [expr {$x - $shared_channel - $weight_width}] $x_step]
  put_macro $weight_bank0_odd $x $weight_y MY
  set x [snap [expr {$x - $back_gap - $weight_width}] $x_step]
  put_macro $weight_bank1_even $x $weight_y R0
  set x [snap [expr {$x - $shared_channel - $weight_width}] $x_step]
  put_macro $weight_bank0_even $x $weight_y MY
} else {
  # The rectangle: the even weight pair at the left of the bottom tier and the odd pair at the right, each
  # placed from its edge, and both layer banks between them facing one channel, which takes the width left over
  set tier_y [snap_up [expr {$edge + 1.0}] $y_step]
  set x [snap_up $edge $x_step]
  put_macro $weight_bank0_even $x $tier_y MY
  set x [snap_up [expr {$x + $weight_width + $shared_channel}] $x_step]
  put_macro $weight_bank1_even $x $tier_y R0
  set layer_0_x [snap_up [expr {$x + $weight_width + $back_gap}] $x_step]
  set x [snap [expr {$die_width - $edge - $weight_width}] $x_step]
  put_macro $weight_bank1_odd $x $tier_y R0
  set x [snap [expr {$x - $shared_channel - $weight_width}] $x_step]
  put_macro $weight_bank0_odd $x $tier_y MY
  set layer_1_x [snap [expr {$x - $back_gap - [macro_width $layer_1]}] $x_step]
  set channel [expr {$layer_1_x - $layer_0_x - [macro_width $layer_0]}]
  if {$channel < $layer_channel} {
    error "macros: layer banks' channel of $channel um is narrower than $layer_channel um"
  }
  puts [format "macros: layer banks' channel %.3f um wide" $channel]
  put_macro $layer_0 $layer_0_x $tier_y MY
  put_macro $layer_1 $layer_1_x $tier_y R0
}

# Output banks at the top, left of the notch or of the right edge, pins facing one shared channel, top at the edge margin
set output_0 [find_macro fakeram7_256x256 {u_sender.g_bank\[0\].*}]
set output_1 [find_macro fakeram7_256x256 {u_sender.g_bank\[1\].*}]
set output_width [macro_width $output_0]
set output_y [snap [expr {$die_height - $edge - [macro_height $output_0]}] $y_step]
set output_1_x [snap [expr {$notch_x - $edge - $output_width}] $x_step]
set output_0_x [snap [expr {$output_1_x - $shared_channel - $output_width}] $x_step]
put_macro $output_0 $output_0_x $output_y MY
put_macro $output_1 $output_1_x $output_y R0

# Compressor SRAMs under the output channel, between the output banks and the array
set compressor_0 [find_macro fakeregfile_128x64 {g_compressor\[0\].*}]
set compressor_1 [find_macro fakeregfile_128x64 {g_compressor\[1\].*}]
set compressor_width [macro_width $compressor_0]
set channel_middle [expr {($output_0_x + $output_width + $output_1_x) / 2}]
set compressor_y [snap [expr {$output_y - 10.0 - [macro_height $compressor_0]}] $y_step]
set compressor_0_x [snap [expr {$channel_middle - $shared_channel / 2 - $compressor_width}] $x_step]
# Move the east-facing compressor SRAM half an M5 pitch off the track grid. Its pins share rows with the
# macro's own M4 supply bars, and a via dropped onto a pin from an M5 track breaks spacing to them.
set compressor_1_x [expr {[snap_up [expr {$channel_middle + $shared_channel / 2}] $x_step] + 0.024}]
put_macro $compressor_0 $compressor_0_x $compressor_y MY
put_macro $compressor_1 $compressor_1_x $compressor_y R0

# Keep every macro where it is from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Array rows by region, where the settings ask for it
if {[info exists ::env(ARRAY_LEFT_ROWS)]} {
  source $::env(FLOW_DIR)/array_regions.tcl
}
