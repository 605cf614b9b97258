# After global placement

# Remove the channel caps
# They steer global placement only, and a DEF cannot carry a blockage that is both soft and partial.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    puts "place: channel cap removed"
  }
}

source $::env(FLOW_DIR)/spares.tcl
