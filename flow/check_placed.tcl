# Placed layout checks

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Check that every endpoint and input is constrained
# The clock pins of the spare flops are tied until an ECO joins them to a leaf of the tree, so exactly those may be
# listed as unclocked.
set setup_clean [with_output_to_variable setup_text {check_setup -verbose}]
set spare_clocks [regexp -all -line {^\s*spare_\S+_sdfh_\d+/CLK$} $setup_text]
set setup_text [regsub -all -line {^\s*spare_\S+_sdfh_\d+/CLK\n?} $setup_text ""]
set setup_text [regsub -line "^Warning: There are $spare_clocks unclocked register/latch pins\\.\n?" $setup_text ""]
if {[string match *Warning* $setup_text] || (!$setup_clean && !$spare_clocks)} {
  puts $setup_text
  lappend failures "constraints"
}
puts "placed: $spare_clocks spare flops with tied clocks"

# Check the legality of every cell and macro
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "placement"
}

# Check that macros lie in the outline, apart, upright and on the manufacturing grid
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
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    puts "macro $name: orientation [$inst getOrient]"
    lappend failures "macro"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    puts "macro $name: off the manufacturing grid"
    lappend failures "macro"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
      [$box yMax] > [$die yMax] || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    puts "macro $name: outside the outline"
    lappend failures "macro"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name: overlaps [$other getName]"
      lappend failures "macro"
    }
  }
  lappend macros $inst
}

# Check every supply pin and the grid of both nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      lappend failures "supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "supply"
  }
}

# Report timing at SS after placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT_DIR)/hold_paths.rpt
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "placed: %d cells, %.1f um2 of cells" $cells $area]
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

if {[llength $failures] > 0} {
  error "placed: failed checks: [lsort -unique $failures]"
}
puts "placed: all checks passed"
