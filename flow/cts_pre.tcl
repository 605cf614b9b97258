# Clock tree preparation

# Take every SRAM clock pin off its clock gate, so that the tree builder balances the gates with the registers
# instead of building a macro tree that clocks the SRAMs early. The post-tree hook connects them again.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$driver getInst] getName]]
      }
    }
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry macro pin gate
  [[$block findInst $macro] findITerm $pin] disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off their clock gates"
if {[llength $::sram_clock_pins] != 12} {
  error "cts: expected 12 SRAM clock pins behind clock gates"
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
