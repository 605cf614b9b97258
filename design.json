{
  "top": "pyrope_prec",
  "files": [
    "rtl/prec_pkg.sv",
    "rtl/prec_ahb_regs.sv",
    "rtl/prec_array.sv",
    "rtl/prec_clock_gate.sv",
    "rtl/prec_cmac.sv",
    "rtl/prec_compressor.sv",
    "rtl/prec_counters.sv",
    "rtl/prec_grid_buffer.sv",
    "rtl/prec_packer.sv",
    "rtl/prec_reset_sync.sv",
    "rtl/prec_round_sat.sv",
    "rtl/prec_sender.sv",
    "rtl/prec_sequencer.sv",
    "rtl/prec_sram_1p_256x128.sv",
    "rtl/prec_sram_1p_256x256.sv",
    "rtl/prec_sram_2p_128x64.sv",
    "rtl/prec_stall.sv",
    "rtl/prec_sync.sv",
    "rtl/prec_weight_buffer.sv",
    "rtl/pyrope_prec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pyrope_prec_tb",
    "files": [
      "tb/prec_tb_pkg.sv",
      "tb/prec_tb_source.sv",
      "tb/prec_tb_sink.sv",
      "tb/prec_tb_ahb.sv",
      "tb/pyrope_prec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=short_windows",
      "+test=carrier_16_1",
      "+test=carrier_17x16",
      "+test=reload",
      "+test=corners",
      "+test=malformed",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4",
      "+test=fabric_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+6",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
