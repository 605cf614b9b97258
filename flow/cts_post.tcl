# Clock tree completion

# Connect the SRAM clock pins to their clock gates again
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry macro pin gate
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "cts: clock gate $gate lost its output net"
  }
  [[$block findInst $macro] findITerm $pin] connect $net
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins connected again"

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en from its case analysis for the rest of the flow, so that the repairs see the slew of its buffer tree,
# and leave it untimed, because sign-off holds it constant in both modes and times no path from it
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
