=======================
Kayes-MTE release 2.0
=======================

Release 2.0 is a new layout of both levels on the floorplan of release 1.3.
Its function is that of release 1.3. Three items of release 1.3 needed new
base layers, so they were taken into one re-spin:

- the RTL of release 1.3 was ``rtl/`` with the patch of the functional ECO
  ``eco1``, and its released top was the routed top of release 1.2 with that
  ECO;
- the tile's input budgets on the operands, ``fmt_col`` and ``scan_in`` were
  easier than what the top delivers, by up to 77 ps on ``col_data``, so the
  tile was signed off against a budget that the top does not give it;
- neither level had spare cells, so no later fix could be metal-only.

The release is tagged ``v2.0``. A clean ``make signoff`` of commit
``fb543fd`` (run ``release_2_0``) built both levels from an empty build,
wrote the hand-off views, ran the whole sign-off of ``mte_tile`` and
``mte_top``, and then the project's own checks. The tag's commit holds these
notes and the run records, and its design files equal those of ``fb543fd``.
After that run, CI on a clean clone of ``b519c43`` failed in the unit bench
of the APB registers and job handshake, which lacked the flush ports that
``eco1`` added to both modules (run ``ci_clean_11``). Commit ``1911342``
connects them and changes no design file, and CI on it passed all 18 steps
in 850 s without an ECO stage (run ``ci_clean_12``).

Verdict
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Checks
   * - ``mte_tile``
     - SIGNOFF PASS
     - 29 passed, none failed or open
   * - ``mte_top``
     - SIGNOFF PASS
     - 32 passed, none failed or open, the tile's run included through
       ``levels``

Every one of the project's own checks passes: skew, flat timing at SS and
FF, the tile's budgets against flat timing, SLVT share, IR split, four-state,
scan and latency simulation, and the floorplan check on the placed and
routed layouts of both levels. The design as a whole is signed off. The run
record is ``runs/release_2_0.rst``.

What changed
============

- ``eco1`` is part of ``rtl/`` and ``tb/``. The sources equal the patched
  copy that ``make eco-rtl`` built at ``v1.3`` (run ``eco1_rtl``). The flush
  and its acknowledge cross as synchronized levels in the top's own
  sign-off configuration, ``make formal`` proves the crossing on ``rtl/`` at
  every clock ratio, and the crossing of release 1.2 stays as a fault patch
  that the bench and ``make formal-bad`` must fail on. The ECO's files left
  the main line. ``v1.3`` rebuilds them from its own checkout, and the ECO
  make rules serve the next ECO under ``eco/NAME/``.
- Every tile port group takes its budget in ``func`` and ``shift`` from flat
  timing of the release 1.3 layout in the worst of the 16 tiles, at SS and
  FF, maximum and minimum, plus a setup margin of 70.1 ps and a hold margin
  of 32.9 ps at SS and 16.9 ps at FF. The operands take 580 ps (65.5 ps
  harder than the 50% share before, for 493.5 ps delivered). ``make
  flat-paths`` now fails where a budget is easier than flat timing; it
  failed on the constraints of release 1.3 and passes on the new layout
  (runs ``tile_budgets`` and ``tile_budgets_f1``). The specification's
  *Tile port budgets* gives the table and the derivation.
- Spare cells: at the top 848 cells in 64 clusters, two clusters of 29 cells
  (14 flip-flops on both clocks where the region needs them, 8 gates of
  ``eco1``'s kinds and 4 delay cells each) at each of the APB registers, the
  job synchronizer, the update pipe and the crossbar control, and small
  clusters of 11 cells spread so that every top register has one within
  20 um; in each tile 22 cells in 2 clusters at its control and accumulate
  registers. Inputs are tied low, outputs open, the flip-flops are on the
  clock root and out of the scan chains. The floorplan check counts them and
  checks their ties, clocks and reach, placed and routed (run
  ``spare_cells``).
- The top's scan stitch starts each chain on the nearest flop off the
  operand clock branch and ends it on its flop nearest the scan output. With
  ``eco1``'s flops in the netlist, chain 4 had ended 117 um from its pin, and
  a chain that started on the early operand branch kept only 3.5 ps of setup
  on its scan input in ``func`` (run ``respin_2_0``).
- A review of the budgets and the spare plan before the layout found F1 to F7
  (``doc/design_review.rst``).
- Hand-off: new GDS, netlists, parasitics, constraints and Liberty views of
  both levels. The LEF of both levels and the top's pin order file are
  byte-identical to release 1.3's, and the top's SDC is unchanged.

Figures against release 1.3
===========================

The release 1.3 figures are those of its released top ``mte_top_eco1`` in
run ``release_1_3``, and the release 2.0 figures those of run
``release_2_0``. ``runs/respin_2_0.rst`` gives more of them and the reason
for each change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - setup slack at SS: tile, top, flat
     - +28.6, +19.9, +6.3 ps
     - +21.9, +17.7, +3.1 ps
   * - hold slack at FF: tile, top, flat
     - +6.8, +8.5, +5.3 ps
     - +5.8, +1.9, +6.1 ps
   * - clock skew at SS: tile, top, flat
     - 9.6, 55.3, 52.2 ps
     - 16.0, 63.7, 57.7 ps
   * - static IR drop, VSS: tile, top, sum
     - 0.65%, 1.79%, 2.45%
     - 0.68%, 1.82%, 2.50%
   * - power, workload, TT: tile, top
     - 5.69 mW, 107.9 mW
     - 5.77 mW, 109.7 mW
   * - cells as placed: tile, the top's own (spares)
     - 11,711, 50,740
     - 11,942 (22), 49,785 (848)
   * - cell area: tile, top
     - 1,704.1 um2, 8,425.7 um2
     - 1,729.2 um2, 8,365.3 um2
   * - tile utilization, routed
     - 68.0%
     - 69.0% (68.9% without spares)
   * - strip utilization, placed and routed
     - 60.6%, 64.6%
     - 61.5%, 64.2%
   * - wire length: tile, top
     - 42,818 um, 537,307 um
     - 43,279 um, 526,776 um
   * - tile budget easier than flat timing, worst
     - by 111.7 ps (``scan_in``), 77.0 ps on ``col_data``
     - none; least margins +15.0 ps setup (``stall_in``), +27.5 ps hold
       (``drain_out``)
   * - mutants, release draw: tile, top (all, control)
     - 29/30, 17/20; 29/30, 20/20
     - 29/30, 17/20; 29/30, 20/20

Setup fell in the tile because its worst path is now a column operand input
(``col_data[123]``), whose budget rose from 416.5 ps to 580 ps and which
carries hold padding for its new minimum of -10 ps. The top's hold at FF is on the operand port captures, which the
new tree's operand branch leads by less than in release 1.3. The tile's and
top's skew grew with the new trees and stay within their limits. The top
has fewer cells than the ECO's top because hold repair added 2,828 cells
where it added 3,935, and it has 848 spares.

Open items
==========

``signoff/pending`` keeps the nine rows of release 1.3, each a mutant that
the top bench does not catch, with why. They now name the RTL in ``rtl/``.
The new RTL's draws left no new survivor: at the release draw 20 falls under
``mutants_top_operand_a_shift`` and 104 under
``mutants_tile_load_pipe1_reset``, at seed 17 94 under
``mutants_top_input_gate_reset``.

Other open items and weaknesses:

- The top's hold at FF is +1.9 ps, on the operand port captures, against
  +8.5 ps in release 1.3, and flat setup at SS is +3.1 ps on a scan input,
  against +6.3 ps. Both pass.
- The routed tile fills 69.0% of its core against the 68% target, because
  the column inputs and the drain outputs are padded for hold to their new
  minimums of -10 ps and -50 ps (215 more hold cells, run ``respin_2_0``).
- The tile's hold margin takes the move of the top's registers measured
  between two top layouts, not the tree's 50 ps bound, which the tile could
  not close. A top that clocks the drain collector later still must pad the
  drain routes itself, and ``make flat-paths`` shows it.
- The reach of the spare cells bounds the wire to a cluster, not the cost of
  a change. A spare gate put into a path cost 37.5 to 107.2 ps at SS (run
  ``spare_reach``), so every metal-only change must be timed with its spares
  in place. No spare has been taken by an ECO yet.
- Sign-off's DRC judges a sample of 157 of the top's 783 windows a draw.
  The whole run and twenty further draws (``--seed 2`` to ``--seed 21``) on
  the same layout judged 544 of the 783 windows with no marker in a judged
  rule (``runs/top_drc_draws.rst``). 239 windows, 154 of them wholly inside
  a tile, have not been judged at the top.
- E2 and E4 stay as specified. The formal proof takes every flop at 0 at
  power-up and a late first stage of at most one edge.
- Crosstalk is not timed, the late-bit crossing run is simulator-only, and
  the tile reset bench runs on the RTL only.
- The message of commit ``b64e1b5`` names the router's product; the history
  is kept.
