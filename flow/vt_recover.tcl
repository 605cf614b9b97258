# Threshold voltage recovery on the global routes

# Move cells to the next slower flavour (SLVT to LVT, then LVT to RVT), those with the most setup slack first, and
# keep a swap only while every path through the cell keeps 40 ps of setup slack on the global-route estimate.
# The repairs reach for faster flavours wherever that costs no area, but SLVT counts against the chip's leakage
# budget, and LVT cells switch at more internal power than RVT. Clock buffers and clock gates keep their flavour,
# so the tree stays balanced, and spare cells keep theirs. A swap keeps footprint and pins, so the routes stay as they are.
set vt_floor 40.0
set vt_block [ord::get_db_block]
set vt_wns_before [worst_slack -max]

foreach {vt_from vt_to} {SL L L R} {
  # Read the worst setup slack at the outputs of every cell of the faster flavour
  set vt_cells {}
  foreach inst [$vt_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$vt_from $master] || [string match ICG* $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
          set clocked 1
        }
        lappend pins $pin
      }
    }
    if {$clocked || ![llength $pins]} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    lappend vt_cells [list $inst $worst $pins]
  }

  # Swap while the floor holds, and take back each swap that breaks it
  set vt_swapped 0
  set vt_kept 0
  foreach entry [lsort -real -decreasing -index 1 $vt_cells] {
    lassign $entry inst slack pins
    if {$slack < $vt_floor} {
      break
    }
    set faster [[$inst getMaster] getName]
    replace_cell [$inst getName] [regsub {_ASAP7_75t_[A-Z]+$} $faster _ASAP7_75t_$vt_to]
    if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] < $vt_floor} {
      replace_cell [$inst getName] $faster
      incr vt_kept
    } else {
      incr vt_swapped
    }
  }
  puts "vt recovery: $vt_swapped of [llength $vt_cells] ${vt_from}VT cells swapped to ${vt_to}VT, $vt_kept tried and kept"
}
puts "vt recovery: worst setup [format %.1f $vt_wns_before] ps before and [format %.1f [worst_slack -max]] ps after"
