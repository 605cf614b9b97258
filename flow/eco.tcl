# Routed design ECO

set mode $::env(ECO_MODE)
set margin_hold [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# Read both corners, the routed design and the mode's constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

# Hold the port and SRAM paths to the margin of the flow's repair, so that a hold figure of the functional mode
# below zero there means less than the 14 ps that the integration notes promise
if {$mode eq "func"} {
  source [file join [file dirname [info script]] hold_margin.tcl]
}

set block [ord::get_db_block]

# Extract as sign-off does, from a DEF of the design as it stands
proc extract {} {
  set def $::env(ECO_REPORTS)/eco.def
  set spef $::env(ECO_REPORTS)/eco.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(ECO_EXTRACT) > $::env(ECO_REPORTS)/extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Count what fails: setup and hold at both corners, slew, capacitance and fanout
proc violations {} {
  set result {}
  foreach corner {slow fast} {
    dict set result setup_$corner [worst_slack -max -corner $corner]
    dict set result hold_$corner [worst_slack -min -corner $corner]
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    set file $::env(ECO_REPORTS)/${::mode}_$kind.rpt
    report_check_types -$kind -violators > $file
    set channel [open $file]
    dict set result $kind [regexp -all -line {\(VIOLATED\)$} [read $channel]]
    close $channel
  }
  return $result
}

proc failing {figures} {
  foreach key [dict keys $figures] {
    set value [dict get $figures $key]
    if {[string match max_* $key] ? $value > 0 : $value < 0} {
      return 1
    }
  }
  return 0
}

proc show {label figures} {
  set line [format "eco %s %-6s" $::mode $label]
  dict for {key value} $figures {
    if {[string match max_* $key]} {
      append line [format " %s %d" $key $value]
    } else {
      append line [format " %s %.1f" $key $value]
    }
  }
  puts $line
}

proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set census [$inst getName] [[$inst getMaster] getName]
  }
  return $census
}

# Time the routed design
extract
set before [violations]
show before $before
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $report_dir/${mode}_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $report_dir/${mode}_hold_before.rpt

if {![failing $before]} {
  puts "eco $mode: nothing fails, the design is left as it is"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit 0
}
if {!$::env(ECO_REPAIR)} {
  error "eco $mode: violations found on a pass that only times"
}

# Repair on the extracted parasitics, then route the changed nets
set census_before [cell_census]
set wires_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [[$net getWire] getLength]
  }
}
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  [$inst getMaster] getName
}]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# Repair each class that still fails, hold up to the flow's margin
if {[dict get $before max_slew] + [dict get $before max_capacitance] + [dict get $before max_fanout] > 0} {
  puts "eco $mode: repairing slew, capacitance and fanout"
  repair_design
}
if {[worst_slack -max] < 0} {
  puts "eco $mode: repairing setup"
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < 0} {
  puts "eco $mode: repairing hold with a margin of $margin_hold ps"
  repair_timing -hold -hold_margin $margin_hold
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/${mode}_drc.rpt -verbose 0
filler_placement $fill_masters
check_placement -verbose

# Report what changed
set census_after [cell_census]
set added 0
set resized 0
set removed 0
dict for {name master} $census_after {
  if {![dict exists $census_before $name]} {
    if {![string match FILLER* $name]} {
      incr added
    }
  } elseif {[dict get $census_before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $census_before {
  if {![dict exists $census_after $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name] || ![dict exists $places_before $name]} {
    continue
  }
  if {[dict get $places_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] != [[$net getWire] getLength]} {
    incr rerouted
  }
}
puts "eco $mode: $added cells added, $resized resized, $removed removed, $moved moved, $rerouted nets with new wiring"

# Time the repaired design again
extract
set after [violations]
show after $after
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $report_dir/${mode}_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $report_dir/${mode}_hold_after.rpt

# Check the router's markers and write the design
set channel [open $report_dir/${mode}_drc.rpt]
set drc_text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type} $drc_text]
if {$markers == 0 && [string trim $drc_text] ne ""} {
  error "eco $mode: router report not read"
}
puts "eco $mode: $markers router markers"
write_db $::env(ECO_OUTPUT)
if {[failing $after] || $markers > 0} {
  error "eco $mode: violations remain after repair"
}
puts "eco $mode: all violations repaired"
