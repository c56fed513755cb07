{
  "top": "bru_top",
  "files": [
    "build/eco2/src/rtl/bru_pkg.sv",
    "build/eco2/src/rtl/bru_fp32_add.sv",
    "build/eco2/src/rtl/bru_fp32_mul.sv",
    "build/eco2/src/rtl/bru_tf32_add.sv",
    "build/eco2/src/rtl/bru_tf32_mul.sv",
    "build/eco2/src/rtl/bru_gauss_exp.sv",
    "build/eco2/src/rtl/bru_lane_delay.sv",
    "build/eco2/src/rtl/bru_lane_geometry.sv",
    "build/eco2/src/rtl/bru_lane_read.sv",
    "build/eco2/src/rtl/bru_lane_forward.sv",
    "build/eco2/src/rtl/bru_lane_backward.sv",
    "build/eco2/src/rtl/bru_lane.sv",
    "build/eco2/src/rtl/bru_reduce_accumulator.sv",
    "build/eco2/src/rtl/bru_reduce.sv",
    "build/eco2/src/rtl/bru_sram_1rw_256x64.sv",
    "build/eco2/src/rtl/bru_sram_1rw_256x128.sv",
    "build/eco2/src/rtl/bru_sram_2p_128x64.sv",
    "build/eco2/src/rtl/bru_sram_2p_64x64.sv",
    "build/eco2/src/rtl/bru_clock_gate.sv",
    "build/eco2/src/rtl/bru_macro_clock_gate.sv",
    "build/eco2/src/rtl/bru_clock_mux.sv",
    "build/eco2/src/rtl/bru_sync.sv",
    "build/eco2/src/rtl/bru_reset_sync.sv",
    "build/eco2/src/rtl/bru_loader.sv",
    "build/eco2/src/rtl/bru_sequencer.sv",
    "build/eco2/src/rtl/bru_regs.sv",
    "build/eco2/src/rtl/bru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tb",
    "files": [
      "build/eco2/src/tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=small",
      "+test=backtoback",
      "+test=stress",
      "+test=endskip",
      "+test=boundary",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=workload",
      "+test=random",
      "+test=late",
      "+test=not_finite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/bru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bru_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
