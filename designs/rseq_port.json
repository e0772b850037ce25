{
  "top": "rseq_port",
  "files": [
    "rtl/rseq_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.91428,
      "target_ns": 0.91428
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "scan_clk",
      "period_ns": 0.91428,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "rtl/common/sram_256x256.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sram_256x32.sv",
      "rtl/top/*.sv",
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
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rseq_port.cfg.tcl",
    "sdc": [
      "constraints/rseq_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
