# Array rows by region

# The derivative spreads the array both ways above the layer banks' channel. Each half of the middle band,
# between the bottom tier and the output banks, takes the registers of the rows that the settings name.
set region_block [ord::get_db_block]
set region_dbu [$region_block getDbUnitsPerMicron]
set region_core [$region_block getCoreArea]
set region_halo [expr {round(2.0 * $region_dbu)}]

# Find the band from the macros
set band_bottom [$region_core yMin]
set band_top [$region_core yMax]
set layer_edges {}
foreach inst [$region_block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $region_halo)}]
    if {[string match {u_grid_buffer.*} $name]} {
      lappend layer_edges [$box xMin] [$box xMax]
    }
  } elseif {$master eq "fakeram7_256x256"} {
    set band_top [expr {min($band_top, [$box yMin] - $region_halo)}]
  }
}
if {[llength $layer_edges] != 4 || $band_top <= $band_bottom} {
  error "regions: layer banks or the middle band not found"
}
set edges [lsort -integer $layer_edges]
set centre [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]

# Collect each row's registers, the logic that feeds only that row and the registers that only it feeds
# The netlist is flat, so the multipliers' cells are found as the fan-in cone of the row's registers, up to
# any register, macro or port, and the rounding stage as their fan-out cone up to the next registers. A cell
# in the cones of two rows, such as the layer word's select, joins neither.
proc is_stop {master} {
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

proc row_fanout {registers} {
  set found [dict create]
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set load [$sink getInst]
        if {[dict exists $found $load] || [[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]} {
          continue
        }
        dict set found $load 1
        if {![is_stop [$load getMaster]]} {
          lappend queue $load
        }
      }
    }
  }
  return [dict keys $found]
}

proc row_cone {registers} {
  set cone [dict create]
  set queue $registers
  foreach inst $registers {
    dict set cone $inst 1
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $cone $driver] || [$master isBlock] || [$master isSequential] ||
            [string match ICG* [$master getName]]} {
          continue
        }
        dict set cone $driver 1
        lappend queue $driver
      }
    }
  }
  return [dict keys $cone]
}

set owners [dict create]
foreach inst [$region_block getInsts] {
  if {[regexp {^u_array\.g_row\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> row]} {
    dict lappend row_registers $row $inst
  }
}
foreach row [dict keys $row_registers] {
  set members [dict create]
  foreach inst [concat [row_cone [dict get $row_registers $row]] [row_fanout [dict get $row_registers $row]]] {
    dict set members $inst 1
  }
  foreach inst [dict keys $members] {
    dict lappend owners $inst $row
  }
}

# Put each row's cells in its half of the band
foreach {side rows x1 x2} [list left $::env(ARRAY_LEFT_ROWS) [$region_core xMin] $centre \
                                right $::env(ARRAY_RIGHT_ROWS) $centre [$region_core xMax]] {
  set region [odb::dbRegion_create $region_block array_$side]
  odb::dbBox_create $region $x1 $band_bottom $x2 $band_top
  set group [odb::dbGroup_create $region array_$side]
  set count 0
  dict for {inst claims} $owners {
    if {[llength $claims] == 1 && [lindex $claims 0] in $rows} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "regions: rows %s in the %s half, %.2f to %.2f um by %.2f to %.2f um, %d cells" $rows $side \
    [expr {$x1 / double($region_dbu)}] [expr {$x2 / double($region_dbu)}] \
    [expr {$band_bottom / double($region_dbu)}] [expr {$band_top / double($region_dbu)}] $count]
}
