{
  "top": "classifier",
  "files": ["rtl/zoom_pkg.sv", "rtl/clock_gate.sv", "rtl/class_window.sv", "rtl/class_square_terms.sv", "rtl/class_tensor.sv",
            "rtl/class_grade.sv", "rtl/classifier.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.9259, "target_ns": 0.9259}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/classifier.mk", "sdc": ["constraints/classifier.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
