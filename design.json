{
  "top": "prd_top",
  "files": [
    "rtl/prd_rerun_pkg.sv",
    "rtl/prd_sync.sv",
    "rtl/prd_clock_gate.sv",
    "rtl/prd_sram.sv",
    "rtl/prd_pin_rule.sv",
    "rtl/prd_mem_ports.sv",
    "rtl/prd_apb.sv",
    "rtl/prd_regs.sv",
    "rtl/prd_target.sv",
    "rtl/prd_in_assembler.sv",
    "rtl/prd_vote.sv",
    "rtl/prd_ctrl.sv",
    "rtl/prd_lane_acs.sv",
    "rtl/prd_lane_tail.sv",
    "rtl/prd_lane.sv",
    "rtl/prd_scheduler.sv",
    "rtl/prd_fetch.sv",
    "rtl/prd_combiner.sv",
    "rtl/prd_merger.sv",
    "rtl/prd_rerun_mask_arbiter.sv",
    "rtl/prd_rerun_row_arbiter.sv",
    "rtl/prd_rerun.sv",
    "rtl/prd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prd_tb",
    "files": [
      "model/prd_model.sv",
      "tb/prd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=short_spans",
      "+test=four_spans",
      "+test=one_to_seven",
      "+test=tail_spans",
      "+test=long_spans",
      "+test=random +seed=1 +sectors=16",
      "+test=pinned_head",
      "+test=shared_rows +seed=3",
      "+test=resets +seed=4",
      "+test=framing +seed=5",
      "+test=config +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prd_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
