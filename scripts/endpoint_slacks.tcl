# Setup and hold slack at every endpoint and port

set closure_name endpoint-slacks

# Read a routed layout with its SPEF, or a globally routed database with the router's estimates
if {[info exists ::env(SLACKS_ESTIMATE_DB)]} {
  foreach lib $::env(CLOSURE_LIBS) {
    read_liberty $lib
  }
  read_db $::env(SLACKS_ESTIMATE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CLOSURE_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  puts "$closure_name: global-route estimates of [file tail $::env(SLACKS_ESTIMATE_DB)]"
} else {
  source [file join [file dirname [info script]] closure_load.tcl]
}

set block [ord::get_db_block]

# Collect the register data pins, the clock gate enables and the SRAM inputs
set pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set pins [get_full_name $pin] endpoint
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" endpoint
    }
  }
}
puts "$closure_name: [dict size $pins] endpoint pins"

# Write one row for each pin and port
# A port's slack is that of the worst path through it, so an input's row covers every path that starts there.
set channel [open $::env(CLOSURE_REPORT) w]
puts $channel "class,pin,setup_ps,hold_ps"
set rows 0
dict for {name class} $pins {
  set pin [get_pins $name]
  puts $channel "$class,$name,[get_property $pin slack_max],[get_property $pin slack_min]"
  incr rows
}
foreach {class ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$class eq "input" && [llength [get_clocks -quiet $name]]} {
      continue
    }
    puts $channel "$class,$name,[get_property $port slack_max],[get_property $port slack_min]"
    incr rows
  }
}
close $channel
puts "$closure_name: wrote $rows rows to $::env(CLOSURE_REPORT)"
