{
  "top": "mte_top",
  "files": ["rtl/mte_pkg.sv", "rtl/mte_[!p]*.sv", "rtl/mte_p[!k]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mte_top_tb",
    "files": ["tb/mte_top_tb.sv", "tb/models/mte_sync.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gaps +seed=2",
      "+test=formats",
      "+test=wg +seed=3",
      "+test=backpressure +seed=4",
      "+test=short +power_up_start +power_up_period_ns=2.5",
      "+test=resets +seed=5 +power_up_start",
      "+test=long +seed=6",
      "+test=apb +power_up_start +power_up_period_ns=1.25",
      "+test=crossing +seed=7 +sync_window_ps=1666",
      "+test=slow_core +seed=8 +core_period_ns=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mte_model.py",
  "macros": ["mte_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/mte_top.sdc"]},
  "goal": {"figure": "bench_mac_utilization_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
