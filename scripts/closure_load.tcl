# Routed layout for the closure report

proc closure_stop {message} {
  puts "$::closure_name: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {CLOSURE_LAYOUT CLOSURE_SPEF CLOSURE_SDC CLOSURE_LIBS CLOSURE_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    closure_stop "no $name given"
  }
}
foreach path [list $::env(CLOSURE_LAYOUT) $::env(CLOSURE_SPEF) $::env(CLOSURE_SDC) {*}$::env(CLOSURE_LIBS)] {
  if {![file isfile $path]} {
    closure_stop "cannot read $path"
  }
}

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lib $::env(CLOSURE_LIBS) {
  read_liberty $lib
}
if {[catch {read_def $::env(CLOSURE_LAYOUT)} message]} {
  closure_stop "cannot read $::env(CLOSURE_LAYOUT): $message"
}
puts "$::closure_name: read [file tail $::env(CLOSURE_LAYOUT)]"

# Read the parasitics ahead of the constraints, because the port delays count from a clock arrival that the
# constraints find when they are read, as sign-off does
if {[catch {read_spef $::env(CLOSURE_SPEF)} message]} {
  closure_stop "cannot read $::env(CLOSURE_SPEF): $message"
}
puts "$::closure_name: parasitics [file tail $::env(CLOSURE_SPEF)]"

# Read the constraints as after the tree
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOSURE_SDC)} message]} {
  closure_stop "cannot read $::env(CLOSURE_SDC): $message"
}
set_propagated_clock [all_clocks]

# Write the report lines to the screen and to the report file
set closure_lines {}
proc say {line} {
  global closure_lines
  lappend closure_lines $line
  puts $line
}
proc write_report {} {
  global closure_lines
  file mkdir [file dirname $::env(CLOSURE_REPORT)]
  set channel [open $::env(CLOSURE_REPORT) w]
  puts $channel [join $closure_lines "\n"]
  close $channel
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Start pin of a path
proc path_start {path_end} {
  get_property $path_end startpoint
}

# Pins of a path with their arrivals in seconds
proc path_points {path_end} {
  lmap point [get_property $path_end points] {
    list [get_property $point pin] [sta::time_ui_sta [get_property $point arrival]]
  }
}

# Launch clock latency, clock reconvergence pessimism and uncertainty of a path in seconds, as its report gives them
# The report is read because a query of a pin's arrival drops the paths that find_timing_paths returned.
# A path under set_max_delay -ignore_clock_latency has no uncertainty or pessimism line.
proc path_clock_terms {path_end} {
  sta::set_report_path_format full
  sta::set_report_path_digits 4
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set terms {launch "" crpr 0.0 uncertainty 0.0}
  foreach {key label} {launch "clock network delay" crpr "clock reconvergence pessimism" uncertainty "clock uncertainty"} {
    if {[regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label" $text -> value]} {
      dict set terms $key [sta::time_ui_sta $value]
    } elseif {$key ne "launch" && ![$path_end is_path_delay]} {
      closure_stop "no $label in the report of the path to [get_full_name [$path_end pin]]"
    }
  }
  return $terms
}
