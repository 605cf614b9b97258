# Timing view of one corner

# Load the libraries of this corner alone, because with several loaded every view gets the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the Liberty model
set corner $::env(VIEW_CORNER)
write_timing_model -library_name pyrope_prec_$corner -cell_name pyrope_prec $::env(VIEWS_DIR)/pyrope_prec_$corner.lib
puts "views: pyrope_prec_$corner.lib written"
