# Pyrope-PREC synthesis

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Read the design
read_rtl -top pyrope_prec {*}$::env(SYNTH_RTL)

# Keep every register of the RTL, storing its true value, so that the layout and the equivalence check see the RTL's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesize against the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
puts "synthesis: netlist in $out/synth.v"
