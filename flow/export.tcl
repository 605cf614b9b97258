# Placed layout export

read_db $::env(RESULTS_DIR)/3_place.odb

# Write the layout for the sign-off command and the pictures, and the netlist without taps for the equivalence check
write_def $::env(OUT_DIR)/placed.def
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/placed.v
puts "export: placed.def and placed.v written"
