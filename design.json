{
  "top": "renderer",
  "files": [
    "rtl/renderer_sram.sv",
    "rtl/renderer_clock_gate.sv",
    "rtl/renderer_sync.sv",
    "rtl/renderer_reset_sync.sv",
    "rtl/renderer_reg_front.sv",
    "rtl/renderer_reg_bridge.sv",
    "rtl/renderer_config_register.sv",
    "rtl/renderer_registers.sv",
    "rtl/renderer_pixel_input.sv",
    "rtl/renderer_compositor.sv",
    "rtl/renderer_carry_save.sv",
    "rtl/renderer_lattice_address.sv",
    "rtl/renderer_interpolator.sv",
    "rtl/renderer_color_mapper.sv",
    "rtl/renderer_dither.sv",
    "rtl/renderer_output_fifo.sv",
    "rtl/renderer_power_estimator.sv",
    "rtl/renderer_gain_filter.sv",
    "rtl/renderer_node_datapath.sv",
    "rtl/renderer_regenerator.sv",
    "rtl/renderer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "renderer_tb",
    "files": [
      "tb/renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=nodes",
      "+test=tear",
      "+test=power_cap",
      "+test=short_blank",
      "+test=frame_end",
      "+test=glyph",
      "+test=core_reset",
      "+test=port_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/renderer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
