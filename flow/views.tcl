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

# Write the Liberty model
set model $::env(VIEW_MODEL)
write_timing_model -library_name $model -cell_name pyrope_prec $::env(VIEWS_DIR)/$model.lib
puts "views: $model.lib written"

# Stop on a path delay that credits the clock latency, since the arcs below take every path delay to ignore it
set source [open $::env(VIEW_SDC)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_(max|min)_delay } $line] && ![string match "*-ignore_clock_latency*" $line]} {
    puts "views: FAIL path delay without -ignore_clock_latency: $line"
    exit 1
  }
}
close $source

# Find the check arcs of flat timing, for each input, clock, check and input edge, at zero input slew
# The model's check arcs are moved onto these afterwards. The model takes the capture clock arrival off the setup arc
# of a reset, which its -ignore_clock_latency bound never credits, and with scan_en held at 1 its hold arcs to some
# scan flops exceed flat timing.
proc flat_arcs {port min_max} {
  set arcs [dict create]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $min_max -group_path_count 50 \
                        -endpoint_path_count 1 -sort_by_slack] {
      if {[$path_end target_clk] eq "NULL"} {
        continue
      }
      set start [[lindex [$path_end points] 0] arrival]
      set data [expr {[$path_end data_arrival_time] - $start}]
      if {$min_max eq "max" && [$path_end is_path_delay]} {
        set latency 0.0
      } else {
        set latency [$path_end target_clk_delay]
      }
      if {$min_max eq "max"} {
        set arc [expr {($data + [$path_end margin] - $latency) * 1e12}]
      } else {
        set arc [expr {($latency + [$path_end margin] - $data) * 1e12}]
      }
      set key [list [get_full_name [$path_end target_clk]] $edge]
      if {![dict exists $arcs $key] || $arc > [lindex [dict get $arcs $key] 0]} {
        dict set arcs $key [list $arc [expr {$min_max eq "max" && [$path_end is_path_delay]}]]
      }
    }
  }
  return $arcs
}

# Write them, marking the arcs that ignore the clock latency, where the model's error grows with the clock slew
set channel [open $::env(VIEWS_DIR)/$model.arcs w]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach {min_max check} {max setup min hold} {
    dict for {key value} [flat_arcs $port $min_max] {
      lassign $key clock edge
      lassign $value arc ignores_latency
      set rows [expr {$ignores_latency ? "each" : "first"}]
      puts $channel [join [list [get_full_name $port] $clock $check $edge [format %.4f $arc] $rows] "\t"]
      if {$ignores_latency} {
        puts "views: [get_full_name $port] $check arc to $clock ignores the clock latency, [format %.2f $arc] ps"
      }
    }
  }
}
close $channel
puts "views: flat check arcs of $model written"
