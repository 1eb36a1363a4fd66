{
  "top": "npa_part",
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
    "build/revb/rtl/npa_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "npa_part_tb",
    "files": [
      "tests/npa_part_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1 +rev=B",
      "+test=sectors +seed=1 +rev=B",
      "+test=sectors +seed=2 +rev=B",
      "+test=contexts +seed=1 +rev=B",
      "+test=start +seed=1 +rev=B",
      "+test=taps +seed=1 +rev=B",
      "+test=rows +seed=1 +rev=B",
      "+test=resets +seed=1 +rev=B",
      "+test=carry +seed=1 +rev=B"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/npa_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npa_part/setup.tcl",
    "sdc": [
      "constraints/npa_part_g125_func.sdc"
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
