# Pyrope-PREC sign-off limits of the rectangular derivative, from the specification
# The derivative is the same RTL at the same clocks and port budgets on a rectangle 178.20 um wide by 249.48 um tall.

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
max_delay_ns = 0.941

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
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

# Outline of the derivative: a rectangle of 1:1.4, 178.20 um wide by 249.48 um tall (44,457 um2), sized by the
# product's rule for 54% starting utilization, in the slot that the second chip gives it
[[goal]]
figure = "die_width_um"
min = 178.19
max = 178.21

[[goal]]
figure = "die_height_um"
min = 249.47
max = 249.49

[[goal]]
figure = "die_area_um2"
max = 44458
