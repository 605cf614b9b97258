# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster grid
# Clusters are added wherever a row is farther than 20 um (Manhattan) from every cluster, which leaves 5 um of the
# 25 um limit for the spread of a cluster and for legalization.
set spare_pitch 20.0
set spare_reach 20.0

# Cluster mixes, all RVT to keep leakage down
# The datapath mix adds a second inverter, NAND2 and NOR2 and an XNOR2, so that one cluster holds a whole adder
# bit (XOR2 and XNOR2 for the sum, OA21 into AO21 for the carry). Each cluster takes every input from its own
# TIELOx1. NAND2, NOR2, XOR2, XNOR2 and AOI22 come in the xp sizes, which the platform bars from synthesis and
# repair to ease congestion. A few in each cluster add none, and they save 12% of the spare area.
set base_mix {INVx1 BUFx2 NAND2xp5 NOR2xp33 AO21x1 OA21x2 XOR2xp5 AOI22xp5 HB1xp67 SDFHx1}
set datapath_mix [concat $base_mix {INVx1 NAND2xp5 NOR2xp33 XNOR2xp5}]
set datapath_units {u_array g_compressor}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc spare_kind {name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+$} $name -> kind]} {
    error "spares: no kind for master $name"
  }
  string tolower $kind
}

# Read the placeable rows and the keep-outs: the core's L, the macros with their halos and the blockages
set core_box [$block getCoreArea]
set core_points [[$block getDieAreaPolygon] getPoints]
set halo [lmap value $::env(SPARE_MACRO_HALO) {expr {round($value * $dbu)}}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [lindex $halo 0]}] [expr {[$box yMin] - [lindex $halo 1]}] \
      [expr {[$box xMax] + [lindex $halo 0]}] [expr {[$box yMax] + [lindex $halo 1]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
puts "spares: [llength $rows] rows, [llength $keepouts] keep-outs, an outline of [llength $core_points] corners"

proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc inside_box {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# Map the placeable part of the L on 1 um bins: a bin is free where its centre lies on a row, inside the outline
# and outside every keep-out, and it can take a cluster where its row piece is at least MIN_ROW_PIECE long
set bin $dbu
set min_piece [expr {round($::env(MIN_ROW_PIECE) * $dbu)}]
set free {}
foreach row $rows {
  lassign $row x1 y1 x2 y2
  for {set by [expr {int(ceil(double($y1) / $bin - 0.5))}]} {($by + 0.5) * $bin < $y2} {incr by} {
    for {set bx [expr {int(ceil(double($x1) / $bin - 0.5))}]} {($bx + 0.5) * $bin < $x2} {incr bx} {
      set x [expr {($bx + 0.5) * $bin}]
      set y [expr {($by + 0.5) * $bin}]
      set blocked [expr {![inside_polygon $x $y $core_points]}]
      foreach box $keepouts {
        if {!$blocked && [inside_box $x $y $box]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        dict set free $bx,$by [expr {$x2 - $x1 >= $min_piece}]
      }
    }
  }
}

# Collect the named cells of each unit
set unit_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([a-z_]+)[.\[]} $name -> unit]} {
    set box [$inst getBBox]
    lappend unit_cells [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set short_bins [llength [lsearch -all -exact [dict values $free] 0]]
puts "spares: [dict size $free] free bins of 1 um, $short_bins on rows too short for a cluster,\
  [llength $unit_cells] placed cells carry a unit name"

# Lay the grid over the core as a checkerboard, half a pitch in from its lower left corner
# Of the four corners of a grid square, two diagonal ones hold clusters, so no point is farther than one pitch from a
# cluster, as with every corner taken, at half the cells. Points on a macro or its halo are left out.
set pitch [expr {$spare_pitch * $bin}]
set reach [expr {$spare_reach * $bin}]
set clusters {}
set dropped 0
for {set column 0} {[$core_box xMin] + ($column + 0.5) * $pitch < [$core_box xMax]} {incr column} {
  for {set row 0} {[$core_box yMin] + ($row + 0.5) * $pitch < [$core_box yMax]} {incr row} {
    if {($column + $row) % 2} {
      continue
    }
    set bx [expr {int(([$core_box xMin] + ($column + 0.5) * $pitch) / $bin)}]
    set by [expr {int(([$core_box yMin] + ($row + 0.5) * $pitch) / $bin)}]
    if {[dict exists $free $bx,$by] && [dict get $free $bx,$by]} {
      lappend clusters [list ${column}_$row $bx $by]
    } elseif {[inside_polygon [expr {$bx * $bin}] [expr {$by * $bin}] $core_points]} {
      incr dropped
    }
  }
}
set grid_count [llength $clusters]
puts "spares: $grid_count grid points, $dropped left out on macros and halos"

# Measure the distance from each free bin to its nearest cluster, in bins
# Every free bin counts, and not only those that hold logic now, because the hold repair after the tree puts its
# buffers in rows that global placement left empty, along the SRAM pin edges.
set reach_bins [expr {$reach / $bin}]
set nearest {}
foreach key [dict keys $free] {
  lassign [split $key ,] bx by
  set best 1e9
  foreach cluster $clusters {
    set best [expr {min($best, abs($bx - [lindex $cluster 1]) + abs($by - [lindex $cluster 2]))}]
  }
  dict set nearest $key $best
}

# Add clusters where a bin is farther than the reach from every cluster
# Each added cluster stands at the bin within the reach of the farthest one that covers the most of the uncovered
# bins around it.
while {1} {
  set worst ""
  set worst_distance 0
  dict for {key distance} $nearest {
    if {$distance > $worst_distance} {
      set worst $key
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $reach_bins} {
    break
  }
  lassign [split $worst ,] worst_x worst_y
  set uncovered {}
  dict for {key distance} $nearest {
    lassign [split $key ,] bx by
    if {$distance > $reach_bins && abs($bx - $worst_x) + abs($by - $worst_y) <= 2 * $reach_bins} {
      lappend uncovered [list $bx $by]
    }
  }
  set best ""
  set best_count -1
  for {set dx [expr {-int($reach_bins)}]} {$dx <= $reach_bins} {incr dx} {
    for {set dy [expr {-int($reach_bins) + abs($dx)}]} {abs($dx) + abs($dy) <= $reach_bins} {incr dy} {
      set bx [expr {$worst_x + $dx}]
      set by [expr {$worst_y + $dy}]
      if {![dict exists $free $bx,$by] || ![dict get $free $bx,$by]} {
        continue
      }
      set count 0
      foreach point $uncovered {
        if {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by) <= $reach_bins} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [list $bx $by]
        set best_count $count
      }
    }
  }
  lassign $best bx by
  set column [expr {int(($bx * $bin - [$core_box xMin]) / $pitch)}]
  set row [expr {int(($by * $bin - [$core_box yMin]) / $pitch)}]
  set name ${column}_$row
  set suffix 0
  while {[lsearch -index 0 $clusters $name] >= 0} {
    set name ${column}_${row}_[incr suffix]
  }
  lappend clusters [list $name $bx $by]
  dict for {key distance} $nearest {
    lassign [split $key ,] x y
    dict set nearest $key [expr {min($distance, abs($x - $bx) + abs($y - $by))}]
  }
}
puts [format "spares: %d clusters added beside macros and edges, every row at most %d um from a cluster point" \
  [expr {[llength $clusters] - $grid_count}] [tcl::mathfunc::max {*}[dict values $nearest]]]

# Turn the bins into points in database units
set clusters [lmap cluster $clusters {
  lassign $cluster name bx by
  list $name [expr {round(($bx + 0.5) * $bin)}] [expr {round(($by + 0.5) * $bin)}]
}]

# Choose the datapath mix where named cells of the array and the compressors lead within half a pitch
proc datapath_share {x y half unit_cells units} {
  set inside 0
  set datapath 0
  foreach cell $unit_cells {
    lassign $cell unit cell_x cell_y
    if {abs($cell_x - $x) <= $half && abs($cell_y - $y) <= $half} {
      incr inside
      if {$unit in $units} {
        incr datapath
      }
    }
  }
  expr {$inside ? double($datapath) / $inside : 0.0}
}

# List the row segments long enough for a cluster that cross a point's column, nearest first
proc cluster_rows {x y rows min_piece} {
  set found {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $x2 - $x1 >= $min_piece} {
      lappend found [list [expr {abs(($y1 + $y2) / 2 - $y)}] $row]
    }
  }
  lmap entry [lsort -real -index 0 $found] {lindex $entry 1}
}

# Place each cluster around its point, tie its inputs and keep it from every repair
set spare_cells 0
set spare_area 0.0
set datapath_clusters 0
foreach cluster $clusters {
  lassign $cluster name x y
  set mix $base_mix
  if {[datapath_share $x $y [expr {$pitch / 2}] $unit_cells $datapath_units] > 0.5} {
    set mix $datapath_mix
    incr datapath_clusters
  }

  # Create the cells, numbered by kind
  set members {}
  set counts {}
  foreach master_name [concat TIELOx1 $mix] {
    set kind [spare_kind $master_name]
    dict incr counts $kind
    set inst [odb::dbInst_create $block [spare_master $master_name] spare_${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    lappend members $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  incr spare_cells [llength $members]

  # Tie every input, the scan flop's clock, data, scan input and enable too, and leave the outputs open
  set tie [lindex $members 0]
  set net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $net
  foreach inst [lrange $members 1 end] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
  }

  # Lay the cells in rows of at most 3 um around the point, wider cells first, so that a cluster also fits a narrow
  # strip beside a macro
  set queue [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members]
  foreach row [cluster_rows $x $y $rows $min_piece] {
    lassign $row row_x row_y row_right row_top orient site
    set room [expr {min($row_right - $row_x, round(3.0 * $dbu))}]
    set line {}
    set width 0
    while {[llength $queue] && $width + [[[lindex $queue 0] getMaster] getWidth] <= $room} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend line $inst
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {max($row_x, min($x - $width / 2, $row_right - $width))}]
    set left [expr {$row_x + ($left - $row_x) / $site * $site}]
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    if {![llength $queue]} {
      break
    }
  }
  if {[llength $queue]} {
    error "spares: no room for cluster $name"
  }

  # Keep the cells and the tie net from sizing, buffering and removal
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

# Connect the supply pins of the new cells
global_connect

# Report the spares against the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d clusters (%d with the datapath mix), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $clusters] $datapath_clusters $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
