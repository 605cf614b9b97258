include = "signoff/pyrope_prec.limits.toml"
design = "design.json"
patience = 3

[vars]
run = "flow"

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

[[coverage.exclude]]
module = "prec_grid_buffer"
text = ["end else if (!overrun) begin"]
reason = "overrun is set only by the beat at the packet's last index, and the beat count then stays at that index until tlast, so every later beat takes the at_end arm and the implicit else of the overrun test cannot be reached"

[[coverage.exclude]]
module = "prec_weight_buffer"
text = ["end else if (!overrun) begin"]
reason = "overrun is set only by the beat that finds the count at all ones, and the count then stays at all ones until tlast, so every later beat takes the count-full arm and the implicit else of the overrun test cannot be reached"
