release_1_3: clean make signoff of the release 1.3 commit
=========================================================

Commit ``4db5804`` was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there once, with the layout flow on 8 threads and the
sign-off command on 6. It synthesized both frozen levels, ran the layout flow
of each to GDS, applied the ECO ``eco1`` to the routed top (the patched RTL
copy, its synthesis and ``flow/eco/eco1.tcl``), wrote the hand-off views with
the top's from the ECO's database, ran the whole sign-off of ``mte_tile``,
``mte_top`` and ``mte_top_eco1``, and then the project's own checks on the
frozen top and on the ECO's top. The whole command took 4,671 s (78 min) and ended
with exit status 0. CI ran on clean clones of ``4db5804`` and ``1bca867``
beside it (runs ``ci_clean_9`` and ``ci_clean_10``), which slowed the
sign-off runs.

A first clean run, of commit ``49bb544`` (4,511 s, run ``release_1_3_first``),
gave the same three verdicts and passed every own check but one: the IR split
check refused the ECO's report, because it expected the name ``mte_top``.

.. code-block:: text

   ir split: FAIL, /work/rel13/build/signoff/mte_top_eco1/report.json is the report of 'mte_top_eco1', not mte_top

Commit ``4db5804`` takes the top's report under its configuration's name. It
also adds the bench trial of a ``START`` into a core reset (``runs/eco1.rst``,
section Mutants) and the make rules that copy the ECO's netlist, parasitics
and constraints once its database is written. The frozen levels are those of
release 1.2, and their figures below equal those of ``release_1_2``.

Verdicts
--------

.. code-block:: text

   sign-off: mte_tile, whole run
   PASS  drc          3 of 3 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 467 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   sign-off: mte_top, whole run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  bench        16 of 16 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1693 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1740 s
           note: survivor 20 (all): rtl/mte_input_buffer.sv:55: bit 1 of a constant inverted
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   sign-off: mte_top_eco1, whole run
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  frozen       5 of 5 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  crossings    9 of 9 items passed, 174 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  bench        16 of 16 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1813 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1845 s
           note: survivor 20 (all): .../eco1/src/rtl/mte_input_buffer.sv:55: bit 1 of a constant
           inverted in 'count_q > COUNT_BITS'(i + TAKE)'
           note: control: set aside by rule, without proof, and redrawn: 104
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 103 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top_eco1: 33 passed; not applicable: antenna

The ``faults`` item is the bench on the RTL of release 1.2 with the test patch,
which must fail and did. The one survivor of the ECO's release draw, 20, is
that of the pending row ``mutants_top_operand_a_shift`` (proved equal).
Sign-off set mutant 104 aside by its rule and drew another. In the first
run, 104 (a tile's ``load_acc1_pipe_q`` without reset) had survived, the
class of the row ``mutants_tile_load_pipe1_reset``.

Own checks
----------

``make signoff`` ran the own checks on the frozen top (``make checks latency
floorplan-check floorplan-check-final-top``) and then on the ECO's top
(``make checks-eco1 floorplan-check-eco1``, with its netlist, parasitics,
chain report, sign-off report and patched RTL). Every one passed. From the
ECO's part:

.. code-block:: text

   skew: PASS, top skew 55.3 ps at slow (limit 70 ps)
   skew: PASS, flat skew 52.2 ps at slow (limit 120 ps)
   skew: 0 of 9 runs failed
   flat timing: corner slow setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps 23.3 hold_tns_ps 0.0 spef 17
   flat timing: corner fast setup_wns_ps 110.4 setup_tns_ps 0.0 hold_wns_ps 5.3 hold_tns_ps 0.0 spef 17
   ir split: VSS: tile 0.654% + top 1.79% = 2.45% (limit 3%)
   ir split: PASS
   fourstate: mte_top_eco1: PASS
   scan: chain 0: 5377 flops, 1549 of them the top's
   scan: chain 2: 5377 flops, 1549 of them the top's
   scan: PASS
   floorplan_check: PASS strip utilization: 8713.2 um2 of top cells and taps against 13481.7 um2 of strip rows below 52.980 um, 64.6%, target 65% +- 5
   floorplan_check: PASS, 0 checks failed

The frozen top's own checks gave the figures of release 1.2: flat setup
+6.2 ps at SS, flat hold +5.3 ps at FF, top skew 55.3 ps, and the latency
simulation 4 cycles for the stall and 4 and 5 for the operands in all 16
tiles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mte_top`` (frozen)
     - ``mte_top_eco1``
   * - setup slack at SS
     - +19.9 ps
     - +19.9 ps
   * - hold slack at FF (worst of ``func`` and ``shift``)
     - +8.5 ps
     - +8.5 ps
   * - cells placed, the top's own
     - 50,719
     - 50,740
   * - cell area
     - 8,422.3 um2
     - 8,425.7 um2
   * - wire length
     - 537,212 um
     - 537,307 um
   * - power (workload, tiles at their own runs)
     - 107.88 mW
     - 107.89 mW
   * - static IR drop, worst rail
     - 1.79%
     - 1.79%
   * - top clock skew
     - 52.6 ps
     - 52.6 ps
   * - cells added, moved, resized, removed
     -
     - 21, 0, 0, 0
   * - nets rerouted
     -
     - 41
   * - mutants caught, all and control (release draw)
     - 29/30, 20/20
     - 29/30, 20/20
   * - bench coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - simulation time of the 12 bench runs
     - 5.8 s
     - 9.1 s

Not run
-------

Sign-off's DRC judged the whole run's draw of 157 windows on the ECO's
layout, and no other draw. The held-out mutant draw at seed 17 ran on the
working build (runs ``mutants_eco1_s17`` and ``mutants_eco1_s17_after``).
