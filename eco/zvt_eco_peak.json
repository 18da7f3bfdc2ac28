{
  "top": "zvt",
  "files": [
    "build/eco_peak/src/rtl/zvt_sync.sv",
    "build/eco_peak/src/rtl/zvt_reset_sync.sv",
    "build/eco_peak/src/rtl/zvt_clock_gate.sv",
    "build/eco_peak/src/rtl/zvt_sram_256x64.sv",
    "build/eco_peak/src/rtl/zvt_sram_256x128.sv",
    "build/eco_peak/src/rtl/zvt_ring.sv",
    "build/eco_peak/src/rtl/zvt_config.sv",
    "build/eco_peak/src/rtl/zvt_window.sv",
    "build/eco_peak/src/rtl/zvt_search.sv",
    "build/eco_peak/src/rtl/zvt_input.sv",
    "build/eco_peak/src/rtl/zvt_linkwr.sv",
    "build/eco_peak/src/rtl/zvt_follower.sv",
    "build/eco_peak/src/rtl/zvt_divider.sv",
    "build/eco_peak/src/rtl/zvt_fitter.sv",
    "build/eco_peak/src/rtl/zvt_histogram.sv",
    "build/eco_peak/src/rtl/zvt_segout.sv",
    "build/eco_peak/src/rtl/zvt_decision.sv",
    "build/eco_peak/src/rtl/zvt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "zvt_tb",
    "files": ["build/eco_peak/src/tb/zvt_tb.sv"],
    "inc": [],
    "data": ["build/eco_peak/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=truncation",
      "+test=ring_update",
      "+test=seg_stall",
      "+test=dense +shift_rounds=8",
      "+test=short_frames",
      "+test=two_sided",
      "+test=odd_even",
      "+test=fit_regions",
      "+test=ring_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_peak/src/model/zvt_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/zvt_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kcluster", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
