{
  "top": "jtx",
  "files": [
    "rtl/jtx_apb.v",
    "rtl/jtx_bank.v",
    "rtl/jtx_clock_gate.v",
    "rtl/jtx_input.v",
    "rtl/jtx_lane.v",
    "rtl/jtx_loop.v",
    "rtl/jtx_metal_rev.v",
    "rtl/jtx_passthru.v",
    "rtl/jtx_phasor.v",
    "rtl/jtx_phasor_table.v",
    "rtl/jtx_regs.v",
    "rtl/jtx_reset_sync.v",
    "rtl/jtx_rotator.v",
    "rtl/jtx_sram.v",
    "rtl/jtx_sync.v",
    "rtl/jtx_wload.v",
    "rtl/jtx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "jtx_tb",
    "files": [
      "tb/jtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=loop",
      "+test=drops",
      "+test=extremes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_core_reset",
      "+test=prestart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jtx_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jtx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
