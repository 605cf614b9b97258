# Scan chain order along the clock tree

set block [ord::get_db_block]
set started [clock milliseconds]

# The flow sources its hooks inside a proc, so the procs below take what they need as arguments.
# Spare flops have their clock tied and join no chain.
proc scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Trace every scan flop up its clock tree
# A branch is named by its clock net, and each flop keeps the nets from the clock port down to its leaf net.
set flops {}
set place {}
set clock_paths {}
set branch_flops {}
set branch_children {}
set branch_driver {}
set below {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set path {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength $path] > 20} {
      error "scan order: no clock tree above [$inst getName]"
    }
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set source [driver $net]
    dict set branch_driver [$net getName] $source
    set iterm [[$source getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$source getInst] findITerm A]
    }
  }
  lappend flops $inst
  lassign [$inst getLocation] x y
  dict set place $inst [list [microns $x] [microns $y]]
  dict set clock_paths $inst $path
  dict lappend branch_flops [lindex $path end] $inst
  foreach net $path {
    dict lappend below $net $inst
  }
  foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
    if {![dict exists $branch_children $parent] || $child ni [dict get $branch_children $parent]} {
      dict lappend branch_children $parent $child
    }
  }
}
puts "scan order: [llength $flops] scan flops under [dict size $branch_driver] clock nets"

# Read early and late clock arrivals at FF, where hold binds
# Each report goes to a file behind a marker line, because the layout tool cannot catch report output in a variable.
set corner fast
close [file tempfile arrival_file]
sta::redirect_file_begin $arrival_file
foreach inst $flops {
  puts "scan_order_pin $inst"
  report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/CLK]
}
dict for {net source} $branch_driver {
  puts "scan_order_pin $net"
  report_arrival -scene $corner -digits 3 [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
}
sta::redirect_file_end
set arrivals {}
set key ""
set channel [open $arrival_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^scan_order_pin (\S+)} $line -> key]} {
    continue
  }
  if {$key ne "" && ![dict exists $arrivals $key] && [regexp {^\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $line -> early late]} {
    dict set arrivals $key [list $early $late]
  }
}
close $channel
file delete $arrival_file

# Keep each flop's clock path and arrivals, and the spread of arrivals at each clock net
# The spread at the last net that two flops share is the credit that timing gives back for their common clock path.
set clock_data {}
foreach inst $flops {
  if {![dict exists $arrivals $inst]} {
    error "scan order: no rising clock arrival at [$inst getName]"
  }
  dict set clock_data $inst [list [dict get $clock_paths $inst] {*}[dict get $arrivals $inst]]
}
foreach net [dict keys $below] {
  if {[dict exists $branch_driver $net]} {
    if {![dict exists $arrivals $net]} {
      error "scan order: no rising clock arrival on $net"
    }
    lassign [dict get $arrivals $net] early late
    dict set clock_data $net [expr {$late - $early}]
  } else {
    dict set clock_data $net 0.0
  }
}

# Measure the clock time that a scan path from one flop to the next gains, negative where skew or derate take it
proc clock_margin {from to clock_data} {
  lassign [dict get $clock_data $from] from_path from_early
  lassign [dict get $clock_data $to] to_path to_early to_late
  foreach from_net $from_path to_net $to_path {
    if {$from_net ne $to_net} {
      break
    }
    set common $from_net
  }
  expr {$from_early - $to_late + [dict get $clock_data $common]}
}

# List the flops and child branches of a clock net
proc branch_items {net branch_flops branch_children} {
  set items {}
  if {[dict exists $branch_flops $net]} {
    foreach inst [dict get $branch_flops $net] {
      lappend items [list flop $inst]
    }
  }
  if {[dict exists $branch_children $net]} {
    foreach child [dict get $branch_children $net] {
      lappend items [list branch $child]
    }
  }
  return $items
}

# Walk a clock tree depth first, so that a chain leaves a branch only once all of its flops are taken
# At each net the next flop or branch is the one nearest to the last flop. Each ps of clock time that a step loses
# counts as 1 um of wire, so of two near branches the chain takes the one that does not cost hold slack.
proc tree_order {root start place branch_flops branch_children below clock_data} {
  set loss_weight 1.0
  set order {}
  set here $start
  set last ""
  set stack [list [branch_items $root $branch_flops $branch_children]]
  while {[llength $stack]} {
    set items [lindex $stack end]
    if {![llength $items]} {
      set stack [lrange $stack 0 end-1]
      continue
    }

    # Take the cheapest next step
    set best_cost ""
    set index 0
    foreach item $items {
      lassign $item kind name
      if {$kind eq "flop"} {
        set candidates [list $name]
      } else {
        set candidates [dict get $below $name]
      }
      foreach inst $candidates {
        set cost [distance $here [dict get $place $inst]]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        if {$last ne ""} {
          set cost [expr {$cost + $loss_weight * max(0.0, -[clock_margin $last $inst $clock_data])}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
      }
      incr index
    }

    # Follow the step into a flop or a branch
    lassign [lindex $items $best] kind name
    lset stack end [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $name
      set here [dict get $place $name]
      set last $name
    } else {
      lappend stack [branch_items $name $branch_flops $branch_children]
    }
  }
  return $order
}

# End a chain on the flop with the most setup slack at its output among its last 20 flops
# The last flop also drives the wire to the scan output port, and a synchronizer's first stage must not end a chain.
proc finish_chain {chain} {
  set best ""
  set best_slack ""
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0 && $position >= [llength $chain] - 20} {incr position -1} {
    set inst [lindex $chain $position]
    if {[string match {*_sync.meta*} [$inst getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/QN] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $position
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    error "scan order: the last flops of a chain are all synchronizer first stages"
  }
  set inst [lindex $chain $best]
  set chain [lreplace $chain $best $best]
  lappend chain $inst
}

# Order each clock from its first scan input and split it into chains of equal length: seven on core_clk, one on fabric_clk
set chains {}
foreach {clock count first_chain} {core_clk 7 0 fabric_clk 1 7} {
  set order [tree_order $clock [port_place "scan_in\[$first_chain\]"] $place $branch_flops $branch_children $below $clock_data]
  set total [llength $order]
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$i * $total / $count}]
    set end [expr {($i + 1) * $total / $count - 1}]
    lappend chains [finish_chain [lrange $order $start $end]]
  }
}
set ordered [llength [concat {*}$chains]]
if {$ordered != [llength $flops]} {
  error "scan order: $ordered of [llength $flops] scan flops are on core_clk or fabric_clk"
}

# Trace a scan input back to the flop or input port that drives it, and count the inverters on the way
# Placement repair may have put buffers or inverter pairs on the way, so the trace passes single-input cells.
proc chain_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list $port $inverters]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[scan_flop $inst]} {
      return [list $inst $inverters]
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list NULL 0]
}

# Sum the Manhattan distances along a chain, from its scan input port to its scan output port
proc chain_wire {chain index place} {
  set wire [distance [port_place "scan_in\[$index\]"] [dict get $place [lindex $chain 0]]]
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set wire [expr {$wire + [distance [dict get $place $from] [dict get $place $to]]}]
  }
  expr {$wire + [distance [dict get $place [lindex $chain end]] [port_place "scan_out\[$index\]"]]}
}

# Find each flop's scan tap, the net that fed its old successor
# The next flop is connected to the same net, so that the functional net keeps the buffering that placement gave
# it for a scan load. A tap behind an odd number of inverters would change the chain's polarity.
set next_of {}
set tap_of {}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  lassign [chain_source $net] source inverters
  if {$source eq "NULL" || $inverters % 2} {
    error "scan order: cannot trace the scan input of [$inst getName] to a flop or port without inversion"
  }
  if {[dict exists $next_of $source]} {
    error "scan order: [$source getName] feeds more than one scan input"
  }
  dict set next_of $source $inst
  dict set tap_of $source $net
}

# Keep the net behind each scan input port and the pin in front of each scan output port
# The output side is traced back only through buffers that feed nothing else, and the net in front of that pin is
# the tap of the old last flop. An inverter stops the trace, because a new last flop's tap has the parity of the
# old one's only ahead of every inverter.
set wire_before 0.0
set head_nets {}
set tail_pins {}
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $next_of [$block findBTerm "scan_in\[$index\]"]]
  set chain {}
  while {1} {
    lappend chain $inst
    if {![dict exists $next_of $inst]} {
      break
    }
    set inst [dict get $next_of $inst]
  }
  set wire_before [expr {$wire_before + [chain_wire $chain $index $place]}]
  lappend head_nets [[[lindex $chain 0] findITerm SI] getNet]

  set pin [$block findBTerm "scan_out\[$index\]"]
  set net [$pin getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "scan order: scan_out\[$index\] is not driven"
    }
    set inst [$source getInst]
    set inputs [input_pins $inst]
    if {[scan_flop $inst] || [llength $inputs] != 1 || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 ||
        [string match INV* [[$inst getMaster] getName]]} {
      break
    }
    set pin [lindex $inputs 0]
    set net [$pin getNet]
  }
  lassign [chain_source $net] source inverters
  if {$source ne [lindex $chain end] || $inverters % 2} {
    error "scan order: scan_out\[$index\] is not fed by the last flop of chain $index"
  }
  lappend tail_pins $pin
  dict set tap_of $source $net
}

# Free every scan input and scan output pin
set freed {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  lappend freed [$iterm getNet]
  $iterm disconnect
}
foreach pin $tail_pins {
  lappend freed [$pin getNet]
  $pin disconnect
}

# Stitch each chain in its new order
set wire_after 0.0
set index 0
foreach chain $chains {
  set net [lindex $head_nets $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [dict get $tap_of $inst]
  }
  [lindex $tail_pins $index] connect $net
  set wire_after [expr {$wire_after + [chain_wire $chain $index $place]}]
  incr index
}

# Check that no freed net is left without a load
foreach net $freed {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    error "scan order: net [$net getName] is left without loads"
  }
}

# Check that every chain runs from its scan input to its scan output in the new order
set next_of {}
foreach inst $flops {
  set source [lindex [chain_source [[$inst findITerm SI] getNet]] 0]
  if {$source eq "NULL" || [dict exists $next_of $source]} {
    error "scan order: the scan input of [$inst getName] is not on one chain"
  }
  dict set next_of $source $inst
}
set index 0
foreach chain $chains {
  set expected [concat [list [$block findBTerm "scan_in\[$index\]"]] $chain]
  foreach from [lrange $expected 0 end-1] to [lrange $expected 1 end] {
    if {![dict exists $next_of $from] || [dict get $next_of $from] ne $to} {
      error "scan order: chain $index is broken before [$to getName]"
    }
  }
  set tail_source [lindex [chain_source [[lindex $tail_pins $index] getNet]] 0]
  if {[dict exists $next_of [lindex $chain end]] || $tail_source ne [lindex $chain end]} {
    error "scan order: scan_out\[$index\] is not fed by the last flop of chain $index"
  }
  puts "scan: chain $index, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}

# Report the crossings between leaf clock nets and the wire
set crossings 0
set worst ""
foreach chain $chains {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if {[lindex [dict get $clock_paths $from] end] ne [lindex [dict get $clock_paths $to] end]} {
      incr crossings
      set margin [clock_margin $from $to $clock_data]
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
      }
    }
  }
}
puts [format "scan order: %d steps between leaf clock nets, worst clock margin %.1f ps at FF" $crossings $worst]
puts [format "scan order: chain wire %.0f um before, %.0f um after, %.1f s" \
  $wire_before $wire_after [expr {([clock milliseconds] - $started) / 1000.0}]]
