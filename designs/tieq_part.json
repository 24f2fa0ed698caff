{
  "top": "tieq_part",
  "files": [
    "rtl/tieq_pkg.sv",
    "rtl/tieq_sram_tp256x32.sv",
    "rtl/tieq_clock_gate.sv",
    "rtl/tieq_window.sv",
    "rtl/tieq_fir.sv",
    "rtl/tieq_history.sv",
    "rtl/tieq_lms.sv",
    "rtl/tieq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tieq_tb",
    "files": [
      "rtl/tieq_sram_sp256x32.sv",
      "rtl/tieq_sync.sv",
      "rtl/tieq_reset_sync.sv",
      "rtl/tieq_lane_capture.sv",
      "rtl/tieq_ref_sched.sv",
      "rtl/tieq_out_merge.sv",
      "rtl/tieq_profile_bank.sv",
      "rtl/tieq_mse_monitor.sv",
      "rtl/tieq_ahb_slave.sv",
      "rtl/tieq_ctrl.sv",
      "rtl/tieq_top.sv",
      "model/tieq_model.sv",
      "tb/tieq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_smp",
      "+test=reset_ahb",
      "+test=relock",
      "+test=latency",
      "+test=loads",
      "+test=phases",
      "+test=rounding",
      "+test=monitor",
      "+test=reset_ahb +seed=2",
      "+test=loads +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tieq_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tieq_part/config.mk",
    "sdc": [
      "constraints/tieq_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
