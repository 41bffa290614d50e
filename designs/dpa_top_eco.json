{
  "top": "dpa_top",
  "files": [
    "build/eco/src/rtl/common/dpa_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/sram_256x256.sv",
    "build/eco/src/rtl/common/sram_32x46.sv",
    "build/eco/src/rtl/panel/accum.sv",
    "build/eco/src/rtl/panel/cordic.sv",
    "build/eco/src/rtl/panel/correlator.sv",
    "build/eco/src/rtl/panel/decomp.sv",
    "build/eco/src/rtl/panel/dpa_panel.sv",
    "build/eco/src/rtl/panel/egress.sv",
    "build/eco/src/rtl/panel/ingress.sv",
    "build/eco/src/rtl/panel/panel_regs.sv",
    "build/eco/src/rtl/panel/ramp.sv",
    "build/eco/src/rtl/panel/refbuf.sv",
    "build/eco/src/rtl/top/axi_regs.sv",
    "build/eco/src/rtl/top/coef_bus.sv",
    "build/eco/src/rtl/top/dpa_top.sv",
    "build/eco/src/rtl/top/panel_station.sv",
    "build/eco/src/rtl/top/ref_assembler.sv",
    "build/eco/src/rtl/top/ref_capture.sv",
    "build/eco/src/rtl/top/ref_store.sv",
    "build/eco/src/rtl/top/ref_xbar.sv",
    "build/eco/src/rtl/top/reset_ctrl.sv",
    "build/eco/src/rtl/top/tracker.sv",
    "build/eco/src/rtl/top/tracker_engine.sv",
    "build/eco/src/rtl/top/tracker_filter.sv",
    "build/eco/src/rtl/top/tracker_lag.sv",
    "build/eco/src/rtl/top/tracker_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.808,
      "target_ns": 1.808
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpa_tb",
    "files": [
      "build/eco/src/tb/dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=eco_round_trip",
      "+test=ref_order",
      "+test=partial_band",
      "+test=bad_header",
      "+test=full_scale",
      "+test=coef_write",
      "+test=backpressure",
      "+test=silent_slot",
      "+test=eco_skip"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram_32x46",
    "dpa_panel"
  ],
  "flow": {
    "config": "flow/dpa_top/config.mk",
    "sdc": [
      "constraints/dpa_top.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dpa_model.py",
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
