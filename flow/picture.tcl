# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Units by top-level instance, each with a fixed highlight group (colour) of the GUI
set units {
  sequencer       0  {u_sequencer}
  grid_buffer     1  {u_grid_buffer}
  weight_buffer   2  {u_weight_buffer}
  array           3  {u_array}
  registers       4  {u_ahb_regs u_counters}
  sender          6  {u_sender}
  packer          7  {u_packer}
  compressors     8  {g_compressor}
  stall_and_syncs 10 {u_stall u_core_reset_sync u_fabric_reset_sync u_core_in_reset_sync u_fabric_in_reset_sync u_enable_sync}
}

# Label every instance by the top-level instance at the head of its name
set macros {}
set queue {}
set spares {}
foreach {unit group prefixes} $units {
  foreach prefix $prefixes {
    set unit_group($prefix) $group
    set matched($prefix) 0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  set name [$inst getName]
  set head [lindex [split $name {.\\}] 0]
  if {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[info exists unit_group($head)]} {
    set owner($inst) $unit_group($head)
    incr matched($head)
    lappend queue $inst
  } elseif {[regexp {^[ug]_} $head]} {
    error "picture: $name is under $head, which belongs to no unit"
  }
}

# Stop on a prefix that names nothing, so that a renamed unit is never left grey
foreach {unit group prefixes} $units {
  foreach prefix $prefixes {
    puts [format "picture: %-16s %-24s %6d named instances" $unit $prefix $matched($prefix)]
    if {$matched($prefix) == 0} {
      error "picture: prefix $prefix of unit $unit matches no instance"
    }
  }
}
if {[llength $macros] != 10} {
  error "picture: found [llength $macros] macros, expected 10"
}

# Give each unnamed cell the unit of the nearest labelled cell that it drives
# The search runs back from the labelled cells level by level, and the first unit to reach a cell keeps it.
# Clock nets are skipped so that the clock tree stays grey, and every net is
# followed once, because the stall, reset and scan enable reach thousands of sinks.
set named [llength $queue]
set index 0
while {$index < [llength $queue]} {
  set inst [lindex $queue $index]
  incr index
  set group $owner($inst)
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set net_name [$net getName]
    if {[info exists followed($net_name)] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set followed($net_name) 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
        if {![info exists owner($source)]} {
          set owner($source) $group
          lappend queue $source
        }
      }
    }
  }
}
puts "picture: $named cells named by unit, [expr {[llength $queue] - $named}] more by the cells they drive"

# Colour the standard cells, leaving the macros to their outlines
foreach inst $queue {
  if {![[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] $owner($inst)
  }
}

# Mark each spare cluster with a white cross at its centre
foreach inst $spares {
  if {![regexp {^(spare_.*)_(tie|[a-z]+[0-9]*_[0-9]+)$} [$inst getName] -> cluster]} {
    error "picture: spare [$inst getName] names no cluster"
  }
  set box [$inst getBBox]
  lappend cluster_x($cluster) [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend cluster_y($cluster) [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach cluster [array names cluster_x] {
  set x [expr {([tcl::mathfunc::min {*}$cluster_x($cluster)] + [tcl::mathfunc::max {*}$cluster_x($cluster)]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$cluster_y($cluster)] + [tcl::mathfunc::max {*}$cluster_y($cluster)]) / 2}]
  add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -anchor center -color white -size 12 "+"
}
puts "picture: [llength $spares] spare cells in [array size cluster_x] clusters"

# Hide routing, the power grid, pins, fill and instance names
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Name the macros in short lines, centred on each
set label_size 14
set line_pitch 3.6
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_grid_buffer\.g_bank\\\[(\d)\\\]} $name -> bank]} {
    set lines [list layer "bank $bank"]
  } elseif {[regexp {^u_weight_buffer\.g_bank\\\[(\d)\\\]\.g_parity\\\[(\d)\\\]} $name -> bank parity]} {
    set lines [list weight "bank $bank" [lindex {even odd} $parity]]
  } elseif {[regexp {^u_sender\.g_bank\\\[(\d)\\\]} $name -> bank]} {
    set lines [list output "bank $bank"]
  } elseif {[regexp {^g_compressor\\\[(\d)\\\]} $name -> index]} {
    set lines [list comp "buffer" $index]
  } else {
    error "picture: macro $name has no label"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y + ([llength $lines] - 1) * $line_pitch / 2.0}]
  foreach line $lines {
    add_label -position [list $x $y] -anchor center -color white -size $label_size $line
    set y [expr {$y - $line_pitch}]
  }
}

# Save the whole die with its longer side 1400 pixels long
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set image_width [expr {min(1400, round(1400.0 * [$die dx] / [$die dy]))}]
file delete $::env(IMAGE)
save_image -area $area -width $image_width $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "picture: no image written to $::env(IMAGE)"
}
puts "picture: $::env(IMAGE)"
