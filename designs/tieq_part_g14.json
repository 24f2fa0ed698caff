{
  "top": "tieq_part",
  "files": [
    "build/g14/src/rtl/tieq_pkg.sv",
    "build/g14/src/rtl/tieq_sram_tp256x32.sv",
    "build/g14/src/rtl/tieq_clock_gate.sv",
    "build/g14/src/rtl/tieq_window.sv",
    "build/g14/src/rtl/tieq_fir.sv",
    "build/g14/src/rtl/tieq_history.sv",
    "build/g14/src/rtl/tieq_lms.sv",
    "build/g14/src/rtl/tieq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 5.714,
      "target_ns": 5.714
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
      "build/g14/src/rtl/tieq_sram_sp256x32.sv",
      "build/g14/src/rtl/tieq_sync.sv",
      "build/g14/src/rtl/tieq_reset_sync.sv",
      "build/g14/src/rtl/tieq_lane_capture.sv",
      "build/g14/src/rtl/tieq_ref_sched.sv",
      "build/g14/src/rtl/tieq_out_merge.sv",
      "build/g14/src/rtl/tieq_profile_bank.sv",
      "build/g14/src/rtl/tieq_mse_monitor.sv",
      "build/g14/src/rtl/tieq_ahb_slave.sv",
      "build/g14/src/rtl/tieq_ctrl.sv",
      "build/g14/src/rtl/tieq_top.sv",
      "build/g14/src/model/tieq_model.sv",
      "build/g14/src/tb/tieq_tb.sv"
    ],
    "inc": [
      "build/g14/src/tb"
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
      "+test=gating",
      "+test=rounding",
      "+test=monitor",
      "+test=reset_ahb +seed=2",
      "+test=grade +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g14/src/model/tieq_model.sv",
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
