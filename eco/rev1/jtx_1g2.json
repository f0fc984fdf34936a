{
  "top": "jtx",
  "files": [
    "build/rev1/src/rtl/jtx_apb.v",
    "build/rev1/src/rtl/jtx_bank.v",
    "build/rev1/src/rtl/jtx_clock_gate.v",
    "build/rev1/src/rtl/jtx_input.v",
    "build/rev1/src/rtl/jtx_lane.v",
    "build/rev1/src/rtl/jtx_loop.v",
    "build/rev1/src/rtl/jtx_metal_rev.v",
    "build/rev1/src/rtl/jtx_passthru.v",
    "build/rev1/src/rtl/jtx_phasor.v",
    "build/rev1/src/rtl/jtx_phasor_table.v",
    "build/rev1/src/rtl/jtx_regs.v",
    "build/rev1/src/rtl/jtx_reset_sync.v",
    "build/rev1/src/rtl/jtx_rotator.v",
    "build/rev1/src/rtl/jtx_sram.v",
    "build/rev1/src/rtl/jtx_sync.v",
    "build/rev1/src/rtl/jtx_wload.v",
    "build/rev1/src/rtl/jtx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/rev1/src/tb/jtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/rev1/src/tests/cases",
      "+test=banks +cases=build/rev1/src/tests/cases",
      "+test=loop +cases=build/rev1/src/tests/cases",
      "+test=drops +cases=build/rev1/src/tests/cases",
      "+test=extremes +cases=build/rev1/src/tests/cases",
      "+test=core_reset +cases=build/rev1/src/tests/cases",
      "+test=apb_reset +cases=build/rev1/src/tests/cases",
      "+test=apb_core_reset +cases=build/rev1/src/tests/cases",
      "+test=prestart +cases=build/rev1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev1/src/model/jtx_model.py",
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
  },
  "defines": [
    "JTX_1G2"
  ]
}
