# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once, because the pins are fixed and the flow skips its own placement without them
if {![info exists ::env(SCAN_SKIP_PLACEMENT)]} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Collect the scan flops of each clock with their places
set flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Order flops in a snake over horizontal bands, so that each chain keeps to one part of the die
proc snake {entries band} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Move a synchronizer's first stage away from the end of a chain, where it would feed the scan output directly
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position > 0 && [string match {*_sync.meta*} [[lindex $chain $position 0] getName]]} {
    incr position -1
  }
  if {$position != $last} {
    set entry [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $entry
  }
  return $chain
}

# Split into chains of equal length: seven on core_clk, one on fabric_clk
set chains {}
set core [snake [dict get $flops core_clk] 10.8]
set core_count [llength $core]
for {set i 0} {$i < 7} {incr i} {
  set first [expr {$i * $core_count / 7}]
  set last [expr {($i + 1) * $core_count / 7 - 1}]
  lappend chains [fix_chain_end [lrange $core $first $last]]
}
lappend chains [fix_chain_end [snake [dict get $flops fabric_clk] 10.8]]

# Net of a flop's output, made where the flop's output was unread
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port_in connect $net
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Move the scan output off its tie cell onto the last flop
  set old [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $index, [llength $chain] flops, ends at [[lindex $chain end 0] getName]"
  incr index
}
