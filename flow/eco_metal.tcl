# Metal-only ECO on a final database

set results $::env(METAL_RESULTS)
file mkdir $results
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]

# Record every cell, its master and place, and the wiring of every net
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc wiring {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set result [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $result
}
set wiring_before [wiring]

# List the metal layers and vias of a net's wiring
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getName]
    }
  }
  return [lsort -unique $layers]
}

# Find a pin named INSTANCE/PIN
proc find_pin {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "eco-metal: no instance for $name"
  }
  set pin [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$pin eq "NULL"} {
    error "eco-metal: no pin $name"
  }
  return $pin
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Read the patch
set register ""
set spares {}
set edits {}
set extra {}
set channel [open $::env(METAL_ECO)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    register {
      set register [lindex $words 1]
    }
    spare {
      lappend spares [lindex $words 1]
    }
    connect {
      if {[llength $words] != 3} {
        error "eco-metal: line $number, connect takes a pin and the pin whose net it joins"
      }
      lappend edits [lrange $words 1 2]
    }
    reroute {
      lappend extra [lindex $words 1]
    }
    default {
      error "eco-metal: line $number, unknown command [lindex $words 0]"
    }
  }
}
close $channel
if {$register eq "" || [llength $spares] == 0 || [llength $edits] == 0} {
  error "eco-metal: the patch needs a register, spare cells and connections"
}

# Check that each spare is free: inputs tied, output unloaded
set register_inst [$block findInst $register]
if {$register_inst eq "NULL"} {
  error "eco-metal: no register $register"
}
set dbu [$block getDbUnitsPerMicron]
lassign [centre $register_inst] register_x register_y
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco-metal: $name is not a spare cell"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$pin isInputSignal] && ($net eq "NULL" || ![is_tie $net])} {
      error "eco-metal: spare $name is in use, [[$pin getMTerm] getName] is not tied"
    }
    if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "eco-metal: spare $name is in use, its output is loaded"
    }
  }
  lassign [centre $inst] x y
  set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]
  puts [format "eco-metal: spare %s (%s) %.1f um from %s" $name [[$inst getMaster] getName] $distance $register]
}

# Lift dont_touch from an instance or net for the edits, to be set again before writing
set held {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# Apply the connections in the order of the patch
global_route -start_incremental
set touched {}
foreach edit $edits {
  lassign $edit target_name source_name
  set target [find_pin $target_name]
  set source [find_pin $source_name]
  release [$target getInst]
  release [$source getInst]
  release [$target getNet]
  set net [$source getNet]
  release $net
  if {$net eq "NULL"} {
    set net_name "eco_[string map {/ _} $source_name]"
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} {
      error "eco-metal: net $net_name exists already"
    }
    $source connect $net
    puts "eco-metal: new net $net_name"
  }
  set old [$target getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      error "eco-metal: $target_name is on that net already"
    }
    dict set touched [$old getName] $old
    $target disconnect
  }
  $target connect $net
  dict set touched [$net getName] $net
  puts "eco-metal: $target_name to [$net getName]"
}

# Add the nets that the patch names for rerouting alone
foreach name $extra {
  set net [[find_pin $name] getNet]
  if {$net eq "NULL"} {
    error "eco-metal: $name has no net to reroute"
  }
  dict set touched [$net getName] $net
}

# Route the touched nets again, and only those
set layers_before {}
dict for {name net} $touched {
  dict set layers_before $name [wire_layers $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco-metal: reroute $name, [llength [$net getITerms]] pins"
}
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
global_route -end_incremental
set drc_report $results/eco_metal_drc.rpt
lassign [split $::env(METAL_SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0

# Stop on any cell that was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "eco-metal: cell changed $name"
    incr changed
  }
}
if {$changed > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "eco-metal: cells were added, removed, moved or resized"
}

# Report the nets with new wiring and the router's markers
set wiring_after [wiring]
set rerouted 0
set layers_changed {}
dict for {name figures} $wiring_after {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $figures} {
    incr rerouted
    if {![dict exists $touched $name]} {
      lappend layers_changed {*}[wire_layers [$block findNet $name]]
      puts "eco-metal: untouched net rerouted $name"
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "eco-metal: $name is not routed"
  }
  set before [dict get $layers_before $name]
  set after [wire_layers $net]
  lappend layers_changed {*}$before {*}$after
  puts [format "eco-metal: routed %s, %.2f um on %s (before: %s)" $name \
    [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] / double($dbu)}] \
    [join $after " "] [expr {$before eq "" ? "none" : [join $before " "]}]]
}
puts "eco-metal: layers and vias changed: [join [lsort -unique $layers_changed] " "]"
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco-metal: [dict size $touched] nets touched, $rerouted nets with new wiring, $markers router markers"
if {$markers > 0} {
  error "eco-metal: the router left markers, see $drc_report"
}

# Keep the spares and tie nets from later repairs again
foreach object $held {
  $object setDoNotTouch 1
}

# Write the final database, DEF and netlist, the netlist without fill and taps
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
puts "eco-metal: wrote $results/6_final.odb, .def and .v"
