# Pyrope-PREC scan shift mode

# Times in ps, capacitances in fF

# Clocks
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name fabric_clk -period 10000.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# Hold scan_mode at 1, which bypasses both reset synchronizers as the tester expects.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en at 1 so that every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets released, because the tester never asserts them while it shifts and a flop in shift ignores its functional input.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their Liberty is a typical view used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core ports, at 40% of the shift period
set core_inputs [get_ports {desc_tdata[*] desc_tvalid desc_tlast grid_tdata[*] grid_tvalid grid_tlast wgt_tdata[*] wgt_tvalid wgt_tlast sec_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode core_rst_n}]
set core_outputs [get_ports {desc_tready grid_tready wgt_tready sec_tdata[*] sec_tkeep[*] sec_tuser[*] sec_tlast sec_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4000.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Fabric ports, at 40% of the shift period
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7] fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric_outside -max 4000.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Clock crossings
# Take the core period as the functional mode does, from CORE_PERIOD_PS or the product's 941.0 ps.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 941.0}]
# No chain crosses between the clocks, which stay asynchronous in shift. Bound each direction to one core period as in the functional mode, so that the crossings keep one limit in both modes.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound the fabric to core direction alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Drop hold between the clocks, because they have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Drop hold in the other direction alike.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
