# Setup paths by class

set closure_name closure-setup

# Time the constraints at another core_clk period when one is asked for
if {[info exists ::env(CLOSURE_PERIOD)] && $::env(CLOSURE_PERIOD) ne ""} {
  set ::env(CORE_PERIOD_PS) $::env(CLOSURE_PERIOD)
  puts "$closure_name: core_clk period set to $::env(CLOSURE_PERIOD) ps"
}

source [file join [file dirname [info script]] closure_load.tcl]

set worst_count [expr {[info exists ::env(CLOSURE_COUNT)] ? $::env(CLOSURE_COUNT) : 20}]
set bound_ps [expr {[info exists ::env(CLOSURE_BOUND_PS)] ? $::env(CLOSURE_BOUND_PS) : 150}]

# Path classes, by start and end pin, the first match wins
# The array's stages are told apart by the register names of prec_cmac and prec_array.
set classes {
  {ports {^[^/]+$} {.*}}
  {ports {.*} {^[^/]+$}}
  {"layer word to the operand registers" {^u_grid_buffer\..*u_macro/} {.*}}
  {"weight read to the next-weight registers" {^u_weight_buffer\..*u_macro/} {.*}}
  {"stall to clock gates and SRAM enables" {^u_stall\.} {.*}}
  {"operands to partial products" {^u_array\..*u_cmac\.(layer|weight)_} {^u_array\..*u_cmac\.partial_}}
  {"partial products to row sums" {^u_array\..*u_cmac\.partial_} {^u_array\.g_row\[[0-9]+\]\.half_}}
  {"array, other stages" {^u_array\.} {^u_array\.}}
  {"array to compressors" {^u_array\.} {^g_compressor\[}}
  {"compressor readback" {^g_compressor\[[0-9]+\]\.u_compressor\.u_sram\.u_macro/} {.*}}
  {"compressor, other" {^g_compressor\[} {^g_compressor\[}}
  {packer {.*} {^u_packer\.}}
  {packer {^u_packer\.} {.*}}
  {sender {.*} {^u_sender\.}}
  {sequencer {.*} {^u_sequencer\.}}
  {"weight buffer" {.*} {^u_weight_buffer\.}}
  {"grid buffer" {.*} {^u_grid_buffer\.}}
  {counters {.*} {^u_counters\.}}
}

proc classify {start end} {
  foreach entry $::classes {
    lassign $entry name start_pattern end_pattern
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $name
    }
  }
  return other
}

# Split a path into launch and capture clock, cell and wire delay and the check
# The clock network delay of the launching register or macro gives the launch arrival. A path from a port has none.
# Skew is launch minus capture arrival less the common path pessimism, and the check is setup time and uncertainty,
# so that the slack is the period less skew, cell and wire delay and check.
proc split_path {path_end} {
  set points [path_points $path_end]
  set start_pin [lindex $points 0 0]
  set terms [path_clock_terms $path_end]
  set launch [expr {[$start_pin is_top_level_port] ? "" : [dict get $terms launch]}]
  if {![$start_pin is_top_level_port] && $launch eq ""} {
    closure_stop "no launch clock latency in the report of the path to [get_full_name [$path_end pin]]"
  }
  set cell 0.0
  set wire 0.0
  set external 0.0
  set previous $launch
  foreach point $points {
    lassign $point pin arrival
    if {$previous eq ""} {
      set external $arrival
    } elseif {[$pin is_driver]} {
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set capture [$path_end target_clk_delay]
  set crpr [dict get $terms crpr]
  set check [expr {[$path_end margin] - [dict get $terms uncertainty]}]
  set skew [expr {$launch eq "" || [$path_end is_output_delay] ? "" : $launch - $capture - $crpr}]
  dict create slack [$path_end slack] launch $launch capture $capture crpr $crpr skew $skew \
    cell $cell wire $wire external $external check $check \
    start [get_full_name $start_pin] end [get_full_name [$path_end pin]]
}

proc ps_or_dash {value} {
  expr {$value eq "" ? "-" : [ps $value]}
}

# Find the worst path of every endpoint below the bound
set period [format %.1f [get_property [get_clocks core_clk] period]]
say "Layout $::env(CLOSURE_LAYOUT), SS, parasitics [file tail $::env(CLOSURE_SPEF)], core_clk period $period ps"
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $bound_ps -sort_by_slack]
set path_ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $path_ends]
puts "$closure_name: [llength $path_ends] endpoints below $bound_ps ps"
if {![llength $path_ends]} {
  closure_stop "no endpoint below $bound_ps ps"
}
set worst_end [lindex $path_ends 0]
puts "$closure_name: worst slack [format %.2f [expr {[$worst_end slack] * 1e12}]] ps at a core_clk period of $period ps,\
 [get_full_name [path_start $worst_end]] -> [get_full_name [$worst_end pin]]"

# Report the worst endpoints with the split of each path
say ""
say "Worst $worst_count endpoints"
say [format "%8s %8s %8s %8s %8s %8s %8s %8s %8s  %-40s %s" \
  "Slack" "Launch" "Capture" "CRPR" "Skew" "Cell" "Wire" "Input" "Check" "Class" "Start -> end"]
set worst {}
foreach path_end [lrange $path_ends 0 [expr {$worst_count - 1}]] {
  set path [split_path $path_end]
  dict set path class [classify [dict get $path start] [dict get $path end]]
  lappend worst $path
  say [format "%8s %8s %8s %8s %8s %8s %8s %8s %8s  %-40s %s -> %s" \
    [ps [dict get $path slack]] [ps_or_dash [dict get $path launch]] [ps [dict get $path capture]] [ps [dict get $path crpr]] \
    [ps_or_dash [dict get $path skew]] [ps [dict get $path cell]] [ps [dict get $path wire]] \
    [ps [dict get $path external]] [ps [dict get $path check]] [dict get $path class] \
    [dict get $path start] [dict get $path end]]
}

# Group the worst endpoints by class
say ""
say "Classes among the worst $worst_count endpoints, each with the split of its worst path"
say [format "%-42s %6s %8s %8s %8s %8s %8s" Class Count "Worst" "Cell" "Wire" "Skew" "Input"]
set seen {}
foreach path $worst {
  set name [dict get $path class]
  if {[dict exists $seen $name]} {
    dict incr seen $name
    continue
  }
  dict set seen $name 1
}
dict for {name count} $seen {
  foreach path $worst {
    if {[dict get $path class] eq $name} {
      break
    }
  }
  say [format "%-42s %6d %8s %8s %8s %8s %8s" $name $count [ps [dict get $path slack]] \
    [ps [dict get $path cell]] [ps [dict get $path wire]] [ps_or_dash [dict get $path skew]] [ps [dict get $path external]]]
}

# Count every endpoint below the bound by class, with the failing ones and their total
say ""
say "Endpoints below $bound_ps ps by class"
say [format "%-42s %8s %8s %8s %10s  %s" Class Endpoints Failing "Worst" "TNS" "Worst endpoint"]
set tally {}
set unclassified {}
foreach path_end $path_ends {
  set start [get_full_name [path_start $path_end]]
  set end [get_full_name [$path_end pin]]
  set name [classify $start $end]
  if {$name eq "other"} {
    lappend unclassified "[ps [$path_end slack]] $start -> $end"
  }
  if {![dict exists $tally $name]} {
    dict set tally $name [dict create endpoints 0 failing 0 tns 0.0 worst_slack [$path_end slack] worst_end $end]
  }
  dict with tally $name {
    incr endpoints
    if {[$path_end slack] < 0} {
      incr failing
      set tns [expr {$tns + [$path_end slack]}]
    }
  }
}
set all_failing 0
set all_tns 0.0
dict for {name entry} $tally {
  say [format "%-42s %8d %8d %8s %10s  %s" $name [dict get $entry endpoints] [dict get $entry failing] \
    [ps [dict get $entry worst_slack]] [ps [dict get $entry tns]] [dict get $entry worst_end]]
  incr all_failing [dict get $entry failing]
  set all_tns [expr {$all_tns + [dict get $entry tns]}]
}
say [format "%-42s %8d %8d %8s %10s" "All classes" [llength $path_ends] $all_failing [ps [[lindex $path_ends 0] slack]] [ps $all_tns]]

# Find the worst path from each SRAM group, the stall register and the ports, wherever its slack lies
proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}
set clock_ports [get_ports {core_clk fabric_clk}]
set sources [list \
  "layer banks" -from [cells_matching {^u_grid_buffer\.g_bank\[[0-9]\]\.u_sram\.u_macro$}] \
  "weight banks" -from [cells_matching {^u_weight_buffer\.g_bank\[[0-9]\]\.g_parity\[[0-9]\]\.u_sram\.u_macro$}] \
  "stall register" -from [cells_matching {^u_stall\..*\$_[A-Z0-9_]+_$}] \
  "compressor SRAMs" -from [cells_matching {^g_compressor\[[0-9]\]\.u_compressor\.u_sram\.u_macro$}] \
  "output banks" -from [cells_matching {^u_sender\.g_bank\[[0-9]\]\.u_bank\.u_macro$}] \
  "input ports" -from [lmap port [all_inputs] {expr {$port in $clock_ports ? [continue] : $port}}] \
  "output ports" -to [all_outputs]]
say ""
say "Worst path from each source"
say [format "%-18s %7s %8s %8s %8s %8s %8s  %s" Source Objects "Slack" "Cell" "Wire" "Skew" "Input" "Start -> end"]
foreach {name option objects} $sources {
  if {![llength $objects]} {
    closure_stop "no objects found for $name"
  }
  set found [find_timing_paths -path_delay max $option $objects -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set found [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found]
  if {![llength $found]} {
    closure_stop "no timed path for $name"
  }
  set path [split_path [lindex $found 0]]
  say [format "%-18s %7d %8s %8s %8s %8s %8s  %s -> %s" $name [llength $objects] [ps [dict get $path slack]] \
    [ps [dict get $path cell]] [ps [dict get $path wire]] [ps_or_dash [dict get $path skew]] [ps [dict get $path external]] \
    [dict get $path start] [dict get $path end]]
}

# Name every path that no class takes
say ""
say "Unclassified endpoints: [llength $unclassified]"
foreach line $unclassified {
  say "  $line"
}

write_report
puts "$closure_name: wrote $::env(CLOSURE_REPORT)"
