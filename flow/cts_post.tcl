# Clock tree completion

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en from its case analysis for the rest of the flow, so that the repairs see the slew of its buffer tree,
# and leave it untimed, because sign-off holds it constant in both modes and times no path from it
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(FLOW_DIR)/hold_margin.tcl
estimate_parasitics -placement

# Order the scan chains along the built tree before the hold repair, and estimate the changed scan wires
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
