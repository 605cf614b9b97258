# Hold buffers by endpoint class

set closure_name closure-hold
source [file join [file dirname [info script]] closure_load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold buffers by the name that the repair gives them
set hold_pattern {^hold[0-9]+$}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
puts "$closure_name: [dict size $buffers] hold buffers"
if {![dict size $buffers]} {
  closure_stop "no instance matches $hold_pattern"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sort one load of a chain into its endpoint class
# SRAM write masks count as data, because they come from the same write registers as the data.
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[regexp {^(wd_in|wdata_in|wmask_in)} $pin]} {
      return "SRAM data inputs"
    }
    if {[regexp {^(addr_in|raddr_in|waddr_in|ce_in|we_in|ren_in|wen_in)} $pin]} {
      return "SRAM address and enable inputs"
    }
    return "SRAM, other pins"
  }
  set master_name [$master getName]
  if {[regexp {^ICG} $master_name]} {
    return "clock gate enables"
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    if {$pin eq "SI"} {
      return "scan inputs (SI)"
    }
    return register
  }
  return logic
}

# Follow each buffer forward through the hold buffers behind it to the pins that its chain feeds
set endpoints {}
proc chain_loads {inst} {
  global buffers endpoints
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return [list "unconnected [$inst getName]"]
  }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
    dict set endpoints "port [$bterm getName]" "output ports"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $buffers [$load getName]]} {
      lappend found {*}[chain_loads $load]
      continue
    }
    set key "[$load getName]/[[$iterm getMTerm] getName]"
    lappend found $key
    dict set endpoints $key [load_class $iterm]
  }
  return $found
}
set reaches {}
dict for {name inst} $buffers {
  dict set reaches $name [lsort -unique [chain_loads $inst]]
}
puts "$closure_name: the chains end at [dict size $endpoints] pins"

# Split the register endpoints by where their hold path starts, and follow logic loads to their endpoints
proc start_is_port {pin} {
  set found [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    return ""
  }
  set start [path_start [lindex $found 0]]
  expr {[$start is_top_level_port] ? 1 : 0}
}
proc register_class {pin} {
  set from_port [start_is_port $pin]
  if {$from_port eq ""} {
    return "registers, untimed"
  }
  expr {$from_port ? "registers from input ports" : "register to register"}
}
set pins_of {}
proc note_pin {class name} {
  global pins_of
  dict set pins_of $class $name 1
  return $class
}
dict for {key class} $endpoints {
  if {$class eq "register"} {
    set class [list [note_pin [register_class [get_pins $key]] $key]]
  } elseif {$class eq "logic"} {
    set classes {}
    foreach pin [get_fanout -from [get_pins $key] -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        lappend classes [note_pin "output ports" "port $name"]
        continue
      }
      set kind [load_class [sta::sta_to_db_pin $pin]]
      if {$kind eq "register"} {
        set kind [register_class $pin]
      }
      lappend classes [note_pin $kind $name]
    }
    set class [expr {[llength $classes] ? [lsort -unique $classes] : [list "logic, no endpoint"]}]
  } else {
    note_pin $class $key
    set class [list $class]
  }
  dict set endpoints $key $class
}

# Give each buffer the class of the pins behind it, or mixed where they differ
proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set tally {}
set masters {}
dict for {name inst} $buffers {
  set kinds {}
  foreach key [dict get $reaches $name] {
    lappend kinds {*}[expr {[dict exists $endpoints $key] ? [dict get $endpoints $key] : [list "unclassified $key"]}]
  }
  set kinds [lsort -unique $kinds]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared: [join $kinds { + }]"}]
  if {![dict exists $tally $class]} {
    dict set tally $class [dict create buffers 0 area 0.0]
  }
  dict set tally $class buffers [expr {[dict get $tally $class buffers] + 1}]
  dict set tally $class area [expr {[dict get $tally $class area] + [area $inst]}]
  dict incr masters [[$inst getMaster] getName]
}

# Count the endpoints of each class, with the worst hold slack among them at this corner
proc worst_hold {keys} {
  set worst ""
  foreach key $keys {
    if {[string match "port *" $key]} {
      set pin [get_ports [lindex $key 1]]
    } else {
      set pin [get_pins $key]
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Find the worst hold of each class over all of its endpoints, buffered or not
set data_pins [all_registers -data_pins]
set register_pins [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] */D]
set scan_pins [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] */SI]
set class_pins [dict create "scan inputs (SI)" $scan_pins]
set launch_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$master isBlock] && [$iterm isClocked]} {
      lappend launch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      dict lappend class_pins [load_class $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc worst_path_slack {args} {
  set found [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $found {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return [expr {$worst eq "" ? "" : $worst * 1e12}]
}
proc class_worst {class} {
  global class_pins register_pins launch_pins
  switch -- $class {
    "output ports" {
      return [worst_path_slack -to [all_outputs]]
    }
    "registers from input ports" {
      return [worst_path_slack -from [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|fabric_clk)$}]] -to [get_pins $register_pins]]
    }
    "register to register" {
      return [worst_path_slack -from $launch_pins -to [get_pins $register_pins]]
    }
  }
  if {![dict exists $class_pins $class]} {
    return ""
  }
  return [worst_hold [dict get $class_pins $class]]
}

say "Layout $::env(CLOSURE_LAYOUT), parasitics [file tail $::env(CLOSURE_SPEF)], libraries [file tail [lindex $::env(CLOSURE_LIBS) 0]] and others"
say ""
say "Hold buffers by the class of the pins that their chain feeds"
say "Worst hold is over the endpoints that the class's buffers feed (buffered) and over every endpoint of the class (all), in ps"
say [format "%-60s %8s %10s %9s %10s %10s" Class Buffers "Area um2" Endpoints "Buffered" "All"]
set total_buffers 0
set total_area 0.0

# List the classes that have no hold buffer too, for their worst hold
foreach class {"output ports" "clock gate enables" "SRAM data inputs" "SRAM address and enable inputs" \
               "registers from input ports" "register to register" "scan inputs (SI)"} {
  if {![dict exists $tally $class]} {
    dict set tally $class [dict create buffers 0 area 0.0]
  }
}
foreach class [lsort [dict keys $tally]] {
  set entry [dict get $tally $class]
  set keys [expr {[dict exists $pins_of $class] ? [dict keys [dict get $pins_of $class]] : {}}]
  set worst [worst_hold $keys]
  set worst_all [class_worst $class]
  say [format "%-60s %8d %10.1f %9s %10s %10s" $class [dict get $entry buffers] [dict get $entry area] \
    [expr {[llength $keys] ? [llength $keys] : "-"}] [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
    [expr {$worst_all eq "" ? "-" : [format %.1f $worst_all]}]]
  incr total_buffers [dict get $entry buffers]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
set all_pins 0
dict for {class pins} $pins_of {
  incr all_pins [dict size $pins]
}
say [format "%-60s %8d %10.1f %9d" "All hold buffers" $total_buffers $total_area $all_pins]

# Give the worst hold path of the whole block at this corner
set found [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set found [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found]
if {![llength $found]} {
  closure_stop "no timed hold path"
}
set worst_path [lindex $found 0]
say ""
say "Worst hold slack [ps [$worst_path slack]] ps, [get_full_name [path_start $worst_path]] -> [get_full_name [$worst_path pin]]"

# Give the worst hold of the paths that the integration notes promise a margin on: from the input ports, to the
# output ports and into the SRAMs' data, mask, address and enable pins
set integration_floor [expr {[info exists ::env(CLOSURE_HOLD_FLOOR)] ? $::env(CLOSURE_HOLD_FLOOR) : 14.0}]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|scan_mode)$}]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [load_class $iterm] ne "SRAM, other pins"} {
      lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
say ""
say "Worst hold of the paths with the integration margin, at least $integration_floor ps"
set integration_worst ""
foreach {label option objects} [list "from input ports" -from [get_ports $inputs] "to output ports" -to [all_outputs] \
                                   "into SRAM inputs" -to [lmap name $sram_pins {get_pins $name}]] {
  set found [find_timing_paths -path_delay min $option $objects -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    closure_stop "no timed hold path $label"
  }
  set path [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found] 0]
  set slack [ps [$path slack]]
  say [format "  %-18s %8.1f ps  %s -> %s" $label $slack [get_full_name [path_start $path]] [get_full_name [$path pin]]]
  if {$integration_worst eq "" || $slack < $integration_worst} {
    set integration_worst $slack
  }
}
puts "$closure_name: integration hold [format %.1f $integration_worst] ps, at least $integration_floor ps"

# List the buffer cells
say ""
say "Hold buffer cells"
foreach master [lsort [dict keys $masters]] {
  say [format "  %-28s %6d" $master [dict get $masters $master]]
}

# Name every buffer that no class takes
set unclassified [lsearch -all -inline [dict keys $tally] *unclassified*]
say ""
say "Unclassified hold buffers: [llength $unclassified]"
foreach class $unclassified {
  say "  $class"
}

write_report
puts "$closure_name: wrote $::env(CLOSURE_REPORT)"
if {$integration_worst < $integration_floor} {
  puts "$closure_name: FAIL integration hold [format %.1f $integration_worst] ps is under $integration_floor ps"
  exit 1
}
