{
  "top": "bf_port",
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
    "rtl/bf_port_trim_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "port_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_top_tb",
    "files": [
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
      "rtl/bf_top_train.sv",
      "tb/bf_tb_pkg.sv",
      "tb/bf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port_0",
    "plusargs": [
      "+test=workload",
      "+test=port_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commands",
      "+test=training",
      "+test=buffer",
      "+test=schedule",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_port/config.mk",
    "sdc": [
      "constraints/bf_port.sdc"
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
