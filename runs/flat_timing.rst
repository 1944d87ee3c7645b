flat_timing: flat setup at SS falls below both levels on the top's port budgets
===============================================================================

Flat timing of release 1.1 (``make flat-timing``, both levels' routed netlists
and parasitics read as one) leaves +6.2 ps of setup at SS, while sign-off
gives the tile +28.6 ps and the top +19.9 ps. This run looked for the reason
on a rebuild of the release's design files in ``build/``, whose flat check
(+6.2 ps setup at SS, +5.3 ps hold at FF) and sign-off slack (+28.6 ps and
+19.9 ps) equal those of ``release_1_1``. The new script
``scripts/flat_paths.tcl`` (``make flat-paths``) takes the worst flat paths of
each group and the worst through each group of tile ports, then times the
same start and end points in each level alone: the top with the tile's
Liberty view of SS, as sign-off reads it, and the tile from its own
constraints with its port budgets. Unless a row names another timer, the
figures below come from the router's timer on the flow's parasitics, which is
what the flat check uses.

Worst path
----------

The worst flat path runs from ``scan_in[7]`` to the scan input of the crossbar
register ``g_slice[2].u_crossbar_slice.col_data_q[31]``. Both ends are on the
top, and the path is a pin, one buffer and two hold buffers. Its input budget
(70% of the period) counts from the register that the constraints chose as
the mean clock arrival, and in flat timing that register lies in a tile.

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: g_slice[2].u_crossbar_slice.col_data_q[31]$_DFF_P_
      0.0    0.0   clock core_clk (rise edge)
    349.6  349.6   clock network delay (propagated)
    583.1  932.7 v input external delay
      6.9  939.6 v scan_in[7] (in)
                   ...
           1071.0   data arrival time
    833.0  833.0   clock core_clk (rise edge)
    285.3 1118.3   clock network delay (propagated)
    -25.0 1093.3   clock uncertainty
      0.0 1093.3   clock reconvergence pessimism
    -16.1 1077.2   library setup time
              6.2   slack (MET)

The same start and end points in each analysis, where the port budget counts
from ``u_tile_r2_c3/col_input_q[73]`` flat, from
``u_results_buffer.read_select_q[3]`` in the top alone and from
``u_update_pipe.u_weight_fma.s5_tag[23]`` in the top's sign-off:

====================================  ==========  ==========  =============
term                                  flat        top alone   top, sign-off
====================================  ==========  ==========  =============
clock arrival at that register, late  349.6 ps    336.5 ps    338.3 ps
of it, to the clock pin of the tile   206.4 ps    none        none
input external delay                  583.1 ps    583.1 ps    583.1 ps
data delay                            138.3 ps    138.3 ps    137.2 ps
capture clock at the register         285.3 ps    285.3 ps    286.7 ps
uncertainty                           25.0 ps     25.0 ps     25.0 ps
clock reconvergence credit            0           0           0
setup time                            16.1 ps     16.1 ps     16.2 ps
slack                                 +6.2 ps     +19.4 ps    +19.9 ps
====================================  ==========  ==========  =============

The tile alone has no part in this path.

Next worst paths by group, flat against each level alone, both in the same
timer:

=============  ==================================================================  =========  =================
group          path                                                                flat       level alone
=============  ==================================================================  =========  =================
input          ``res_ready`` to the clock gate of ``u_results_buffer`` entry 9     +11.9 ps   +25.1 ps (top)
input          ``scan_in[2]`` to ``u_opb_buffer.g_entry[0].value_q[72]``           +13.2 ps   +26.4 ps (top)
top            ``u_update_pipe.u_momentum_fma.s3_negative[7]`` to                  +14.8 ps   +14.8 ps (top)
               ``s4_trailing_zeros[1]``
top            ``u_update_pipe.eta_negated[2]`` to                                 +14.8 ps   +14.8 ps (top)
               ``u_weight_fma.s1_partial[2][22]``
tile           ``u_tile_r2_c1``, ``g_column[0]``, ``product_q[20]`` to             +19.2 ps   +19.2 ps (tile)
               ``max_exponent_q[0]``
tile           ``u_tile_r0_c2``, ``g_column[1]``, ``product_q[17]`` to             +19.4 ps   +19.4 ps (tile)
               ``max_exponent_q[1]``
output         ``g_slice[0]`` crossbar ``col_data_q[94]`` to ``scan_out[5]``       +45.4 ps   +36.9 ps (top)
top to tile    ``u_drain_collector.beat_data_q[236]`` to ``u_tile_r3_c2``          +121.2 ps  +121.4 ps (top),
               through ``scan_in[0]``                                                         +232.9 ps (tile)
top to tile    ``g_col_launch[2]`` ``q[33]`` to ``u_tile_r3_c2/col_input_q[33]``   +157.6 ps  +157.9 ps (top),
                                                                                              +234.2 ps (tile)
tile to top    ``u_tile_r0_c3/u_drain.d0_q[63]`` through ``scan_out[1]`` to        +170.1 ps  +169.5 ps (top),
               ``u_update_pipe.ring[4][17]``                                                  +89.5 ps (tile)
tile to top    ``u_tile_r0_c0/u_drain.v0_q`` through ``drain_out_valid`` to the    +431.3 ps  +430.2 ps (top),
               clock gate of ``u_drain_collector``                                            +84.9 ps (tile)
tile to tile   ``u_tile_r2_c1/u_drain.d0_q[49]`` to ``u_tile_r1_c1/u_drain``       +440.9 ps  +440.3 ps (top),
               ``.d1_q[49]``                                                                  +80.0 ps and
                                                                                              +169.5 ps (tile)
=============  ==================================================================  =========  =================

For a path that crosses a tile pin, the top alone times it whole through the
tile's view, and the tile alone times its own part against its port budget.
Where the path joins two tiles, the tile figures are the launching and the
capturing part.

Cause
-----

Nothing on the worst path differs between flat timing and the top alone but
the clock arrival that its input budget counts from. The top's constraints
count every ``core_clk`` port budget from the register nearest the mean clock
arrival. Alone, the top sees each tile as a Liberty cell, which has no
registers, so the mean is over its own 12,096 registers: 313.7 ps at SS,
midway between early and late, and the register nearest it is
``u_results_buffer.read_select_q[3]``, 336.5 ps late. Read flat, the same
constraints see all 42,720 registers, 30,624 of them in the tiles with a mean
of 328.4 ps. The mean moves to 324.2 ps, and the register nearest it is a
column input register of tile r2_c3, 349.6 ps late and 298.9 ps early. Every
input budget of the top therefore starts 13.1 ps later in the flat check, and
every output budget ends 8.5 ps later. The four worst input paths lose 13.1
to 13.2 ps against the top alone, and the four worst output paths gain 8.4 to
8.5 ps. The top's own registers arrive at the same times in both analyses
(``read_select_q[3]`` at 336.5 ps in each).

The integration notes count the port budgets from the mean of the top's own
registers, as sign-off does (314.8 ps at SS in sign-off's figures). The flat
check's +6.2 ps is thus measured against a clock at the other side of the
port that is 10.5 ps later than the one the notes ask the integrator for. It
is not a path that got worse in flat timing. Read with the top's own
reference, flat timing gives the top's own figure on every port path.

The worst paths between registers of each level time the same flat and
alone, within 0.1 ps, and every path that crosses a tile pin times within
1.1 ps between flat timing and the top with the tile's view (within 4.3 ps
on sign-off's parasitics, which the view was not made from). The clock arrives at the 16 tile
pins between 201.4 and 217.9 ps late (176.1 to 190.1 ps early) in flat
timing, and the tile alone sees its own pin at 7.2 ps late, the delay of the
driving cell. Clock reconvergence takes the difference back out on every path
inside a tile: on the worst one, launch minus capture minus the credit is
352.3 - 300.8 - 35.1 = 16.4 ps flat and 152.1 - 125.6 - 10.1 = 16.4 ps alone.
So neither the view nor the clock arrival at the tile pins moves a slack, and
no flat path was found outside both levels' own analyses: every port of the
tile is registered, and its view has no combinational arc.

The rest of the gap to the quoted figures is the timer. The flat check runs
in the router's timer on the flow's parasitics, in which the tile alone has
+19.2 ps and the top alone +14.8 ps (also the figures of the hand-off reports
``mte_tile_func_ss.rpt`` and ``mte_top_func_ss.rpt``). Sign-off extracts the
layouts again and times them in OpenROAD. On the same paths it gives +29.2 ps
for the tile's and +20.6 ps for the update pipe's. With sign-off's own
parasitics, both timers give the same picture on the path from
``scan_in[7]``:

==========================  ===========  ===========  ======================================
timer                       flat         top alone    flat budgets count from, late
==========================  ===========  ===========  ======================================
router's                    +7.5 ps      +19.9 ps     a register of the top, 350.7 ps
OpenROAD, as in sign-off    +9.9 ps      +19.9 ps     a register of the top, 348.2 ps
==========================  ===========  ===========  ======================================

In OpenROAD the flat worst paths of the tile (+28.6 ps) and of the top's
registers (+20.5 ps) equal sign-off's, and the input ports fall by 9.9 to
10.0 ps. OpenROAD's flat reading of the hierarchy is not trusted on paths
that cross a tile pin, though: it gave them up to 47.1 ps more slack than
OpenROAD with the tile's view, where the router's timer on the same
parasitics agreed with the view within 4.3 ps. Its figures for those paths
are not used here.

Tile port budgets
-----------------

The tile's constraints let its inputs arrive at 50% of the period and ask its
outputs to leave by 30%, both from the mean arrival at its own registers.
``make flat-paths`` times every port of every tile flat, keeps the worst of
the 16 tiles for each port, and times the same port in the tile alone. A
positive difference means that the tile alone sees more slack on that port
than flat timing does, so its budget is easier than what the top gives. The
table shows the port of each group where the difference is largest.

===================  =========  ================  ==========  ==========  ==========
tile port            budget     tile              flat        tile alone  difference
===================  =========  ================  ==========  ==========  ==========
``col_data[12]``     in, 50%    ``u_tile_r3_c2``  +159.5 ps   +236.5 ps   +77.0 ps
``row_data[42]``     in, 50%    ``u_tile_r2_c3``  +159.4 ps   +231.8 ps   +72.4 ps
``fmt_col``          in, 50%    ``u_tile_r3_c2``  +213.7 ps   +234.7 ps   +21.0 ps
``fmt_row``          in, 50%    ``u_tile_r3_c1``  +233.5 ps   +234.3 ps   +0.8 ps
``scan_in[0]``       in, 50%    ``u_tile_r3_c2``  +121.2 ps   +232.9 ps   +111.7 ps
``ctl_first``        in, 50%    ``u_tile_r3_c3``  +262.3 ps   +232.6 ps   -29.7 ps
``stall_in``         in, 50%    ``u_tile_r3_c0``  +281.9 ps   +242.2 ps   -39.7 ps
``rst_n``            in, 50%    ``u_tile_r3_c2``  +197.5 ps   +130.0 ps   -67.5 ps
``drain_in[54]``     in, 50%    ``u_tile_r1_c1``  +491.9 ps   +225.2 ps   -266.7 ps
``scan_out[1]``      out, 70%   ``u_tile_r0_c3``  +170.1 ps   +89.5 ps    -80.6 ps
``drain_out_valid``  out, 70%   ``u_tile_r0_c0``  +431.3 ps   +84.9 ps    -346.4 ps
===================  =========  ================  ==========  ==========  ==========

The input budget of the row and column operands is too easy, by up to
77.0 ps. For the tile alone to see the flat slack of ``col_data[12]`` of tile
r3_c2, its input delay would have to be 493.5 ps (59% of the period), not
the 416.5 ps that the constraints set. The comment above the budget assumes
some 300 ps for the top's route with its clock-to-output, while the top takes
505.5 ps from the launch register's clock pin to the pin of tile r3_c2 on
``col_data[33]``. No path misses today, because each of these inputs lands in
a register behind one input buffer and at most two hold buffers, and flat
timing leaves every one at least +157.6 ps. But the tile's own run would
accept up to 77 ps more delay behind these pins than flat timing does.
``scan_in`` carries only shift data in ``func``. Every other budget is harder
than what the top gives, the outputs' by 80.6 ps and more.

Fixes
-----

Neither fix below was made for release 1.2, and the constraints and the flat
check are unchanged. No path misses, so neither is needed to sign off. The
flat check keeps counting port budgets from the mean of every register,
because that is the stricter of the two readings, and the integration notes
give both figures. The tile's operand budget stays an open item of the next
layout release, since tightening it rebuilds the tile, its views and the top.

1. Count the top's port budgets from the top's own registers in the flat
   check. ``scripts/flat_timing.tcl`` could read a copy of
   ``constraints/mte_top.sdc`` in which the ``core_clk`` budgets take the
   register nearest the mean of the registers outside the tiles, found by
   query as the top alone finds it. With a copy that names
   ``u_results_buffer.read_select_q[3]``, the flat check gave +14.8 ps setup
   at SS, on the update pipe's path and equal to the top alone, and +6.8 ps
   hold at FF, on a tile's scan path, in place of +6.2 ps and +5.3 ps. At FF
   the register chosen at SS was kept, so that hold figure is an estimate.
   The risk is small: a fixed register name would go stale at the next
   layout, and the check would no longer show the port margin against the
   mean of all registers, which no document promises.
2. Raise the input budget of ``row_data*``, ``col_data*`` and ``fmt_*`` in
   ``constraints/mte_tile.sdc`` to 60% of the period (499.8 ps), and that of
   ``scan_in*`` to 65% (541.5 ps), and correct the comment above them. Each
   of these ports would then see 83.3 ps (``scan_in`` 125.0 ps) less slack in
   the tile alone, so every one of them would time at least 6.3 ps below its
   flat figure (``col_data[12]``: +153.2 ps against +159.5 ps), and the worst
   would be +107.9 ps on ``scan_in[0]``. The tile's worst path would stay the
   internal one at +19.2 ps. The risk is in the rebuild: the tile's
   constraints drive its layout and its views, so the tile, its views and the
   top must be rebuilt and both levels signed off again. Hold is unchanged,
   because every minimum input delay stays 0.

What was run
------------

- ``make flat-timing`` and ``make flat-paths`` with ``CHECKS_BUILD`` under a
  scratch folder, on the routed netlists and parasitics in ``build/``. The
  new target takes about 30 s in the router's timer for its three sessions.
- ``signoff run --only slack`` on each level, each with its own ``--out``:
  tile +28.6 ps and top +19.9 ps setup at SS, as in ``release_1_1``. Its
  parasitics served the rows above that name sign-off's.
- ``scripts/flat_paths.tcl`` with sign-off's parasitics in the router's
  timer and in OpenROAD. In OpenROAD the flat session's path pass took about
  6 minutes, and its pass over every tile port was stopped after 33 minutes
  without an end, so the port table above comes from the router's timer
  alone. The tile session then stopped on the missing port table, as it
  should.
- ``scripts/flat_timing.tcl`` at SS and FF with a copy of the top's
  constraints whose ``core_clk`` budgets count from
  ``u_results_buffer.read_select_q[3]`` (fix 1).
- ``make flat-paths`` with a missing tile SPEF, and its top session without
  the flat session's table: each stopped with a failure that names the file.

Not checked
-----------

Only setup at SS in ``func`` was broken down. Hold at FF, the typical corner
and ``shift`` were not, apart from the flat check's own figures. Fix 2 was
not tried, because it needs the tile's layout and views rebuilt. The
remaining difference between the two timers inside the tile (+23.8 ps in the
router's timer with sign-off's parasitics, +28.6 ps in OpenROAD) was not
traced further.
