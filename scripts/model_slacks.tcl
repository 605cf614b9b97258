# Port slacks of a timing model or of the flat layout

set name model-slacks

proc stop {message} {
  puts "$::name: FAIL $message"
  exit 1
}

# Check the inputs
foreach variable {MODEL_SIDE MODEL_LIBS MODEL_SDC MODEL_REPORT MODEL_LOAD_FACTOR FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "no $variable given"
  }
}
set side $::env(MODEL_SIDE)
switch $side {
  model {set inputs {MODEL_LIBERTY MODEL_LEF}}
  flat {set inputs {MODEL_NETLIST MODEL_SPEF}}
  default {stop "MODEL_SIDE is '$side', not model or flat"}
}
set files [list $::env(MODEL_SDC) {*}$::env(MODEL_LIBS)]
foreach variable $inputs {
  if {![info exists ::env($variable)]} {
    stop "no $variable given"
  }
  lappend files $::env($variable)
}
foreach path $files {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# Read the technology and the cell abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$side eq "flat"} {
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_lef $::env(MODEL_LEF)
}

# Read the libraries of the corner, which also give the driving cell of the constraints
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}

# Read the final netlist and its parasitics
if {$side eq "flat"} {
  if {[catch {read_verilog $::env(MODEL_NETLIST); link_design pyrope_prec} message]} {
    stop "cannot link $::env(MODEL_NETLIST): $message"
  }
  if {[catch {read_spef $::env(MODEL_SPEF)} message]} {
    stop "cannot read $::env(MODEL_SPEF): $message"
  }
  puts "$name: flat netlist [file tail $::env(MODEL_NETLIST)] with [file tail $::env(MODEL_SPEF)]"
}

# Write a wrapper that ties every pin of the model cell to a top port of the same name
if {$side eq "model"} {
  read_liberty $::env(MODEL_LIBERTY)
  set channel [open $::env(MODEL_LIBERTY)]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {match port index direction} [regexp -all -inline {pin\("([^"\[]+)(?:\[(\d+)\])?"\)\s*\{\s*direction : (\w+);} $text] {
    dict lappend ports $port [list $index $direction]
  }
  if {[dict size $ports] == 0} {
    stop "no pins found in $::env(MODEL_LIBERTY)"
  }
  set declarations {}
  set connections {}
  dict for {port bits} $ports {
    set direction [lindex $bits 0 1]
    set indices [lsearch -all -inline -not [lmap bit $bits {lindex $bit 0}] {}]
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction $range$port;"
    lappend connections "    .$port\($port\)"
  }
  set wrapper [file rootname $::env(MODEL_REPORT)]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "// Written by scripts/model_slacks.tcl from [file tail $::env(MODEL_LIBERTY)]"
  puts $channel "module pyrope_prec_wrapper ([join [dict keys $ports] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  pyrope_prec u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  if {[catch {read_verilog $wrapper; link_design pyrope_prec_wrapper} message]} {
    stop "cannot link $wrapper: $message"
  }
  puts "$name: model [file tail $::env(MODEL_LIBERTY)] in a wrapper of [dict size $ports] ports"
}

# Read the constraints view, whose port delays already hold the clock arrivals of this corner
if {[catch {read_sdc $::env(MODEL_SDC)} message]} {
  stop "cannot read $::env(MODEL_SDC): $message"
}
puts "$name: constraints [file tail $::env(MODEL_SDC)], core_clk period [get_property [get_clocks core_clk] period] ps"

# Take the view's derates off the model, because its arcs already hold the block's own
if {$side eq "model"} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
  puts "$name: no derate on the model instance"
}

# Find the output load of the constraints, which the second pass multiplies
set channel [open $::env(MODEL_SDC)]
set loads [regexp -all -inline -line {^set_load ([0-9.]+) \[all_outputs\]$} [read $channel]]
close $channel
if {[llength $loads] != 2} {
  stop "no single 'set_load ... \[all_outputs\]' in $::env(MODEL_SDC)"
}
set load [lindex $loads 1]

# Worst slack in ps of the paths from an input or to an output that are checked at a clock
# A reset's bound also ends, unclocked, at its scan bypass mux, which case analysis holds off. No model arc stands
# for such a path, so it is left out on both sides.
proc port_slack {class port min_max} {
  set direction [expr {$class eq "output" ? "-to" : "-from"}]
  foreach path_end [find_timing_paths $direction $port -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 \
                      -sort_by_slack] {
    if {[$path_end target_clk] ne "NULL"} {
      return [format %.6f [expr {[$path_end slack] * 1e12}]]
    }
  }
  return INF
}

# Write the worst setup and hold slack of every port, at the load of the constraints and at the heavier load
# A port's slack is that of the worst path through it: an input's covers every path that starts at it, and an
# output's every path that ends at it. Clock ports are listed so that both sides show the same ports.
foreach factor [list 1 $::env(MODEL_LOAD_FACTOR)] {
  set_load [expr {$load * $factor}] [all_outputs]
  set report [file rootname $::env(MODEL_REPORT)]_${factor}x.csv
  set channel [open $report w]
  puts $channel "class,pin,setup_ps,hold_ps"
  set rows 0
  foreach {class ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set port_name [get_full_name $port]
      if {$class eq "input" && [llength [get_clocks -quiet $port_name]]} {
        set row_class clock
      } else {
        set row_class $class
      }
      if {$row_class eq "clock"} {
        puts $channel "$row_class,$port_name,[get_property $port slack_max],[get_property $port slack_min]"
      } else {
        puts $channel "$row_class,$port_name,[port_slack $class $port max],[port_slack $class $port min]"
      }
      incr rows
    }
  }
  close $channel
  puts "$name: wrote $rows ports at [expr {$load * $factor}] fF to [file tail $report]"
}
puts "$name: done"
