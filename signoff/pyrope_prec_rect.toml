include = ["signoff/pyrope_prec_rect.limits.toml", "signoff/pyrope_prec.design.toml"]
design = "design.json"
patience = 3

# The rectangular derivative: the product's RTL, clocks and port budgets on a rectangle 178.20 um wide and
# 249.48 um tall (make signoff OUTLINE=rect in the product's build folder $run)
[vars]
run = "flow"

# Targets of release 1.4 for the derivative, which are the product's

# Power of the workload run at most 72.2 mW, the product's goal. The same netlist runs the same workload, so
# only the wire and the repair differ, and the smaller core holds shorter wires.
[[goal]]
figure = "power_mw"
max = 72.2

# Standard cell area with the spare cells at most 8,900 um2, the product's goal (8,844.9 um2 in r18_release)
[[goal]]
figure = "cell_area_um2"
max = 8900

# Worst setup slack of the functional mode at SS at least +25 ps, the product's margin for the step from the
# repair's estimates to extracted parasitics and for later metal fixes
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# Static IR drop at most 1.45%, the block's share of the 2% limit that the integration notes give for every
# layout of the block. The derivative's core is 0.2% smaller than the L's for the same macro power.
[[goal]]
figure = "ir_drop_pct"
max = 1.45

[files]
synth = "build/$run/rect/synth/synth.v"
def = "build/$run/rect/final/pyrope_prec.def"
gds = "build/$run/rect/final/pyrope_prec.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views of the derivative, compared with each rebuild
[[rebuilt]]
committed = "views/rect/pyrope_prec.lef"
built = "build/$run/rect/views/pyrope_prec.lef"

[[rebuilt]]
committed = "views/rect/pyrope_prec_*.lib"
built = "build/$run/rect/views/pyrope_prec_*.lib"

[[rebuilt]]
committed = "views/rect/pyrope_prec.pins.csv"
built = "build/$run/rect/views/pyrope_prec.pins.csv"

[[rebuilt]]
committed = "views/rect/pyrope_prec.*.sdc"
built = "build/$run/rect/views/pyrope_prec.*.sdc"
