# Core clock of one unit, for trial synthesis

# Times in ps, capacitances in fF
create_clock -name core_clk -period 941.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [all_clocks]

# Clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads as at the top level
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
