{
  "top": "coffeeberry",
  "files": [
    "rtl/coffeeberry_pkg.sv",
    "rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/skid_buffer.sv", "rtl/read_fifo.sv",
    "rtl/row_bank.sv", "rtl/tile_buffer.sv", "rtl/ahb_regs.sv", "rtl/core_regs.sv",
    "rtl/weight_multiplier.sv", "rtl/geometry.sv", "rtl/lane.sv", "rtl/crossbar.sv", "rtl/merge.sv", "rtl/merge_tracker.sv", "rtl/datapath.sv",
    "rtl/sequencer.sv", "rtl/view_rx.sv", "rtl/view_tx.sv", "rtl/tile_rx.sv", "rtl/tile_tx.sv", "rtl/perf.sv",
    "rtl/coffeeberry.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "coffeeberry_tb",
    "files": ["tb/coffeeberry_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=core_reset", "+test=fabric_reset", "+test=reset_sweep",
                 "+test=forward_steps", "+test=window_edges", "+test=merge_window", "+test=zero_bins", "+test=registers",
                 "+test=conflicts", "+test=errors"]
  },
  "spec": "doc/plan.rst",
  "model": "model/coffeeberry_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/coffeeberry_func.sdc"]},
  "goal": {"figure": "bench_viewset_cycles", "claimed": 1040},
  "lineage": {"kind": "own", "documents": []}
}
