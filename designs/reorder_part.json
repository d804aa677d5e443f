{
  "top": "reorder_part",
  "files": [
    "rtl/scamper_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_wrap.sv",
    "rtl/mbist_march.sv",
    "rtl/reorder_link.sv",
    "rtl/reorder_prim.sv",
    "rtl/reorder_table.sv",
    "rtl/reorder_read.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reorder_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
