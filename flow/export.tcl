# Stage export

read_db $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).odb

# Write the layout for the sign-off command and the pictures, and the netlist without physical cells for the equivalence check
set name $::env(EXPORT_NAME)
write_def $::env(OUT_DIR)/$name.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_DIR)/$name.v
puts "export: $name.def and $name.v written from $::env(EXPORT_STAGE).odb"
