# Pyrope-PREC functional mode

# Times in ps, capacitances in fF

# Clocks
# Take the core period from CORE_PERIOD_PS, which a speed grade sets. Without it the period is the product's 941.0 ps.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 941.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2500.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# Hold scan_mode at 0 so that both reset synchronizers are in the path, as in normal operation.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en at 0 so that scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Descriptors and layer grids
set mapper_inputs [get_ports {desc_tdata[*] desc_tvalid desc_tlast grid_tdata[*] grid_tvalid grid_tlast}]
set mapper_outputs [get_ports {desc_tready grid_tready}]
set_input_delay {*}$core_outside -max 380.0 $mapper_inputs
set_input_delay {*}$core_outside -min 0.0 $mapper_inputs
set_output_delay {*}$core_outside -max 380.0 $mapper_outputs
set_output_delay {*}$core_outside -min 0.0 $mapper_outputs

# Weights
set weight_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set weight_outputs [get_ports wgt_tready]
set_input_delay {*}$core_outside -max 470.0 $weight_inputs
set_input_delay {*}$core_outside -min 0.0 $weight_inputs
set_output_delay {*}$core_outside -max 470.0 $weight_outputs
set_output_delay {*}$core_outside -min 0.0 $weight_outputs

# Sections
set section_inputs [get_ports sec_tready]
set section_outputs [get_ports {sec_tdata[*] sec_tkeep[*] sec_tuser[*] sec_tlast sec_tvalid}]
set_input_delay {*}$core_outside -max 420.0 $section_inputs
set_input_delay {*}$core_outside -min 0.0 $section_inputs
set_output_delay {*}$core_outside -max 420.0 $section_outputs
set_output_delay {*}$core_outside -min 0.0 $section_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1200.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1200.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan, at 40% of the product's period of each chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 376.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 376.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 1000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 1000.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0.0 [get_ports fabric_rst_n]
# The resets are asynchronous and reach only the first stage of their synchronizers. Bound them to one core period so that a change settles within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n fabric_rst_n}]
# Drop hold on the resets, because they have no phase to either clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock crossings
# The clocks are asynchronous and meet only at two-flop synchronizers and at the snapshot handshake, whose data is stable while it is sampled. Bound each direction to one core period so that the far side always samples settled data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound the fabric to core direction alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Drop hold between the clocks, because they have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Drop hold in the other direction alike.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
