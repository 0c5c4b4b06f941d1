{
  "top": "zoom_top",
  "files": [
    "build/eco/bypass/rtl/zoom_pkg.sv",
    "build/eco/bypass/rtl/clock_gate.sv",
    "build/eco/bypass/rtl/sync_cell.sv",
    "build/eco/bypass/rtl/bank_sram.sv",
    "build/eco/bypass/rtl/lb_sram.sv",
    "build/eco/bypass/rtl/tile_delay.sv",
    "build/eco/bypass/rtl/tile_lerp.sv",
    "build/eco/bypass/rtl/tile_pair.sv",
    "build/eco/bypass/rtl/lut_tile.sv",
    "build/eco/bypass/rtl/class_window.sv",
    "build/eco/bypass/rtl/class_square.sv",
    "build/eco/bypass/rtl/class_tensor.sv",
    "build/eco/bypass/rtl/class_grade.sv",
    "build/eco/bypass/rtl/classifier.sv",
    "build/eco/bypass/rtl/ahb_regs.sv",
    "build/eco/bypass/rtl/core_link.sv",
    "build/eco/bypass/rtl/top_reset_sync.sv",
    "build/eco/bypass/rtl/top_gated_register.sv",
    "build/eco/bypass/rtl/top_input.sv",
    "build/eco/bypass/rtl/top_line_buffers.sv",
    "build/eco/bypass/rtl/top_class_port.sv",
    "build/eco/bypass/rtl/top_window.sv",
    "build/eco/bypass/rtl/top_table.sv",
    "build/eco/bypass/rtl/top_tile_port.sv",
    "build/eco/bypass/rtl/top_residual.sv",
    "build/eco/bypass/rtl/top_output.sv",
    "build/eco/bypass/rtl/zoom_top.sv"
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
      "build/eco/bypass/rtl/zoom_pkg.sv",
      "build/eco/bypass/rtl/clock_gate.sv",
      "build/eco/bypass/rtl/sync_cell.sv",
      "build/eco/bypass/rtl/bank_sram.sv",
      "build/eco/bypass/rtl/lb_sram.sv",
      "build/eco/bypass/rtl/tile_delay.sv",
      "build/eco/bypass/rtl/tile_lerp.sv",
      "build/eco/bypass/rtl/tile_pair.sv",
      "build/eco/bypass/rtl/lut_tile.sv",
      "build/eco/bypass/rtl/class_window.sv",
      "build/eco/bypass/rtl/class_square.sv",
      "build/eco/bypass/rtl/class_tensor.sv",
      "build/eco/bypass/rtl/class_grade.sv",
      "build/eco/bypass/rtl/classifier.sv",
      "build/eco/bypass/rtl/ahb_regs.sv",
      "build/eco/bypass/rtl/core_link.sv",
      "build/eco/bypass/rtl/top_reset_sync.sv",
      "build/eco/bypass/rtl/top_gated_register.sv",
      "build/eco/bypass/rtl/top_input.sv",
      "build/eco/bypass/rtl/top_line_buffers.sv",
      "build/eco/bypass/rtl/top_class_port.sv",
      "build/eco/bypass/rtl/top_window.sv",
      "build/eco/bypass/rtl/top_table.sv",
      "build/eco/bypass/rtl/top_tile_port.sv",
      "build/eco/bypass/rtl/top_residual.sv",
      "build/eco/bypass/rtl/top_output.sv",
      "build/eco/bypass/rtl/zoom_top.sv",
      "build/eco/bypass/tb/tb_zoom.sv"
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
      "+test=table_reset +then=table_low_reset",
      "+test=bypass",
      "+test=bypass_reset"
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
