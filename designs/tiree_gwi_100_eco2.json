{
  "top": "tiree_gwi",
  "files": [
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/reset_release.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux_test.sv",
    "build/eco2/src/rtl/clock_mux_glitchfree.sv",
    "build/eco2/src/rtl/clocks.sv",
    "build/eco2/src/rtl/sram_512x32.sv",
    "build/eco2/src/rtl/sram_256x32.sv",
    "build/eco2/src/rtl/fifo_async.sv",
    "build/eco2/src/rtl/config_registers.sv",
    "build/eco2/src/rtl/packet_parser.sv",
    "build/eco2/src/rtl/input_unit.sv",
    "build/eco2/src/rtl/image_readout.sv",
    "build/eco2/src/rtl/output_unit.sv",
    "build/eco2/src/rtl/fft_complex_multiplier.sv",
    "build/eco2/src/rtl/fft_butterfly.sv",
    "build/eco2/src/rtl/fft_engine.sv",
    "build/eco2/src/rtl/warp_lane.sv",
    "build/eco2/src/rtl/warp.sv",
    "build/eco2/src/rtl/das.sv",
    "build/eco2/src/rtl/sequencer.sv",
    "build/eco2/src/rtl/tiree_gwi.sv"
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
      "build/eco2/src/tb/tiree_gwi_tb.sv",
      "build/eco2/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/eco2/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 45,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases/",
      "+test=frame,saturation_ends +cases=build/eco2/src/tests/cases/",
      "+test=monitor,unlimited_writes +cases=build/eco2/src/tests/cases/",
      "+test=rate_switch +cases=build/eco2/src/tests/cases/",
      "+test=config,saturation_values,unlimited_bits +cases=build/eco2/src/tests/cases/",
      "+test=stalls,saturation_queue +seed=1 +cases=build/eco2/src/tests/cases/",
      "+test=malformed,unlimited_hold +cases=build/eco2/src/tests/cases/",
      "+test=idle +cases=build/eco2/src/tests/cases/",
      "+test=reset_core,unlimited_reset +cases=build/eco2/src/tests/cases/",
      "+test=reset_acq,saturation_resets +cases=build/eco2/src/tests/cases/",
      "+test=reset_sweep,flush_write,flush_load +cases=build/eco2/src/tests/cases/",
      "+test=reset_backlog,flush_lost +cases=build/eco2/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/tiree_model.py",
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
