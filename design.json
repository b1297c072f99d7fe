{
  "top": "scd",
  "files": [
    "rtl/scd_pkg.sv",
    "rtl/scd_sync.sv",
    "rtl/scd_reset_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram.sv",
    "rtl/scd_spike_in.sv",
    "rtl/scd_pointer.sv",
    "rtl/scd_list_seq.sv",
    "rtl/scd_expander.sv",
    "rtl/scd_weight_align.sv",
    "rtl/scd_xbar.sv",
    "rtl/scd_bank_queue.sv",
    "rtl/scd_ctrl.sv",
    "rtl/scd_apb.sv",
    "rtl/scd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "scd_tb",
    "files": ["tb/scd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bitmap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collision",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=table_reset",
      "+test=table_access",
      "+test=wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
