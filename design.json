{
  "top": "intra_trial",
  "files": [
    "rtl/intra_trial_pkg.sv",
    "rtl/xform_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/axil_toggle_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/dep_quant.sv",
    "rtl/dq_adder.sv",
    "rtl/dq_branch.sv",
    "rtl/dq_dequant.sv",
    "rtl/dq_group_scan.sv",
    "rtl/dq_level_out.sv",
    "rtl/dq_sum_tree.sv",
    "rtl/dq_traceback.sv",
    "rtl/dq_trellis.sv",
    "rtl/recon.sv",
    "rtl/res_intake.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_arbiter.sv",
    "rtl/trial_seq.sv",
    "rtl/xform_array.sv",
    "rtl/xform_coef.sv",
    "rtl/xform_collect.sv",
    "rtl/xform_feed.sv",
    "rtl/xform_lane.sv",
    "rtl/xform_lfnst_sum.sv",
    "rtl/xform_mult.sv",
    "rtl/xform_post.sv",
    "rtl/xform_sched.sv",
    "rtl/intra_trial.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "intra_trial_tb",
    "files": [
      "tb/intra_trial_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unit32,small_units",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=isp",
      "+test=lfnst,decode",
      "+test=illegal",
      "+test=isp32",
      "+test=best_first",
      "+test=axi,busy",
      "+test=resets,table_reset",
      "+test=backpressure +case=isp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/intra_trial_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "trial_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}