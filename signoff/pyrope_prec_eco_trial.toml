include = "signoff/pyrope_prec.limits.toml"
design = "design.json"
patience = 3

# Trial of the metal-only ECO: the planted change of the trial on the final layout of release build $run.
# The planted change is a test of the procedure and is never released.
[vars]
run = "flow"

# Setup slack of release 1.1, so that the change takes none of its margin
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[files]
synth = "build/$run/eco_metal/synth/synth.v"
def = "build/$run/eco_metal/final/pyrope_prec.def"
gds = "build/$run/eco_metal/final/pyrope_prec.gds"

[frozen]
start = "build/$run/eco_metal/release/pyrope_prec.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells that the release already holds, so every cell, fill cell, pin and the outline stay where the release put them"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
