# Timing view of one mode and corner

# Load the libraries of this corner alone, because with several loaded every view gets the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# List the inputs bounded by a path delay, with the clock arrival at their capture register
# The model takes that arrival, without derates, off each input's setup arc, but a bound set with
# -ignore_clock_latency (the resets) gives no such credit, so make views adds it back to those arcs alone.
set model $::env(VIEW_MODEL)
unset_timing_derate
set shifts [open $::env(VIEWS_DIR)/$model.shifts w]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  # Take the worst path checked at a clock, since a reset also ends, unclocked, at its scan bypass
  set path_end ""
  foreach candidate [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[$candidate target_clk] ne "NULL"} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq "" || ![$path_end is_path_delay]} {
    continue
  }
  set arrival [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
  puts $shifts "[get_full_name $port]\t[get_full_name [$path_end target_clk]]\t[format %.2f $arrival]"
  puts "views: [get_full_name $port] bounded by a path delay, clock arrival [format %.2f $arrival] ps at [get_full_name [$path_end pin]]"
}
close $shifts

# Apply the derates of the constraints again
set source [open $::env(VIEW_SDC)]
foreach line [split [read $source] "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $source

# Write the Liberty model
write_timing_model -library_name $model -cell_name pyrope_prec $::env(VIEWS_DIR)/$model.lib
puts "views: $model.lib written"

