# Floorplan completion

source $::env(FLOW_DIR)/scan_swap.tcl

# Keep the reset bypass multiplexers
# Mark both cells dont_touch, because the repairs may rebuild hand-placed logic, and the reset crossing holds only
# while each bypass stays a plain multiplexer.
set bypass_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_*_reset_sync.u_bypass} [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    lappend bypass_cells [$inst getName]
  }
}
if {[llength $bypass_cells] != 2} {
  error "floorplan: [llength $bypass_cells] reset bypass cells found, expected 2"
}
puts "floorplan: reset bypass cells kept: [join $bypass_cells {, }]"
