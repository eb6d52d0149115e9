{
  "top": "quad",
  "files": [
    "rtl/altamaha_pkg.sv",
    "rtl/flow_ram.sv",
    "rtl/ing_credit.sv",
    "rtl/ing_head.sv",
    "rtl/ing_merge.sv",
    "rtl/ing_plane_pick.sv",
    "rtl/ing_rx.sv",
    "rtl/ing_vc.sv",
    "rtl/ing_wrdata.sv",
    "rtl/ingress.sv",
    "rtl/secded_dec.sv",
    "rtl/secded_enc.sv",
    "rtl/vc_regfile.sv",
    "rtl/crossbar.sv",
    "rtl/xbar_alloc.sv",
    "rtl/xbar_credit.sv",
    "rtl/xbar_lane.sv",
    "rtl/xbar_return.sv",
    "rtl/xbar_load.sv",
    "rtl/xbar_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/quad.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_plain.sv",
    "rtl/top_axi_slave.sv",
    "rtl/top_clocks.sv",
    "rtl/top_health.sv",
    "rtl/top_plane_io.sv",
    "rtl/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quad_tb",
    "files": [
      "tb/quad_tb_pkg.sv",
      "tb/tb_link_sender.sv",
      "tb/tb_plane_receiver.sv",
      "tb/tb_health_source.sv",
      "tb/quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=b2b",
      "+test=fairness",
      "+test=flows4",
      "+test=resets",
      "+test=err_inj",
      "+test=link_errors",
      "+test=plane_fail",
      "+test=collisions",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+19",
      "+test=flows4 +scan_noise"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/quad_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "ingress",
    "crossbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quad/config.mk",
    "sdc": [
      "constraints/quad.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}