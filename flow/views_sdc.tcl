# Port references of one mode and corner

# Load the libraries of this corner alone, as sign-off times each corner in a session of its own
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Read the constraints against the built tree, so that each port reference names a register clock pin
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Find the variables that the constraints set from the mean clock arrival
set sdc [open $::env(VIEW_SDC)]
set text [read $sdc]
close $sdc
set references [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {![llength $references]} {
  error "no port reference in $::env(VIEW_SDC)"
}

# Write each clock's mean arrival and the early and late arrival of its reference pin
set out [open $::env(VIEW_ARRIVALS) w]
foreach {line name clock} $references {
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$name is '$words', with no reference pin: is the clock tree built?"
  }
  set pin [lindex $words 3]
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out [join [list $name $clock $mean [get_full_name $pin] $early $late] \t]
  puts "views: [file rootname [file tail $::env(VIEW_SDC)]] $::env(VIEW_CORNER) $clock mean $mean ps, [get_full_name $pin] at $early to $late ps"
}
close $out
