respin_2_0: the layout of release 2.0
=====================================

Release 2.0 lays out both levels again in the outline, tile array and pins of
release 1.3. The RTL holds ``eco1`` (run ``eco1_rtl``), the tile is closed
against the port budgets of run ``tile_budgets``, both levels carry spare
cells (run ``spare_cells``), and the top's scan chains are stitched anew.
The final layout is run ``respin_final``, the working build of commit
``5696295`` with the layout flow on 8 router threads. Its design files are
those of release 2.0, and the flow gives the same layout at that thread
count, so the clean ``make signoff`` of run ``release_2_0`` rebuilds it.
"Before" is run ``release_1_3``, with ``mte_top_eco1`` as its top.

On ``respin_final`` the whole sign-off of ``mte_tile`` gave SIGNOFF PASS (28
checks). The top's sign-off ran without ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``drc``, ``rebuilt``, ``levels``, ``frozen`` and ``faults``.
Of the others, 22 passed, among them ``equiv``, ``rtl``, ``lvs``,
``crossings``, ``grid``, ``electrical``, ``corners``, ``slack``, ``macros``,
``routing``, ``ir`` and ``sdc``, and ``goals`` stopped only for want of the
bench figure. A second run of the top took ``power`` and ``levels``, with
each tile at the power of its own run. The project's own checks passed on
both routed levels: skew, flat timing at SS and FF, ``make flat-paths``, the
IR split, the four-state, scan shift and latency simulations, and the
floorplan check on the placed and routed layouts of both levels.

Layout steps
------------

The first integrated layout (run ``respin_trial1``) took the tile with the
budgets of run ``tile_budgets``, whose ``drain_out`` minimum was -35 ps, and
a new top with ``eco1`` and the spare cells. Sign-off's slack check gave the
tile +29.3 ps of setup at SS and +5.3 ps of hold at FF, and the top +13.3 ps
and +9.2 ps. ``make flat-paths`` failed in ``func`` and ``shift`` at SS:

.. code-block:: text

   flat paths: drain_out           64  min     -35.0       -41.0     -6.0  drain_out[29] in u_tile_r0_c1, EASIER
   flat paths: FAIL, 1 budget checks missed in func at slow

This is finding F1 of the design review. The new tree clocked the drain
collector 20.7 ps after the mean arrival of tile r0_c1 at SS, where release
1.3 clocked it 4.7 ps before, and the hold margin had counted only the spread
among the tile clock pins. The margin now takes the largest move of a top
register against its tile (32.9 ps at SS, 16.9 ps at FF), ``drain_out`` takes
-50 ps and ``col_data`` -10 ps, and the tile was laid out again (run
``tile_budgets_f1``, ``runs/tile_budgets.rst``).

With ``eco1``'s flops in the netlist, chain 4 ended 116.6 um from
``scan_out[4]`` in run ``respin_chain_end``, against the floorplan check's
80 um. In the same run a chain started on an operand B entry register, which
sits on the operand clock branch and so clocks ahead of the mean. The path
from ``scan_in[1]`` into its scan input kept +3.5 ps of setup in sign-off
and missed in flat timing:

.. code-block:: text

   flat timing: FAIL, negative slack at slow: setup -8.9 ps

Commit ``5696295`` starts each chain on the nearest flop off the operand
branch, taken from any chain in exchange, and ends it on its own flop nearest
its scan output. The clock tree step and the stitch find the branch's gates
with one shared script (``flow/top/operand_branch.tcl``). Every chain end now
lies within 70.8 um of its pin, and the top keeps +17.7 ps of setup at SS in
sign-off and +3.1 ps flat.

Figures
-------

Sign-off figures come from each level's ``report.json``, flat timing from
``make flat-timing``, skew from ``make check-skew`` (both in the router's
timer on the flow's parasitics), utilization from the floorplan check, and
the hold cells are the ``hold*`` instances of the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.3
     - Tile, 2.0
     - Top, 1.3
     - Top, 2.0
   * - synthesized cells
     - 10,398
     - 10,392
     - 31,704
     - 31,704
   * - placed cells, spares included
     - 11,711
     - 11,942
     - 50,740
     - 49,785
   * - spare cells
     - none
     - 22
     - none
     - 848
   * - hold cells
     - 505
     - 720
     - 3,935
     - 2,828
   * - cell area
     - 1,704.1 um2
     - 1,729.2 um2, 3.0 of it spares
     - 8,425.7 um2
     - 8,365.3 um2, 117.0 of it spares
   * - wire length
     - 42,818 um
     - 43,279 um
     - 537,307 um
     - 526,776 um
   * - utilization, placed and routed
     - 65.3%, 68.0%
     - 65.4%, 69.0% (68.9% without spares)
     - strip 60.6%, 64.6%
     - strip 61.5%, 64.2% (60.7%, 63.3% without spares)
   * - power, workload at TT
     - 5.69 mW
     - 5.77 mW
     - 107.9 mW, 16.9 mW of own cells
     - 109.7 mW, 17.4 mW of own cells

Sign-off slack, ps. Hold in ``shift`` equals hold in ``func`` at both levels.

============================  ==========  ==========  ==========  ==========
check                         tile, 1.3   tile, 2.0   top, 1.3    top, 2.0
============================  ==========  ==========  ==========  ==========
setup, ``func`` at SS         +28.6       +21.9       +19.9       +17.7
setup, ``func`` at FF         +156.2      +128.1      +118.8      +117.3
hold, ``func`` at SS          +23.3       +16.7       +23.3       +19.4
hold, ``func`` at FF          +6.8        +5.8        +8.5        +1.9
setup, ``shift`` at SS        +2,844.4    +2,704.5    +742.5      +784.0
setup, ``shift`` at FF        +2,906.3    +2,815.9    +786.8      +807.3
============================  ==========  ==========  ==========  ==========

Flat timing, ps: setup at SS +6.3 before and +3.1 after, hold at SS +23.3 and
+18.2, setup at FF +110.4 and +109.1, hold at FF +5.3 and +6.1.

Skew, ps, at SS, TT and FF:

=====================  ===================  ===================  ======
scope                  1.3                  2.0                  limit
=====================  ===================  ===================  ======
tile                   9.6, 7.8, 6.6        16.0, 10.8, 9.1      50
top                    55.3, 44.0, 38.8     63.7, 43.9, 33.8     70
flat                   52.2, 42.5, 37.9     57.7, 40.8, 32.5     120
=====================  ===================  ===================  ======

Static IR drop: the tile's rose from 0.53% to 0.57% on VDD and from 0.65% to
0.68% on VSS. The top's sign-off on ``respin_final`` gave 0.78% (VDD) and
1.41% (VSS), but that run left out the tiles' current, since the tile's own
run had not yet written its report. The whole run of ``release_2_0``, with
that current, gave 1.46% (VDD) and 1.82% (VSS) at the top, worst in tile
``u_tile_r0_c0``, and 2.03% and 2.50% with the tile's, against 1.44%, 1.79%,
2.01% and 2.45% in release 1.3. The tiles draw 92.3 mW in all, against
91.0 mW in release 1.3.

The tile's boundary, from ``make flat-paths``: each group's least margin,
release 1.3 on its own budgets against release 2.0 on the new ones. The
maximum is at SS and the minimum at its worse corner, in ``func``.
``shift`` gives the same figures but for ``scan_en``, which moved from
1,038.5 ps easier than its budget to +897.4 ps.

=============  ==================  ==================  ==================  ==================
group          max, 1.3            max, 2.0            min, 1.3            min, 2.0
=============  ==================  ==================  ==================  ==================
``col_data``   -77.0 (416.5)       +57.1 (580)         +11.4 (0)           +26.5 (-10)
``row_data``   -72.4 (416.5)       +64.4 (580)         +30.1 (0)           +28.2 (0)
``ctl_*``      +29.7 (416.5)       +97.7 (460)         +13.4 (0)           +43.6 (-5)
``fmt_*``      -21.0 (416.5)       +82.4 (510)         +42.4 (0)           +45.5 (0)
``stall_in``   +39.7 (416.5)       +15.0 (450)         +37.8 (0)           +46.9 (0)
``rst_n``      +67.4 (416.5)       +40.4 (420)         +48.4 (0)           +55.6 (0)
``drain_in``   +266.7 (416.5)      +208.7 (416.5)      +35.3 (0)           +56.2 (0)
``scan_in``    -111.7 (416.5)      +104.7 (600)        +67.5 (0)           +59.7 (0)
``drain_out``  +360.9 (583.1)      +234.9 (583.1)      -12.6 (0)           +27.5 (-50)
``scan_out``   +80.6 (583.1)       +105.0 (583.1)      +47.0 (0)           +18.8 (0)
=============  ==================  ==================  ==================  ==================

The budget is in parentheses. The release 1.3 margins are its budgets less
the delivered figures of run ``tile_budgets``, and those of release 2.0 are
the check's own lines, for example:

.. code-block:: text

   flat paths: col_data           128  max     580.0       522.9    +57.1  col_data[67] in u_tile_r3_c3
   flat paths: drain_out           64  min     -50.0       -22.5    +27.5  drain_out[60] in u_tile_r0_c0
   flat paths: stall_in             1  max     450.0       435.0    +15.0  stall_in in u_tile_r3_c2
   flat paths: PASS in func at slow, no tile port budget easier than flat timing

What got worse
--------------

The tile's setup at SS fell to +21.9 ps, on ``col_data[123]`` into
``col_input_q[123]``, because the operand budget is now 580 ps in place of
416.5 ps. The tile's worst internal path keeps +22.0 ps flat. Its hold at FF
is on ``row_data[41]`` into ``row_input_q[41]``.

The tile's utilization rose by 1.0 point. It holds 215 more hold cells than
in release 1.3, among them 125 more in front of ``col_input_q`` for the ``col_data``
minimum of -10 ps, 82 on the ``drain_out`` routes for the minimum of -50 ps,
which had none, and 20 more in the drain link. The spares add 3.0 um2 (0.1
point). The padding also shows in the tile's timing model: at the smallest
slew and load, ``drain_out_valid`` follows the clock pin by 146.4 ps at FF
and 259.0 ps at SS, against 128.4 ps and 226.2 ps before.

The top's hold at FF fell from +8.5 ps to +1.9 ps, on the operand A port
paths. The worst path has no hold cell: the input buffer and one repeater
take 37.9 ps from the pin to D, and the capture clock comes 23.9 ps after the
reference of the port budget with the derates.

.. code-block:: text

   Startpoint: opa_data[37] (input port clocked by core_clk)
   Endpoint: u_opa_buffer.g_entry[1].value_q[37]$_DFF_P_
                       0.0000    0.1827 v input external delay
        1    1.1907    0.0064    0.0136    0.1990 v input500/Y (BUFx2_ASAP7_75t_R)
        3   11.8313    0.0127    0.0155    0.2145 v rebuffer3609/Y (BUFx10_ASAP7_75t_R)
                       0.0235    0.0046    0.2066 ^ u_opa_buffer.g_entry[1].value_q[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0019   slack (MET)

The operand branch leads the mean by less than in release 1.3. The clock
step moved it 2 levels up the tree and added 4 delay steps, where release
1.3 went 3 levels up with 10 steps and its roots on the faster threshold
voltage. At 2 levels the median operand port path already met the repair's
10 ps margin on placement estimates (+20.0 ps), so the branch climbed no
further. Sign-off's clocks check puts the earliest port register 21.5 ps
before the mean at SS and 12.0 ps at FF, against 24.4 ps and 19.1 ps before,
and release 1.3's worst operand A port path had +11.2 ps of hold at FF. The
flow's hold repair at global route ended at +10.1 ps in ``func``. The same
step ended at +2.9 ps, after its repair in ``shift`` and the incremental
global route, and the flow's final report gives +2.2 ps on ``opa_data[43]``.
Sign-off reads that path 0.2 ps lower, so the loss is not one of extraction. Which change in
that step took the operand port paths below the margin was not traced.

The top's setup at SS and flat timing at SS are on the same path as in
release 1.3, from ``scan_in[7]`` into the first flop of chain 7, now
``run_enable_q`` of column launch 0. The flat check counts input budgets
from the mean over every register, tiles included (339.6 ps at SS against
328.4 ps over the top's own), so the path keeps +3.0 ps flat and +18.1 ps in
the top alone in the same timer. Counted from the top's own mean, flat
timing keeps +16.2 ps, inside the weight-update pipe.

The top's skew at SS spans from the crossbar's ``ctl_acc_q`` of slice 3 at
305.5 ps to tile r0_c2 at 369.3 ps (its pin's arrival plus the tile's mean
of 144.7 ps), against 296.7 to 352.1 ps before. The tile's earliest registers
are now ``array_enable_q`` and ``stall_q`` at 134.0 ps, where release 1.3's
were at 141.3 ps. Neither was analysed further. Both stay within their limits.

``stall_in`` keeps the least setup margin of the tile's boundary, +15.0 ps
of the 70.1 ps margin, because flat timing delivers it 58.2 ps later than in
release 1.3 (435.0 ps into tile r3_c2). ``scan_out`` keeps the least hold
margin, +18.8 ps at FF into the top flop that takes ``scan_out[1]`` of tile
r0_c3, against +47.0 ps before, as the new stitch put other flops behind the
tiles. Neither path was analysed further.

The power rose by 1.8 mW. Each tile takes 0.08 mW more (1.3 mW in all), and
the top's own cells 0.5 mW more, most of it clock power (4.57 to 5.05 mW),
with the 168 spare flip-flops on the tree (12,395 to 12,563 clock pins).

Not checked
-----------

On ``respin_final``, the top's bench, coverage, mutants, gate-level
simulation and DRC did not run, and neither did the check of the committed
views against the rebuilt ones. Draws of the top's DRC run separately. The
top's IR drop with the tiles' current was measured only by the whole run
``release_2_0`` (above). The SLVT share in ``make checks`` reads the
synthesized netlists (14.9% of 197,976 cells). ``make check-vt
VT_STAGE=final`` on the routed netlists of the working build gave 15.0% of
240,857 cells (tile 18.0%, top 3.5%).
Crosstalk and the typical corner in flat timing were not timed. The whole
run ``release_2_0`` gives the verdicts and its own figures, and is recorded
apart.
