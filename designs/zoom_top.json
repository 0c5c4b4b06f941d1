{
  "top": "zoom_top",
  "files": [
    "rtl/zoom_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/bank_sram.sv",
    "rtl/lb_sram.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_lerp.sv",
    "rtl/tile_pair.sv",
    "rtl/lut_tile.sv",
    "rtl/class_window.sv",
    "rtl/class_square.sv",
    "rtl/class_tensor.sv",
    "rtl/class_grade.sv",
    "rtl/classifier.sv",
    "rtl/ahb_regs.sv",
    "rtl/core_link.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_gated_register.sv",
    "rtl/top_input.sv",
    "rtl/top_line_buffers.sv",
    "rtl/top_class_port.sv",
    "rtl/top_window.sv",
    "rtl/top_table.sv",
    "rtl/top_tile_port.sv",
    "rtl/top_residual.sv",
    "rtl/top_output.sv",
    "rtl/zoom_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_zoom",
    "files": [
      "rtl/zoom_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_cell.sv",
      "rtl/bank_sram.sv",
      "rtl/lb_sram.sv",
      "rtl/tile_delay.sv",
      "rtl/tile_lerp.sv",
      "rtl/tile_pair.sv",
      "rtl/lut_tile.sv",
      "rtl/class_window.sv",
      "rtl/class_square.sv",
      "rtl/class_tensor.sv",
      "rtl/class_grade.sv",
      "rtl/classifier.sv",
      "rtl/ahb_regs.sv",
      "rtl/core_link.sv",
      "rtl/top_reset_sync.sv",
      "rtl/top_gated_register.sv",
      "rtl/top_input.sv",
      "rtl/top_line_buffers.sv",
      "rtl/top_class_port.sv",
      "rtl/top_window.sv",
      "rtl/top_table.sv",
      "rtl/top_tile_port.sv",
      "rtl/top_residual.sv",
      "rtl/top_output.sv",
      "rtl/zoom_top.sv",
      "tb/tb_zoom.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=flags",
      "+test=sizes",
      "+test=wide",
      "+test=backpressure",
      "+test=thresholds",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=table_reset",
      "+test=table_low_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zoom_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "lut_tile",
    "classifier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zoom_top.mk",
    "sdc": [
      "constraints/zoom_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
