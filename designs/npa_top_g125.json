{
  "top": "npa_top",
  "files": [
    "build/revb/rtl/npa_booth_mul.sv",
    "build/revb/rtl/npa_clock_gate.sv",
    "build/revb/rtl/npa_sram_row.sv",
    "build/revb/rtl/npa_part_inputs.sv",
    "build/revb/rtl/npa_noise_est.sv",
    "build/revb/rtl/npa_noise_front.sv",
    "build/revb/rtl/npa_lane_lag.sv",
    "build/revb/rtl/npa_lane_acc.sv",
    "build/revb/rtl/npa_lane_whiten.sv",
    "build/revb/rtl/npa_lane_grad.sv",
    "build/revb/rtl/npa_lane.sv",
    "build/revb/rtl/npa_lane_merge.sv",
    "build/revb/rtl/npa_part.sv",
    "build/revb/rtl/npa_reset_sync.sv",
    "build/revb/rtl/npa_reset_ctl.sv",
    "build/revb/rtl/npa_axi_front.sv",
    "build/revb/rtl/npa_bridge_core.sv",
    "build/revb/rtl/npa_regbus.sv",
    "build/revb/rtl/npa_sram_snap.sv",
    "build/revb/rtl/npa_sram_coef.sv",
    "build/revb/rtl/npa_engine_accept.sv",
    "build/revb/rtl/npa_engine_clear.sv",
    "build/revb/rtl/npa_engine_merge.sv",
    "build/revb/rtl/npa_engine_coef.sv",
    "build/revb/rtl/npa_engine_lms.sv",
    "build/revb/rtl/npa_engine_regs.sv",
    "build/revb/rtl/npa_engine_arbiter.sv",
    "build/revb/rtl/npa_solver_norm.sv",
    "build/revb/rtl/npa_solver_energy.sv",
    "build/revb/rtl/npa_solver_seed.sv",
    "build/revb/rtl/npa_solver_mac.sv",
    "build/revb/rtl/npa_solver_tap.sv",
    "build/revb/rtl/npa_solver.sv",
    "build/revb/rtl/npa_engine.sv",
    "build/revb/rtl/npa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npa_tb",
    "files": [
      "tb/npa_model.sv",
      "tb/npa_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +rev=B",
      "+test=contexts +rev=B",
      "+test=resets +rev=B",
      "+test=overrun +rev=B",
      "+test=mingap +rev=B",
      "+test=solver +rev=B",
      "+test=axi +rev=B",
      "+test=fullscale +rev=B",
      "+test=testmode +rev=B"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/npa_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "npa_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npa_top/setup.tcl",
    "sdc": [
      "constraints/npa_top_g125_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
