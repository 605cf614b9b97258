# Floorplan completion

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/reset_bypass.tcl
