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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scamper_tb",
    "files": [
      "rtl/scamper_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_control.sv",
      "rtl/scamper_control.sv",
      "rtl/batch_splitter.sv",
      "rtl/state_fifo.sv",
      "rtl/output_fifo.sv",
      "rtl/inorder_merge.sv",
      "rtl/scamper_top.sv",
      "tb/scamper_ref.sv",
      "tb/engine_model.sv",
      "tb/scamper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=commit",
      "+test=reset",
      "+test=bist",
      "+test=reorder_fill"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
