{
  "top": "lucuma_sch",
  "files": [
    "rtl/lucuma_sch.v",
    "rtl/sch_occ_in.v",
    "rtl/sch_spine.v",
    "rtl/sch_egress_credit.v",
    "rtl/sch_slot_timer.v",
    "rtl/sch_xbar_out.v",
    "rtl/sch_ring_node.v",
    "rtl/sch_ring_bridge.v",
    "rtl/sch_regs.v",
    "rtl/sch_reset_sync.v",
    "rtl/sch_sync.v",
    "rtl/sch_slice.v",
    "rtl/sch_ingress.v",
    "rtl/sch_nominator.v",
    "rtl/sch_egress_arbiter.v",
    "rtl/sch_sweep.v",
    "rtl/sch_slice_cfg.v",
    "rtl/sch_sram_credit.v",
    "rtl/sch_sram_voq.v",
    "rtl/sch_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lucuma_sch_tb",
    "files": [
      "tb/lucuma_sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sweep",
      "+test=backlog",
      "+test=room",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=no_room",
      "+test=depth",
      "+test=reset_mid_slot",
      "+test=reset_apart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sch_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21",
    "sch_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lucuma_sch/config.mk",
    "sdc": [
      "constraints/lucuma_sch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_port_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
