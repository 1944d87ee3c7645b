{
  "top": "mte_tile",
  "files": [
    "rtl/mte_pkg.sv",
    "rtl/mte_clock_gate.sv",
    "rtl/mte_fp8_decode.sv",
    "rtl/mte_fp8_multiplier.sv",
    "rtl/mte_exponent_max.sv",
    "rtl/mte_product_align.sv",
    "rtl/mte_product_sum.sv",
    "rtl/mte_sum_normalize.sv",
    "rtl/mte_accumulator.sv",
    "rtl/mte_tile_column.sv",
    "rtl/mte_drain_link.sv",
    "rtl/mte_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mte_top_tb",
    "instance": "dut.u_tile_r0_c0",
    "files": [
      "rtl/mte_sync.sv",
      "rtl/mte_reset_sync.sv",
      "rtl/mte_input_buffer.sv",
      "rtl/mte_issue.sv",
      "rtl/mte_crossbar_slice.sv",
      "rtl/mte_launch_register.sv",
      "rtl/mte_drain_collector.sv",
      "rtl/mte_results_buffer.sv",
      "rtl/mte_fp32_fma.sv",
      "rtl/mte_update_pipe.sv",
      "rtl/mte_apb_regs.sv",
      "rtl/mte_job_sync.sv",
      "rtl/mte_top.sv",
      "tb/mte_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gaps +seed=2",
      "+test=formats",
      "+test=wg +seed=3",
      "+test=backpressure +seed=4",
      "+test=short",
      "+test=resets +seed=5",
      "+test=long +seed=6",
      "+test=apb",
      "+test=slow_core +seed=8 +core_period_ns=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mte_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/mte_tile.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
