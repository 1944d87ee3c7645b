release_2_0: clean make signoff of the release 2.0 commit
=========================================================

Commit ``fb543fd`` was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there once, with the layout flow on 8 threads and the
sign-off command on 6. It synthesized both levels, ran the layout flow of
each to GDS, wrote the hand-off views, ran the whole sign-off of
``mte_tile`` and ``mte_top``, and then the project's own checks. The whole
command took 2,864 s (48 min) and ended with exit status 0. Three DRC draws
on the same layout ran beside it (``runs/top_drc_draws.rst``).

Both levels' synthesized netlists and routed DEFs are byte-identical to
those of the working build of run ``respin_final``, and KLayout's layout
comparison finds the same cells and shapes in both levels' GDS, which differ
only in the dates that the GDS records. So every figure of
``runs/respin_2_0.rst`` holds for this run, and the DRC draws of the working
build's GDS judge this layout.

Verdicts
--------

.. code-block:: text

   sign-off: mte_tile, whole run
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  bench        14 of 14 items passed, 195 s
   PASS  drc          3 of 3 items passed, 417 s
           note: 9711 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   sign-off: mte_top, whole run
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 232 s
   PASS  slack        36 of 36 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  bench        16 of 16 items passed, 705 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1851 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1912 s
           note: survivor 20 (all): rtl/mte_input_buffer.sv:55: bit 1 of a constant inverted
           note: control: set aside by rule, without proof, and redrawn: 104
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 58 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 32 passed; not applicable: frozen, antenna

The ``faults`` item is the bench on ``rtl/`` with the crossing of release
1.2 put back, which must fail and did (run ``resets``). The mutants that
survived are those of the pending rows: at the top 20
(``mutants_top_operand_a_shift``), in the tile 21, 90, 98 and 101 (rows
``mutants_tile_normalize_count``, ``mutants_tile_load_pipe0_reset``,
``mutants_tile_drain_valid_reset`` and ``mutants_tile_load_pipe1_reset``).
Sign-off set the top's control mutant 104 aside by its rule and drew another.

Own checks
----------

.. code-block:: text

   skew: PASS, tile skew 16.0 ps at slow (limit 50 ps)
   skew: PASS, top skew 63.7 ps at slow (limit 70 ps)
   skew: PASS, flat skew 57.7 ps at slow (limit 120 ps)
   flat timing: corner slow setup_wns_ps 3.1 setup_tns_ps 0.0 hold_wns_ps 18.2 hold_tns_ps 0.0 spef 17
   flat timing: corner fast setup_wns_ps 109.1 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 spef 17
   flat paths: PASS in func at slow, no tile port budget easier than flat timing
   flat paths: PASS in shift at fast, no tile port budget easier than flat timing
   ir split: VSS: tile 0.676% + top 1.82% = 2.5% (limit 3%)
   vt share: hierarchy (16 tiles and the top): 197976 cells, SLVT 29588, 14.9%
     FOURSTATE PASS
     SCAN PASS
   latency: PASS
   floorplan_check: PASS utilization: 69.0% of 2528.8 um2 (cells, taps and 3.0 um2 of spares, 68.9% without them)
   floorplan_check: PASS strip utilization: ... 64.2% (63.3% without spares), target 65% +- 5
   floorplan_check: PASS spare reach: 12379 registers, the farthest 17.9 um from a cluster, limit 20 um, 0 beyond: none

Every skew figure, both flat-paths sessions at each corner, the four-state,
scan and latency simulations and the floorplan checks on the placed and
routed layouts of both levels passed. The latency run's third case, which
must fail, failed as it should. The SLVT share here is that of the
synthesized netlists. On the routed netlists of the working build it is
15.0% of 240,857 cells.

Figures
-------

=====================================  ================  ================
figure                                 ``mte_tile``      ``mte_top``
=====================================  ================  ================
setup slack, ``func``, SS              +21.9 ps          +17.7 ps
hold slack, FF                         +5.8 ps           +1.9 ps
static IR drop, worst rail (VSS)       0.68%             1.82%
power, workload, TT                    5.77 mW           109.7 mW
cells as placed, synthesized           11,942, 10,392    49,785, 31,704
cell area                              1,729.2 um2       8,365.3 um2
utilization                            69.0%             strip 64.2%
wire length                            43,279 um         526,776 um
DRC markers in judged rules            0                 0 (157 windows)
mutants caught, all and control        29/30, 17/20      29/30, 20/20
bench coverage, lines and branches     100%, 100%        100%, 100%
=====================================  ================  ================

Not checked here
----------------

The DRC deck judged 157 of the top's 783 windows in this run. The further
draws are in ``runs/top_drc_draws.rst``. Crosstalk is not timed.
