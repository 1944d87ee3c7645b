release_2_1: clean make signoff of release 2.1
==============================================

Commit ``d12ee9c`` was cloned afresh, ``build/`` pointed at an empty folder,
and ``make signoff PNR_THREADS=8 SIGNOFF_THREADS=6`` ran once. It built both
levels of release 2.0 from synthesis to GDS, applied ``eco2`` to the routed
top (``make eco``: the patched copy, its synthesis and ``flow/eco/eco2.tcl``),
wrote the hand-off views from the ECO's database, ran the whole sign-off of
``mte_tile``, ``mte_top`` and ``mte_top_eco2``, and then the project's own
checks on the frozen top and on the ECO's top. It ended with exit 0 after
4,648 s, with CI on another clean clone running beside it for part of the
time.

.. code-block:: text

   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS mte_top: 32 passed; not applicable: frozen, antenna
   PASS  frozen       6 of 6 items passed, 131 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 100 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top_eco2: 33 passed; not applicable: antenna
   floorplan_check: PASS spares taken: 6 of 10 listed spares taken: spare_apb_0_SDFHx1_1 (flush_done),
     spare_apb_0_INVx1_0 (ack_true), spare_apb_0_NAND2x1_0 (ack_seen_n), spare_apb_0_AND4x1_0 (flush_ended),
     spare_apb_0_INVx1_1 (done_true), spare_apb_0_OA211x2_0 (done_next), reserve left: hold_0 hold_1 hold_2 hold_3
   floorplan_check: PASS spares left: untaken spares, tie cells aside: apb_0 21 (...); all 64 clusters 770 (...)

The ECO stage took the six planned spares and rerouted 14 nets, needed no
delay cell (0 hold endpoints through the change below 10 ps at global route
and on the routed wires), and its detailed route took 0.83 s. The frozen
table gave 0 cells added, removed, resized and moved and 14 nets rerouted
against goals of 0 and 28, with every kept item at 0 changes. The fault
``eco2_release_2_0_rtl`` failed the bench as it must.

Own checks on the frozen top and on the ECO's top all passed: SLVT share
(15.0% of 240,857 routed cells with the ECO's top), skew (tile 16.0 ps, top
63.7 ps, flat 57.7 ps at SS), flat timing (+3.1 ps setup at SS, +6.1 ps hold
at FF), the tile's budgets against flat timing in both modes at SS and FF,
IR split (VSS 0.676% + 1.82% = 2.5%), four-state on ``rtl/`` and on the ECO's
RTL, scan shift through all 8 chains (chain 0 now 5,376 flops with no
inversion), latency on both RTLs, and the floorplan check on the placed and
routed levels and on the ECO's layout.

Sign-off figures of the three configurations:

================  ========  ========  =========  ==========  ===============
Configuration     setup SS  hold FF   power TT   wire, um    DRC stock marks
================  ========  ========  =========  ==========  ===============
``mte_tile``      +21.9 ps  +5.8 ps   5.77 mW    43,278.9    9,711
``mte_top``       +17.7 ps  +1.9 ps   109.69 mW  526,776.1   76,380
``mte_top_eco2``  +17.7 ps  +1.9 ps   109.69 mW  526,862.8   76,391
================  ========  ========  =========  ==========  ===============

The run's routed DEFs and netlists of all three equal those of the working
build byte for byte, and its ECO GDS has the same cells and shapes as the
working build's (KLayout comparison), on which the DRC draws of
``runs/top_drc_draws.rst`` ran. Its hand-off LEF and Liberty views equal the
committed ``views/``. Not run here: DRC draws beyond the whole run's sample,
and crosstalk.
