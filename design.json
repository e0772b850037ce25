{
  "top": "rseq_top",
  "files": [
    "rtl/rseq_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.91428,
      "target_ns": 0.91428
    },
    {
      "port": "p0_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p0_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p1_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p1_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p2_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p2_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p3_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p3_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p4_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p4_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p5_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p5_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p6_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p6_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p7_rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "p7_rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "cfg_clk",
      "period_ns": 4,
      "target_ns": 4
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/tb_pkg.sv",
      "tb/tb_model.sv",
      "tb/tb_link.sv",
      "tb/tb_clock.sv",
      "tb/tb_lane_tx.sv",
      "tb/tb_ingress.sv",
      "tb/tb_far_end.sv",
      "tb/tb_reg_host.sv",
      "tb/tb_watchdog.sv",
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=latency",
      "+test=contention",
      "+test=saturate",
      "+test=nack_storm",
      "+test=stale",
      "+test=lane_reset",
      "+test=start_rate",
      "+test=resets",
      "+test=registers",
      "+test=sessions"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tb_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "rseq_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rseq_top.cfg.tcl",
    "sdc": [
      "constraints/rseq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_util_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
