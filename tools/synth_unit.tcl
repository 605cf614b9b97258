# Unit synthesis for trial counts

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Read one unit with its parameters
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

# Keep every register, as the full synthesis does, so that the counts compare
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $::env(SYNTH_SDC)
synthesize

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
puts "synthesis: $::env(SYNTH_TOP) $::env(SYNTH_PARAMETERS) in $out/synth.v"
