# Placed timing of the layer read and the stall

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Collect the instances of each group by name
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {$found eq {}} {
    error "placed-risks: no cell matches $pattern"
  }
  return $found
}

# Report the worst setup path from one set of pins to another, with its wire and cell delay
proc worst_path {name from {to {}}} {
  if {$to eq {}} {
    set paths [find_timing_paths -from $from -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  if {$paths eq {}} {
    error "placed-risks: no timed path for $name"
  }
  set path [lindex $paths 0]
  set end [get_full_name [$path pin]]
  puts [format "placed-risks: %-40s slack %7.1f ps to %s" $name [expr {[$path slack] * 1e12}] $end]
  return [$path slack]
}

# Layer word: from both layer banks to the layer operand registers, for each of the sixteen multipliers
set banks [cells_matching {^u_grid_buffer\.g_bank\[[01]\]\.u_sram\.u_macro$}]
set bank_clocks [get_pins -of_objects $banks -filter "direction == input && name == clk"]
set worst 1.0
foreach row {0 1 2 3} {
  foreach layer {0 1 2 3} {
    set registers [cells_matching "^u_array\\.g_row\\\[$row\\\]\\.g_layer\\\[$layer\\\]\\.u_cmac\\.layer_\[iq\]\\\["]
    set slack [worst_path "layer word to row $row layer $layer" $bank_clocks [get_pins -of_objects $registers -filter "name == D"]]
    set worst [expr {min($worst, $slack)}]
  }
}
puts [format "placed-risks: layer word worst slack %.1f ps" [expr {$worst * 1e12}]]

# Stall: from the stall register to every endpoint that it reaches
set stall [cells_matching {^u_stall\.stall\$}]
set slack [worst_path "stall" [get_pins -of_objects $stall -filter "name == CLK"]]
puts [format "placed-risks: stall worst slack %.1f ps" [expr {$slack * 1e12}]]
puts "placed-risks: done"
