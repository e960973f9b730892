{
  "top": "tiree_gwi",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_test.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clocks.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/fifo_async.sv",
    "rtl/config_registers.sv",
    "rtl/packet_parser.sv",
    "rtl/input_unit.sv",
    "rtl/image_readout.sv",
    "rtl/output_unit.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/warp_lane.sv",
    "rtl/warp.sv",
    "rtl/das.sv",
    "rtl/sequencer.sv",
    "rtl/tiree_gwi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "clk_lo",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_acq",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiree_gwi_tb",
    "files": [
      "tb/tiree_gwi_tb.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=monitor",
      "+test=rate_switch",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=malformed",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_acq",
      "+test=reset_sweep",
      "+test=reset_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tiree_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}