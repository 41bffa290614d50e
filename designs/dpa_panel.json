{
  "top": "dpa_panel",
  "files": [
    "rtl/common/dpa_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/panel/accum.sv",
    "rtl/panel/cordic.sv",
    "rtl/panel/correlator.sv",
    "rtl/panel/decomp.sv",
    "rtl/panel/dpa_panel.sv",
    "rtl/panel/egress.sv",
    "rtl/panel/ingress.sv",
    "rtl/panel/panel_regs.sv",
    "rtl/panel/ramp.sv",
    "rtl/panel/refbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpa_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_256x256.sv",
      "rtl/common/sram_32x46.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/coef_bus.sv",
      "rtl/top/dpa_top.sv",
      "rtl/top/panel_station.sv",
      "rtl/top/ref_assembler.sv",
      "rtl/top/ref_capture.sv",
      "rtl/top/ref_store.sv",
      "rtl/top/ref_xbar.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/tracker.sv",
      "rtl/top/tracker_engine.sv",
      "rtl/top/tracker_filter.sv",
      "rtl/top/tracker_lag.sv",
      "rtl/top/tracker_lane.sv",
      "tb/dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_panel0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_round_trip",
      "+test=ref_order",
      "+test=partial_band",
      "+test=bad_header",
      "+test=full_scale",
      "+test=coef_write",
      "+test=backpressure",
      "+test=silent_slot"
    ]
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/dpa_panel/config.mk",
    "sdc": [
      "constraints/dpa_panel.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpa_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_prb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
