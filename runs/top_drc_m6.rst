top_drc_m6: M6 pads in the top's M5 to M8 via stacks
=====================================================

The top's M8 straps (1.6 um wide) are tied to the M5 straps of the strip and
channels and to the tiles' own M5 straps by stacked vias through M6 and M7. M6
runs horizontally, and the design rules allow an M6 shape no taller than 640 nm
(rule M6.W.2).

Cause
-----

The grid in ``flow/top/pdn.tcl`` let the M5 to M8 stacks fill the whole strap
width. With a cut pitch of 0.114 um that gave 14 rows of cuts in one column,
and every stack left an M6 pad 0.054 x 1.536 um, upright across the layer's
direction. Sign-off's DRC on the routed top reported 432 M6.W.2 markers of
exactly that size, one at each M5 to M8 crossing along the M8 rows (y = 5.775,
11.708, 17.641 um and on, every 5.933 um), in the strip, over the tiles and in
the channels. The stacks' own definitions in the DEF show the same::

    VIA56_14_1_114_114 + RECT M6 ( -23 -768 ) ( 23 768 ) ...
    via6_7_120_1600_14_1_114_114 + VIARULE M7_M6 ... + ROWCOL 14 1

Fix
---

Both M5 to M8 connections of the grid, in the core grid and in the grid of the
``mte_tile`` instances, now take ``-max_rows 6``. Six rows at 0.114 um give an
M6 pad of 0.624 um, inside the limit and not an even multiple of the minimum
width (M6.W.3). The M7 pads shrink with it. The straps, their widths and their
rows are unchanged, so every tile's landing points still lie on its M8 straps.
Each crossing keeps 6 cuts in each of V5, V6 and V7 instead of 14.

Run
---

The top was run again from its floorplan (``make gds-top final-top`` on 8
threads, 4 min 7 s) on the routed tile views, which were not rebuilt. The
grid stage wrote only 6-row stacks (``VIA56_6_1_114_114``,
``via6_7_120_1600_6_1_114_114``, ``via7_8_120_1600_6_1_114_114``).

Three windows of about 30 x 30 um were cut from the old and the new GDS with
KLayout, each across several M8 rows, and sign-off's DRC deck was run on each
with the same arguments as sign-off. The windows hold layers 40 and up (M4 to
M9 with their vias), because a window with every layer had not finished after
10 minutes. Markers at the window's edge, where the cut leaves slivers, are
counted in the table too.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - M6.W.2 before
     - M6.W.2 after
     - Rules that fire, before / after
   * - Strip, x 100 to 130, y 2 to 32.5
     - 30
     - 0
     - 24 / 23
   * - Over tile ``u_tile_r1_c0``, x 15 to 45, y 115 to 145
     - 28
     - 0
     - 9 / 8
   * - Channel between columns 0 and 1, x 55 to 85, y 215 to 245
     - 19
     - 0
     - 13 / 12

No rule fires in a new window that did not fire in the old one. The other
rules that fire count markers that the grid does not cause, most of them
already in sign-off's full run (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, M4.S.5,
M5.S.5) or at the window's edge. V5.M6.AUX.2 and V7.M8.AUX.2 fell with the
shorter stacks (strip 1855 to 1495 and 420 to 180). The counts of M4.W.5,
M5.W.5, V4.W.1 and V4.M4.EN.1 rose in the strip window, all of them at its
edge.

The placement, clock tree and routing were redone with the grid, so the
timing figures below differ from ``top_landing`` by the run and not by the
vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_landing
     - top_drc_m6
   * - WNS / TNS, flow's final report (slow)
     - +10.4 / 0 ps
     - +12.9 / 0 ps
   * - Worst hold, flow's final report
     - +3.7 ps
     - +6.5 ps
   * - Hold buffers inserted
     - 6,979
     - 6,639
   * - Top cells and taps
     - 65,092, 9,068 um2
     - 64,731, 9,027 um2
   * - Wire, detailed route
     - 516.8 mm
     - 517.7 mm
   * - Global route overflow, router violations
     - 22, 0
     - 33, 0
   * - Setup WNS, sign-off func SS
     - +15.9 ps
     - +18.8 ps
   * - Hold WNS, sign-off FF
     - +6.4 ps
     - +7.2 ps

Sign-off for the grid, routing and slack on 6 threads passed all three in
9 min 48 s::

    PASS  grid         7 of 7 items passed, 180 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  routing      6 of 6 items passed, 585 s
    figures: wire_length_um=5.1769e+05 period_ns=0.833 setup_slack_ns=0.018793 hold_slack_ns=0.007163

Every VDD and VSS pin and shape is connected (0 cut off on each net). The
floorplan check passes on the placed DEF, supply landing included (every
point of the landing file on an M8 strap of its net).

Not run: sign-off's full DRC and LVS on the new GDS, the front-end layers of
the DRC windows, the static IR drop at either level (each crossing now has 6
cuts a via level where it had 14), the other sign-off groups and the scan
simulation.

Whole-die run
-------------

The clean-clone CI run ``ci_clean_1`` built the top from commit ``7df7575``
with the six-row stacks (2,009 ``VIA56_6_1_114_114`` and no 14-row stack in
its DEF) and the operand clock branch of run ``top_clock_gates``. Sign-off's
``drc``, ``lvs``, ``ir`` and ``grid`` then ran on that build
(``signoff run signoff/mte_top.toml --only drc,lvs,ir,grid -j 6``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  ir           2 of 2 items passed, 770 s
   FAIL  drc          3 of 4 items passed, 2462 s
           fail pending/rule/M6.W.2: nothing fails under the pending row mte_top:drc:rule/M6.W.2: remove the row
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
           note: 73549 markers lie in 15 rules that stock blocks break too, and are not judged

No M6.W.2 marker is left and no rule beyond a stock block's fires, so the
row is removed from ``signoff/pending``. With 6 cuts in each stack the top's
IR drop is 1.56% (10.9 mV), against 1.54% with 14 cuts and the 2.0% share.
The deck ran on sign-off's usual sample of windows, as in every whole run.
