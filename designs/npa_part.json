{
  "top": "npa_part",
  "files": [
    "rtl/npa_booth_mul.sv",
    "rtl/npa_clock_gate.sv",
    "rtl/npa_sram_row.sv",
    "rtl/npa_part_inputs.sv",
    "rtl/npa_noise_est.sv",
    "rtl/npa_noise_front.sv",
    "rtl/npa_lane_lag.sv",
    "rtl/npa_lane_acc.sv",
    "rtl/npa_lane_whiten.sv",
    "rtl/npa_lane_grad.sv",
    "rtl/npa_lane.sv",
    "rtl/npa_lane_merge.sv",
    "rtl/npa_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8474,
      "target_ns": 0.8474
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
      "+test=workload +seed=1",
      "+test=sectors +seed=1",
      "+test=sectors +seed=2",
      "+test=contexts +seed=1",
      "+test=start +seed=1",
      "+test=taps +seed=1",
      "+test=rows +seed=1",
      "+test=resets +seed=1",
      "+test=carry +seed=1"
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
      "constraints/npa_part_func.sdc"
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
