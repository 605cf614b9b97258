include = ["signoff/pyrope_prec.limits.toml", "signoff/pyrope_prec.design.toml"]
design = "design.json"
patience = 3

[vars]
run = "flow"

# Targets of release 1.2, kept in release 1.3, each against the figure of release 1.1 (r14_release)

# Standard cell area with the spare cells, 8,769.7 um2 without spares in release 1.1
[[goal]]
figure = "cell_area_um2"
max = 8900

# Power of the workload run, 72.141 mW in release 1.1 (an estimate, on the typical-only SRAM views)
[[goal]]
figure = "power_mw"
max = 72.2

# Worst setup slack (functional mode at SS), +0.0366 ns in release 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# Static IR drop at most the block's share of the 2% limit, one share for the product and its grades
# (1.35% in release 1.2, r16_release)
[[goal]]
figure = "ir_drop_pct"
max = 1.45

[files]
synth = "build/$run/synth/synth.v"
def = "build/$run/final/pyrope_prec.def"
gds = "build/$run/final/pyrope_prec.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views of the signed-off run, compared with each rebuild
[[rebuilt]]
committed = "views/pyrope_prec.lef"
built = "build/$run/views/pyrope_prec.lef"

[[rebuilt]]
committed = "views/pyrope_prec_*.lib"
built = "build/$run/views/pyrope_prec_*.lib"

[[rebuilt]]
committed = "views/pyrope_prec.pins.csv"
built = "build/$run/views/pyrope_prec.pins.csv"

[[rebuilt]]
committed = "views/pyrope_prec.*.sdc"
built = "build/$run/views/pyrope_prec.*.sdc"
