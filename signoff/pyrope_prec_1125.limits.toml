# Pyrope-PREC sign-off limits of the 1.125 GHz grade, from the specification
# The grade is the same RTL, outline and pins at one 62.5 MHz step above the product's core clock.

kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 0.8888

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["grid_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["sec_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_cycles_per_re"
max = 8.0

# Outline fixed at RTL freeze: the L in a 275.94 um by 197.10 um box, for 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 54388
