{
  "top": "tiree_gwi",
  "files": [
    "build/grade100/src/rtl/sync_2ff.sv",
    "build/grade100/src/rtl/reset_sync.sv",
    "build/grade100/src/rtl/reset_release.sv",
    "build/grade100/src/rtl/clock_gate.sv",
    "build/grade100/src/rtl/clock_mux_test.sv",
    "build/grade100/src/rtl/clock_mux_glitchfree.sv",
    "build/grade100/src/rtl/clocks.sv",
    "build/grade100/src/rtl/sram_512x32.sv",
    "build/grade100/src/rtl/sram_256x32.sv",
    "build/grade100/src/rtl/fifo_async.sv",
    "build/grade100/src/rtl/config_registers.sv",
    "build/grade100/src/rtl/packet_parser.sv",
    "build/grade100/src/rtl/input_unit.sv",
    "build/grade100/src/rtl/image_readout.sv",
    "build/grade100/src/rtl/output_unit.sv",
    "build/grade100/src/rtl/fft_complex_multiplier.sv",
    "build/grade100/src/rtl/fft_butterfly.sv",
    "build/grade100/src/rtl/fft_engine.sv",
    "build/grade100/src/rtl/warp_lane.sv",
    "build/grade100/src/rtl/warp.sv",
    "build/grade100/src/rtl/das.sv",
    "build/grade100/src/rtl/sequencer.sv",
    "build/grade100/src/rtl/tiree_gwi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/grade100/src/tb/tiree_gwi_tb.sv",
      "build/grade100/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/grade100/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "build/grade100/src/tests/cases"
    ],
    "seconds": 45,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/grade100/src/tests/cases/",
      "+test=frame,saturation_ends +cases=build/grade100/src/tests/cases/",
      "+test=monitor +cases=build/grade100/src/tests/cases/",
      "+test=rate_switch +cases=build/grade100/src/tests/cases/",
      "+test=config,saturation_values +cases=build/grade100/src/tests/cases/",
      "+test=stalls,saturation_queue +seed=1 +cases=build/grade100/src/tests/cases/",
      "+test=malformed +cases=build/grade100/src/tests/cases/",
      "+test=idle +cases=build/grade100/src/tests/cases/",
      "+test=reset_core +cases=build/grade100/src/tests/cases/",
      "+test=reset_acq,saturation_resets +cases=build/grade100/src/tests/cases/",
      "+test=reset_sweep +cases=build/grade100/src/tests/cases/",
      "+test=reset_backlog +cases=build/grade100/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade100/src/model/tiree_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade100/full.sdc"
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
