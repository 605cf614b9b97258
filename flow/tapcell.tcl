# Taps and row ends

set tap_master TAPCELL_ASAP7_75t_R
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site [[[lindex $rows 0] getSite] getWidth]
set origin [[$block getCoreArea] xMin]
set min_piece [expr {round($::env(MIN_ROW_PIECE) * $dbu)}]
set halo [expr {round($halo_x * $dbu)}]
set reach [expr {round($halo_y * $dbu)}]

# Width of the row piece that the taps step leaves between two x positions, on the site grid
proc piece_width {left right} {
  global site origin
  set first [expr {int(ceil(double($left - $origin) / $site))}]
  set last [expr {int(floor(double($right - $origin) / $site))}]
  expr {($last - $first) * $site}
}

# Block a channel whose row pieces are too short for a spare cluster, over every row between low and high
set channels {}
proc block_channel {left right low high left_name right_name piece} {
  global block dbu rows min_piece channels
  if {$right <= $left || $piece >= $min_piece} {
    return
  }
  set bottom {}
  set top {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $high && [$box yMax] > $low && [$box xMin] <= $left && [$box xMax] >= $right} {
      set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
      set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
  }
  if {$bottom eq ""} {
    return
  }
  odb::dbBlockage_create $block $left $bottom $right $top
  lappend channels [list $left $bottom $right $top]
  puts [format "channels: blockage %.3f %.3f %.3f %.3f between %s and %s, row pieces %.3f um" \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$top / double($dbu)}] $left_name $right_name [expr {max($piece, 0) / double($dbu)}]]
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Check the channels between two macros that face each other across a gap
# The taps step cuts each row within the halo above and below a macro too, so the short pieces reach one halo
# beyond the span where the edges face each other, and the blockage covers those rows as well.
foreach left $macros {
  lassign $left left_name left_x1 left_y1 left_x2 left_y2
  foreach right $macros {
    lassign $right right_name right_x1 right_y1 right_x2 right_y2
    set low [expr {max($left_y1, $right_y1)}]
    set high [expr {min($left_y2, $right_y2)}]
    if {$right_x1 >= $left_x2 && $high > $low} {
      set piece [piece_width [expr {$left_x2 + $halo}] [expr {$right_x1 - $halo}]]
      block_channel $left_x2 $right_x1 [expr {$low - $reach}] [expr {$high + $reach}] $left_name $right_name $piece
    }
  }
}

# Check the channels between a macro and the edge of the core, taken from the uncut rows within a halo of it
# The rows give the L's edges, the notch edges included. Rows that end at the same x form one edge.
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  set left_edges {}
  set right_edges {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
      dict lappend left_edges [$box xMin] [$box yMin] [$box yMax]
      dict lappend right_edges [$box xMax] [$box yMin] [$box yMax]
    }
  }
  dict for {edge span} $left_edges {
    block_channel $edge $x1 [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span] \
      "the core edge" $name [piece_width $edge [expr {$x1 - $halo}]]
  }
  dict for {edge span} $right_edges {
    block_channel $x2 $edge [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span] \
      $name "the core edge" [piece_width [expr {$x2 + $halo}] $edge]
  }
}
puts [format "channels: %d blockages over row pieces shorter than %.2f um" [llength $channels] \
  [expr {$min_piece / double($dbu)}]]

# Cut the rows around the macros and tap every row piece, endcaps included
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Remove the row pieces of the blocked channels and their endcaps
# Detailed placement rejects a fixed cell under a hard blockage, and such a row piece can hold nothing else.
proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "channels: $removed_rows row pieces and $removed_cells endcaps removed from the blocked channels"

# Report the rows that are left, so that a lost row beside a macro shows in the log
set rows [$block getRows]
puts "tapcell: [llength $rows] row pieces"
