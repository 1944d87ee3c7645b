release_3_0: clean make signoff of release 3.0
==============================================

Commit ``e7789dc`` was cloned afresh, ``build/`` pointed at an empty folder,
and ``make signoff PNR_THREADS=8 SIGNOFF_THREADS=6`` ran once. It built both
levels from synthesis to GDS, wrote the hand-off views, ran the whole
sign-off of ``mte_tile`` and ``mte_top``, and then the project's own checks.
It ended with exit 0 after 7,265 s, with CI on another clean clone of the
same commit running beside it for its first 38 minutes (run
``ci_clean_16``).

.. code-block:: text

   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 302 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 32 passed; not applicable: frozen, antenna
   slack pass setup/func/SS : 0.00975 ns (at least 0), scan_in[5] to u_job_sync.blocks_done_gray[1]$_DFFE_PP_/SI
   slack pass hold/func/SS : 0.000215 ns (at least 0), opa_data[49] to u_opa_buffer.g_entry[1].value_q[49]$_DFF_P_/D
   faults pass release_2_1_block_count : caught by bench:run/test=resets,seed=5,power_up_start: BENCH FAIL
   ir split: VSS: tile 0.676% + top 1.82% = 2.5% (limit 3%)
   flat timing: corner slow setup_wns_ps 1.9 setup_tns_ps 0.0 hold_wns_ps 2.9 hold_tns_ps 0.0 spef 17
   flat timing: corner fast setup_wns_ps 116.7 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 spef 17

The top's three faults (the crossing of release 1.2, the flush of release
2.0 and the block count of release 2.1) each failed the bench run
``resets``. The committed LEF and Liberty views of both levels equal the
rebuilt ones, and every recorded figure lies within 2% of
``runs/signoff.csv``. The top's power counts each tile at the 5.771 mW of
its own run, 110.1 mW in all. DRC judged 157 of the top's 783 windows and
found no marker beyond the rules that stock blocks break. LVS and the router
found no opens, shorts or violations. Mutants: tile 96.7% and 85% of control
logic, top 96.7% and 100%, with the surviving mutants those that
``signoff/pending`` lists.

Own checks all passed: SLVT share, skew (tile 16.0 ps, top 59.4 ps, flat
56.4 ps at SS), flat timing, the tile's budgets against flat timing in both
modes at SS and FF (least margins +4.5 ps setup on ``stall_in`` and +2.0 ps
hold on ``drain_out`` at SS), IR split (VSS 0.676% + 1.82% = 2.50%, VDD
0.573% + 1.46% = 2.03%), four-state on ``rtl/``, scan shift through all 8
chains (5,375 to 5,377 flops, chains 2 and 5 without inversion), latency at
both sizes, and the floorplan check on the placed and routed layouts of both
levels.

The routed DEFs and netlists of both levels equal those of the working build
(run ``respin_3_0``) byte for byte, so every figure of that run's record
holds for this one.

Not run in this run: DRC on the windows that the draw left out, the
reviewer's formal harness of the block count, and ``make reset-count``,
which CI ran on the same commit.
