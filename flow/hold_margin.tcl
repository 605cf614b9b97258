# Hold margin by path class

# Give the paths that cross the ports and the SRAM inputs 14 ps of hold above the repair's own margin
# (HOLD_SLACK_MARGIN), which covers only the step from estimated to extracted parasitics. The chip's flat
# timing takes hold from the port paths, and the SRAM hold rests on a typical view. These constraints serve
# the repair alone and never reach the hand-off views.
set hold_extra 14.0
set core_ports_in [get_ports {desc_tdata[*] desc_tvalid desc_tlast grid_tdata[*] grid_tvalid grid_tlast wgt_tdata[*] wgt_tvalid wgt_tlast sec_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_ports_out [get_ports {desc_tready grid_tready wgt_tready sec_tdata[*] sec_tkeep[*] sec_tuser[*] sec_tlast sec_tvalid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_ports_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_ports_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]

# Move the earliest outside arrival and the outside hold requirement of the ports
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$core_outside -min -$hold_extra -add_delay $core_ports_in
set_output_delay {*}$core_outside -min -$hold_extra -add_delay $core_ports_out
set_input_delay {*}$fabric_outside -min -$hold_extra -add_delay $fabric_ports_in
set_output_delay {*}$fabric_outside -min -$hold_extra -add_delay $fabric_ports_out

# Raise the hold uncertainty at the SRAM clock pins, which every check on their data, mask, address and enable pins uses
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [get_pins "[$inst getName]/$name"]
    }
  }
}
if {[llength $sram_clocks] != 12} {
  error "hold margin: [llength $sram_clocks] SRAM clock pins found, 12 expected"
}
# Add the margin to the specification's 8 ps
set_clock_uncertainty -hold [expr {8.0 + $hold_extra}] $sram_clocks
puts "hold margin: $hold_extra ps more on [llength $core_ports_in] + [llength $fabric_ports_in] inputs,\
 [llength $core_ports_out] + [llength $fabric_ports_out] outputs and [llength $sram_clocks] SRAM clock pins"
