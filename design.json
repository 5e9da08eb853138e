{
  "top": "lagan_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_scan_info_pkg.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sram.sv",
    "rtl/xbar_q_page_table.sv",
    "rtl/xbar_q_desc_table.sv",
    "rtl/xbar_q_ingress.sv",
    "rtl/xbar_q_request.sv",
    "rtl/xbar_q_reader.sv",
    "rtl/xbar_q_egress.sv",
    "rtl/xbar_q_bist_collar.sv",
    "rtl/xbar_q_port_regs.sv",
    "rtl/xbar_q_port.sv",
    "rtl/xbar_quad.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_reset_ctrl.sv",
    "rtl/xbar_apb_bridge.sv",
    "rtl/xbar_regfile.sv",
    "rtl/xbar_tap.sv",
    "rtl/xbar_bist_ctrl.sv",
    "rtl/xbar_control.sv",
    "rtl/xbar_rr_arbiter.sv",
    "rtl/xbar_alloc_stage.sv",
    "rtl/xbar_alloc.sv",
    "rtl/xbar_crossbar_slice.sv",
    "rtl/xbar_crossbar.sv",
    "rtl/lagan_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/xbar_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "xbar_quad"
  ],
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "lagan_xbar_tb",
    "files": [
      "tb/lagan_xbar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contention",
      "+test=limits",
      "+test=disable",
      "+test=resets",
      "+test=apb",
      "+test=tap_bist",
      "+test=bist_traffic",
      "+test=model_cases"
    ]
  },
  "flow": {
    "config": "flow/lagan_xbar/setup.tcl",
    "sdc": [
      "constraints/lagan_xbar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_beats_per_cycle",
    "claimed": null
  }
}
