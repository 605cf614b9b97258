include = ["signoff/pyrope_prec_1125.limits.toml", "signoff/pyrope_prec.design.toml"]
design = "design.json"
patience = 3

# The 1.125 GHz grade: the product's RTL, outline and pins, laid out again at a core period of 888.8 ps
# (make signoff GRADE=1125 in the product's build folder $run)
[vars]
run = "flow"

# Targets of release 1.3 for the grade

# Power at most 76.0 mW. Of the product's 72.126 mW (r16_release), 36.0 mW is the fixed power of the ten macros,
# which does not follow the clock. The other 36.1 mW scaled by 941/888.8 gives 38.2 mW, so 74.2 mW in all, and
# 1.8 mW is left for faster flavours and larger cells.
[[goal]]
figure = "power_mw"
max = 76.0

# Standard cell area at most 9,100 um2, 235 um2 above the product's 8,865.2 um2 for the upsizing that the
# shorter period takes
[[goal]]
figure = "cell_area_um2"
max = 9100

# Worst setup slack of the functional mode at SS at least +10 ps. The product keeps 25 ps for the step from the
# repair's estimates to extracted parasitics and for later metal fixes; the grade keeps the 10 ps of the repair margin.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Static IR drop at most the block's share of the 2% limit that the integration notes give for both grades
[[goal]]
figure = "ir_drop_pct"
max = 1.45

[files]
synth = "build/$run/1125/synth/synth.v"
def = "build/$run/1125/final/pyrope_prec.def"
gds = "build/$run/1125/final/pyrope_prec.gds"

# The workload runs at the grade's period, ahead of the product's that the bench adds last
[power]
workload = "test=workload +period_ns=0.8888"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

# Drop-in: the grade keeps the product's pins, their order and the outline of the same build
[frozen]
start = "build/$run/final/pyrope_prec.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade replaces the product's layout in the same place of the chip, so its pins, pin order and outline are the product's"

# Hand-off views of the grade, compared with each rebuild
[[rebuilt]]
committed = "views/1125/pyrope_prec_*.lib"
built = "build/$run/1125/views/pyrope_prec_*.lib"

[[rebuilt]]
committed = "views/1125/pyrope_prec.*.sdc"
built = "build/$run/1125/views/pyrope_prec.*.sdc"
