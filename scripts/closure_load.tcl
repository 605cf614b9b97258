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
