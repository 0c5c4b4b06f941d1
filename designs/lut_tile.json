{
  "top": "lut_tile",
  "files": ["rtl/zoom_pkg.sv", "rtl/clock_gate.sv", "rtl/bank_sram.sv", "rtl/tile_delay.sv", "rtl/tile_lerp.sv",
            "rtl/tile_pair.sv", "rtl/lut_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.9259, "target_ns": 0.9259}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lut_tile.mk", "sdc": ["constraints/lut_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
