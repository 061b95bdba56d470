{
  "top": "bf_top",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_icg.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_rst_sync.sv",
    "rtl/bf_port.sv",
    "rtl/bf_port_capture.sv",
    "rtl/bf_port_deskew.sv",
    "rtl/bf_port_eb_read.sv",
    "rtl/bf_port_eb_write.sv",
    "rtl/bf_port_offset.sv",
    "rtl/bf_port_regs.sv",
    "rtl/bf_port_trim.sv",
    "rtl/bf_port_trim_lane.sv",
    "rtl/bf_ring.sv",
    "rtl/bf_ring_address.sv",
    "rtl/bf_ring_rotate.sv",
    "rtl/bf_ring_seq.sv",
    "rtl/bf_ring_write.sv",
    "rtl/bf_sram_64x64.sv",
    "rtl/bf_top.sv",
    "rtl/bf_top_apb.sv",
    "rtl/bf_top_bridge.sv",
    "rtl/bf_top_join.sv",
    "rtl/bf_top_regs.sv",
    "rtl/bf_top_train.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_0",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_1",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_2",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_3",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_4",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_5",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_6",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk_7",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_top_tb",
    "files": [
      "tb/bf_tb_pkg.sv",
      "tb/bf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=port_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commands",
      "+test=training",
      "+test=buffer",
      "+test=schedule",
      "+test=registers",
      "+test=scan_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "bf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_top/config.mk",
    "sdc": [
      "constraints/bf_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
