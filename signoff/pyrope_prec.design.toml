# Pyrope-PREC sign-off entries of the design, shared by the product and its speed grades

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# A core reset while the compressors read back the last PRB of a window, then a
# bit-exact case
[[extra_bench]]
top = "pyrope_prec_readback_tb"
files = ["tb/prec_tb_pkg.sv", "tb/prec_tb_source.sv", "tb/prec_tb_sink.sv", "tb/prec_tb_ahb.sv",
         "tb/pyrope_prec_readback_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=readback_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+7"]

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

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["wgt_tdata[96]", "wgt_tdata[97]", "wgt_tdata[98]", "wgt_tdata[99]", "wgt_tdata[100]", "wgt_tdata[101]",
         "wgt_tdata[102]", "wgt_tdata[103]", "wgt_tdata[104]", "wgt_tdata[105]", "wgt_tdata[106]", "wgt_tdata[107]",
         "wgt_tdata[108]", "wgt_tdata[109]", "wgt_tdata[110]", "wgt_tdata[111]", "wgt_tdata[112]", "wgt_tdata[113]",
         "wgt_tdata[114]", "wgt_tdata[115]", "wgt_tdata[116]", "wgt_tdata[117]", "wgt_tdata[118]", "wgt_tdata[119]",
         "wgt_tdata[120]", "wgt_tdata[121]", "wgt_tdata[122]", "wgt_tdata[123]", "wgt_tdata[124]", "wgt_tdata[125]",
         "wgt_tdata[126]", "wgt_tdata[127]"]
reason = "a weight beat holds one antenna's four complex weights in bits 95:0, and the specification ignores bits 127:96"

[[allow]]
what = "unread_input"
names = ["desc_tdata[63]"]
reason = "bit 63 is reserved in both descriptor beats, and the specification ignores it"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike and IDLE and BUSY alike, so only ahb_htrans[1] decides whether a transfer is taken"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_enable", "u_ahb_regs.snap_req", "u_counters.snap_ack"]
reason = "the core enable, the snapshot request and its acknowledge are single levels, each taken through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_clear", "u_ahb_regs.snap_clear_mask"]
to = ["u_counters.errors"]
reason = "the fabric holds the clear and its mask while the snapshot request is high, and the core reads them only in the cycle in which the synchronized request first shows"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data"]
to = ["u_ahb_regs.ahb_hrdata"]
reason = "the snapshot is loaded once per request and then held, and the fabric reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_n"]
reason = "the core reset is asserted asynchronously and enters the core through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.meta_n"]
reason = "the fabric reset is asserted asynchronously and enters the fabric domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.sync_n", "u_fabric_reset_sync.sync_n"]
reason = "each domain learns the reset state of the other through a two-flop synchronizer whose reset value says that the other domain is in reset"

# Faults of the design's own hazards

# Array clock gate not held by the stall
[[fault]]
patch = "tests/faults/stall_m3_gate.patch"
fails = "bench:run/test=backpressure,seed=1"

# Weight bank swap one window late
[[fault]]
patch = "tests/faults/swap_late.patch"
fails = "bench:run/test=reload"

# Weight stream ready high into the core reset
[[fault]]
patch = "tests/faults/ready_in_reset.patch"
fails = "bench:run/test=core_reset,verilator+rand+reset+2,verilator+seed+4"

# Mantissa ties rounded to even
[[fault]]
patch = "tests/faults/ties_even.patch"
fails = "bench:run/test=corners"

# Layer word a cycle late in one row
[[fault]]
patch = "tests/faults/layer_late_row.patch"
fails = "bench:run/test=workload"
