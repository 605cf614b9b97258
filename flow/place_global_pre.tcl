# Before global placement

source $::env(FLOW_DIR)/place_pre.tcl

# Cap the weight banks' pin channels
# Left free, the array spreads into the channel between the even banks, and its nets then cross bank 0 near its
# lower edge, where only M6 runs over the macro and global routing overflows. Global placement may fill each
# channel to 20% only, which leaves room for the weight registers at the pins. The caps are soft, so that the
# fixed taps under them stay legal, and they are taken out again after global placement.
set block [ord::get_db_block]
set weight_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_weight_buffer.*} [$inst getName]]} {
    lappend weight_banks [list [[$inst getBBox] xMin] $inst]
  }
}
set weight_banks [lsort -integer -index 0 $weight_banks]
set channel_width [expr {10 * [$block getDbUnitsPerMicron]}]
foreach left [lrange $weight_banks 0 end-1] right [lrange $weight_banks 1 end] {
  set left_box [[lindex $left 1] getBBox]
  set right_box [[lindex $right 1] getBBox]
  if {[$right_box xMin] - [$left_box xMax] < $channel_width} {
    continue
  }
  set cap [odb::dbBlockage_create $block [$left_box xMax] [[$block getCoreArea] yMin] [$right_box xMin] [$left_box yMax]]
  $cap setSoft
  $cap setMaxDensity 20
  puts [format "place: weight pin channel from %.3f to %.3f um filled to at most 20%%" \
    [expr {[$left_box xMax] / 1000.0}] [expr {[$right_box xMin] / 1000.0}]]
}
