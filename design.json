{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_256x64.sv",
    "rtl/fbc_tile_former.sv",
    "rtl/fbc_ref_fetch.sv",
    "rtl/fbc_ref_decoder.sv",
    "rtl/fbc_residual.sv",
    "rtl/fbc_mode_select.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_writer.sv",
    "rtl/fbc_regs.sv",
    "rtl/fbc_apb_bridge.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_apb_master.sv",
      "tb/fbc_tb_axi_checker.sv",
      "tb/fbc_tb_axi_read_slave.sv",
      "tb/fbc_tb_axi_write_slave.sv",
      "tb/fbc_tb_reset_checker.sv",
      "tb/fbc_tb_stream_source.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=widths",
      "+test=cameras",
      "+test=errors",
      "+test=resets",
      "+test=axi_random",
      "+test=axi_random +seed=2",
      "+test=latency",
      "+test=narrow",
      "+test=key_chain",
      "+test=hazards"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc.sdc"
    ]
  },
  "goal": {
    "figure": "tile_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}