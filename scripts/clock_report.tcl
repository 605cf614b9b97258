# Clock arrival at the port registers

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check-clocks: $message"
}
proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "check-clocks: FAIL [join $failures {; }]"
    exit 1
  }
  puts "check-clocks: pass"
  exit 0
}

# Check the inputs
foreach name {CLOCK_LAYOUT CLOCK_SDC CLOCK_LIBS CLOCK_BAR_PERCENT CLOCK_BAR_PS CLOCK_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
if {[llength $failures]} {
  finish
}
set layout $::env(CLOCK_LAYOUT)
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set constraints $::env(CLOCK_SDC)
foreach path [list $layout $constraints {*}$::env(CLOCK_LIBS)] {
  if {![file isfile $path]} {
    fail "cannot read $path"
  }
}
if {$parasitics ne "" && ![file isfile $parasitics]} {
  fail "cannot read $parasitics"
}
if {[llength $failures]} {
  finish
}

# Take the bar from the options, which may only tighten the sign-off bar of 5% of the period or 30 ps
set bar_percent [expr {double($::env(CLOCK_BAR_PERCENT))}]
set bar_floor [expr {double($::env(CLOCK_BAR_PS))}]
if {$bar_percent > 5.0 || $bar_floor > 30.0} {
  fail "bar of $bar_percent% or $bar_floor ps is looser than sign-off's 5% or 30 ps"
  finish
}

# Read the layout at SS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[catch {read_def $layout} message]} {
  fail "cannot read $layout: $message"
  finish
}
puts "check-clocks: read [file tail $layout]"

# Read the constraints as after the tree, so that the port delays follow the mean arrival
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics, or estimate them from placement where the run has none
if {$parasitics ne ""} {
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
    finish
  }
  set wires "extracted ([file tail $parasitics])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "check-clocks: parasitics $wires"

# Sort the clock pins into registers and SRAMs
# Clock gates are left out, because their arrival is earlier by design and sign-off counts no gate as a sink.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set block [ord::get_db_block]
set clock_names {core_clk fabric_clk}
set sram_pins {}
foreach name $clock_names {
  set registers($name) {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set gating 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gating 1
      }
    }
    if {!$gating} {
      dict set registers($name) [get_full_name [$pin instance]] [arrival $pin]
    }
  }
  puts "check-clocks: $name reaches [dict size $registers($name)] registers"
}

# Find the SRAM clock pins and the clock gates that drive them
# A write clock has no clock-to-output arc, so the pins are taken from the macros and not from the register list.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set gate_time ""
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      foreach gate_pin [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        if {[sta::is_clock $gate_pin]} {
          set gate_time [arrival $gate_pin]
        }
      }
    }
    lappend sram_pins [list [get_full_name $pin] [arrival $pin] $gate_time]
  }
}

# Check that a tree was built
# The clock port must drive only the root of its tree. A placed layout still has the port on every gate and register.
foreach name $clock_names {
  set loads [llength [[[$block findBTerm $name] getNet] getITerms]]
  if {$loads > 2 || ![dict size $registers($name)]} {
    fail "$name has no clock tree ($loads loads on its port net)"
  }
}
if {[llength $failures]} {
  finish
}

# Find the registers on port paths
# The resets are bounded by a maximum delay with no port budget, and scan_en and scan_mode are constants in this mode.
set skipped {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_mode}
set inputs [lmap port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in $skipped} continue
  set port
}]
set outputs [get_ports -filter "direction == output" *]
set touched {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set touched [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  dict set touched [get_full_name [$pin instance]] 1
}
foreach name $clock_names {
  set ports($name) [dict filter $registers($name) script {register time} {dict exists $touched $register}]
  if {![dict size $ports($name)]} {
    fail "no port registers found on $name"
  }
}
if {[llength $failures]} {
  finish
}

# Summarize each clock
proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]
}
set lines {}
set worst_lines {}
lappend lines [format "%-11s %-15s %6s %8s %8s %8s %8s %9s %7s %s" \
  Clock Registers Count "Min ps" "Mean ps" "Max ps" "Span ps" "From mean" "Bar ps" Result]
foreach name $clock_names {
  set period [get_property [get_clocks $name] period]
  set bar [expr {max($bar_percent / 100.0 * $period, $bar_floor)}]
  lassign [spread [dict values $registers($name)]] count low mean high
  lappend lines [format "%-11s %-15s %6d %8.1f %8.1f %8.1f %8.1f %9s %7s %s" \
    $name all $count $low $mean $high [expr {$high - $low}] - - -]

  # Measure the port registers from the mean of all registers, which the port budgets count from
  lassign [spread [dict values $ports($name)]] port_count port_low port_mean port_high
  set worst ""
  set offset 0.0
  dict for {register time} $ports($name) {
    if {abs($time - $mean) > abs($offset)} {
      set offset [expr {$time - $mean}]
      set worst $register
    }
  }
  set result [expr {abs($offset) <= $bar ? "pass" : "FAIL"}]
  lappend lines [format "%-11s %-15s %6d %8.1f %8.1f %8.1f %8.1f %+9.1f %7.1f %s" \
    $name port $port_count $port_low $port_mean $port_high [expr {$port_high - $port_low}] $offset $bar $result]
  lappend worst_lines "$name: port register farthest from the mean is $worst"
  if {$result eq "FAIL"} {
    lappend failures [format "%s port register %s is %+.1f ps from the mean (bar %.1f ps)" $name $worst $offset $bar]
  }
  set mean_of($name) $mean
  set range_of($name) [list $low $high]
}

# Compare the SRAM clock pins with the register tree of core_clk
# Report the SRAM offsets without a bar, because no limit bounds them and the slack checks time every SRAM path.
lappend lines ""
lappend lines [format "%-58s %8s %8s %9s %s" "SRAM clock pin" "Gate ps" "At ps" "From mean" "In register range"]
lassign $range_of(core_clk) low high
foreach entry [lsort -index 0 $sram_pins] {
  lassign $entry pin time gate_time
  set gate_text [expr {$gate_time eq "" ? "-" : [format %.1f $gate_time]}]
  lappend lines [format "%-58s %8s %8.1f %+9.1f %s" $pin $gate_text $time [expr {$time - $mean_of(core_clk)}] \
    [expr {$time >= $low && $time <= $high ? "yes" : "no"}]]
}
if {![llength $sram_pins]} {
  fail "no SRAM clock pin found"
}

# Print and keep the table
set report [join [concat $lines [list ""] $worst_lines] "\n"]
puts "\n$report\n"
file mkdir [file dirname $::env(CLOCK_REPORT)]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel "Layout $layout, SS, parasitics $wires"
puts $channel $report
close $channel
finish
