{
  "top": "sch_slice",
  "files": [
    "build/eco/rtl/sch_slice.v",
    "build/eco/rtl/sch_ingress.v",
    "build/eco/rtl/sch_nominator.v",
    "build/eco/rtl/sch_egress_arbiter.v",
    "build/eco/rtl/sch_sweep.v",
    "build/eco/rtl/sch_slice_cfg.v",
    "build/eco/rtl/sch_sram_credit.v",
    "build/eco/rtl/sch_sram_voq.v",
    "build/eco/rtl/sch_clock_gate.v"
  ],
  "inc": [
    "build/eco/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lucuma_sch_tb",
    "files": [
      "build/eco/rtl/lucuma_sch.v",
      "build/eco/rtl/sch_occ_in.v",
      "build/eco/rtl/sch_spine.v",
      "build/eco/rtl/sch_egress_credit.v",
      "build/eco/rtl/sch_slot_timer.v",
      "build/eco/rtl/sch_xbar_out.v",
      "build/eco/rtl/sch_ring_node.v",
      "build/eco/rtl/sch_ring_bridge.v",
      "build/eco/rtl/sch_regs.v",
      "build/eco/rtl/sch_reset_sync.v",
      "build/eco/rtl/sch_sync.v",
      "tb/lucuma_sch_tb.sv"
    ],
    "inc": [
      "build/eco/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sweep-eco",
      "+test=backlog",
      "+test=room",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=no_room",
      "+test=depth",
      "+test=reset_mid_slot",
      "+test=credit_cap-eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sch_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_slice/config.mk",
    "sdc": [
      "constraints/sch_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
