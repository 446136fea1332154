{
  "top": "dodger_mtr",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/dodger_mtr.sv",
    "rtl/mtr_apb_slave.sv",
    "rtl/mtr_cfg_master.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_crossbar.sv",
    "rtl/mtr_crossbar_allocator.sv",
    "rtl/mtr_crossbar_arbiter.sv",
    "rtl/mtr_crossbar_config.sv",
    "rtl/mtr_crossbar_credit.sv",
    "rtl/mtr_crossbar_queue.sv",
    "rtl/mtr_crossbar_slice.sv",
    "rtl/mtr_edge_link.sv",
    "rtl/mtr_port.sv",
    "rtl/mtr_port_branch_credit.sv",
    "rtl/mtr_port_config.sv",
    "rtl/mtr_port_ingress.sv",
    "rtl/mtr_port_input.sv",
    "rtl/mtr_port_read.sv",
    "rtl/mtr_port_region.sv",
    "rtl/mtr_port_retire.sv",
    "rtl/mtr_port_scheduler.sv",
    "rtl/mtr_port_table.sv",
    "rtl/mtr_reset_sync.sv",
    "rtl/mtr_reset_tree.sv",
    "rtl/mtr_sram_128x64.sv",
    "rtl/mtr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dodger_mtr_tb",
    "files": [
      "model/mtr_model_pkg.sv",
      "tb/dodger_mtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forks",
      "+test=stall",
      "+test=regions",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=port_enable",
      "+test=stream_config",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "mtr_port",
    "mtr_crossbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dodger_mtr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
