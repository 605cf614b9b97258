# Slow path planted in a routed design

# This writes a bad input for the ECO stage: the cells of the worst setup path are swapped to their
# regular threshold voltage twins, which share footprint and pins, and then every cell and signal net is
# fixed, so that the repair can neither size nor buffer anything and the violation must remain. Fixing the
# path alone was not enough on the release 1.2 layout, whose worst path starts at a port: the repair
# closed it by sizing the cells around it.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PLANT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PLANT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PLANT_OUTPUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PLANT_OUTPUT).spef
}

set db [ord::get_db]
set block [ord::get_db_block]

# Find the worst setup path at SS
set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
puts "plant: worst path slack [format %.1f [get_property $path slack]] ps"

# Swap its logic cells to regular threshold voltage and fix them
set swapped 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
    continue
  }
  if {[string match DFF* $master] || [string match ICG* $master]} {
    continue
  }
  set slow_master [$db findMaster ${stem}R]
  if {$slow_master eq "NULL"} {
    continue
  }
  $inst swapMaster $slow_master
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  puts "plant: [$inst getName] $master -> ${stem}R"
  incr swapped
}
if {$swapped == 0} {
  error "plant: no cell of the worst path could be swapped"
}
puts "plant: $swapped cells swapped"

# Fix every cell and signal net
set fixed 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
  incr fixed
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
puts "plant: $fixed cells and every signal net fixed"
write_db $::env(PLANT_OUTPUT)
