top_clock_gates: an operand branch of the top's clock tree
===========================================================

The routed top in the working build (the top of the second whole run, judged
again in ``top_signoff_3``) held 7,077 hold buffers (instances named
``hold*``), which took the south strip from 68.5% of its rows placed to 76.0%
routed, against the floorplan check's 70%. They had been put down to gated
clock branches that arrive late against the free branch. This run measured the
branches, found a different cause, and gives the operand path its own branch
of the tree, led ahead of the mean arrival.

Measurement
-----------

``make clock-branches`` (``scripts/clock_branches.tcl``, with
``scripts/branches.mk`` included) loads the routed database with one corner and
its SPEF, and reports each branch of ``core_clk``: the free branch, the 37
``mte_clock_gate`` instances and the 16 tile clock pins, each tile counted at
its pin plus the tile's mean internal latency that ``make check-skew`` measured
(146.8 ps at SS, 85.6 ps at FF). It then follows every hold buffer to the pins
it delays and names the start of the worst hold path there. On the working
build, at SS::

    branch                                                sinks     min    mean  median     max gate_clk gate_delay gate_to_mid max_reach spread_x spread_y
    free                                                   3343   330.2   342.5   343.6   352.6       -       -       -       -   218.2    62.1
    g_slice\[3\].u_crossbar_slice.u_run_gate.u_cell         197   333.1   345.3   345.9   349.3   201.9    22.8    75.7   137.3    61.3   179.3
    u_issue.u_load_gate.u_cell                             1027   339.9   343.2   343.2   345.2   225.3    21.2     2.3    63.8    92.6    35.4
    u_opb_buffer.g_entry\[0\].u_clock_gate.u_cell           512   344.1   348.2   348.0   351.3   247.8    22.3     2.0    63.3    89.1    24.6
    u_results_buffer.g_entry\[0\].u_clock_gate.u_cell       256   335.6   340.3   340.6   344.4   238.3    25.4     2.2    62.4   102.4    27.8

The 37 gated branches arrive with the free one. Their means lie between 337.1
and 353.4 ps at SS against the free branch's 342.5 ps, and between 207.1 and
215.5 ps at FF against 212.5 ps. The tree builder counts each gate's own delay
(20 to 27 ps at SS) in its balance, and every gate stands within 7 um of the
middle of its registers, but for three crossbar slices and three row
launches whose registers run up the channels (14 to 76 um). Clock arrivals at
the clock tree stage, on placement estimates, showed the same picture within
8 ps.

Cause
-----

The hold buffers sort by where their paths start (SS, working build)::

    branches:   5358 feeding gated flop data input
    branches:   3431 feeding gated flop data input, from port
    branches:   1326 feeding gated flop data input, from gated flop
    branches:    580 feeding gated flop data input, from tile

Of the 3,431 behind ports, 3,253 sit on ``opb_data`` into the two operand B
entries (1,024 registers, about three buffers each). A port path shares no
clock path with its register, so its hold check pays the 5% derates on the
whole insertion delay, early on the mean arrival that the port budget counts
from and late on the register, on top of the 10 ps uncertainty and the
repair's 10 ps margin. At SS, with some 370 ps of insertion delay, the path
from ``opb_data[85]`` into entry 1 needed 76 ps of data delay and had 32 ps,
one input buffer. The operand A entries take their ports through a fanout
buffer as well and needed few. Before repair, at the clock tree stage::

    slow ports->opb          1024 endpoints, worst  -48.9, 10%  -45.8, median  -26.1, under 10 ps  1024
    fast ports->opb          1024 endpoints, worst  -38.4, 10%  -35.5, median  -25.3, under 10 ps  1024
    fast opb/opa->issue      1024 endpoints, worst    6.9, 10%   12.4, median   18.0, under 10 ps    28
    fast issue->slice         784 endpoints, worst    2.1, 10%   11.7, median   31.7, under 10 ps    62
    fast slice->launch        788 endpoints, worst    4.9, 10%   10.8, median   23.3, under 10 ps    55
    fast launch->tiles       3136 endpoints, worst   55.9, 10%   95.5, median  166.6, under 10 ps     0

So the gated branches are not late. The buffers come from the port budget's
derates on registers clocked at the mean, and the registers that capture the
operand ports happen to be gated. The register stages behind them (the
operand entries, ``u_issue``, the crossbar slices and the row and column
launches) pass the operands on through short paths with 10 to 30 ps of hold to
spare at FF, while the tile inputs at the end of that path have 56 ps.

Fix
---

The tree now gives the operand path a branch of its own and sets its lead:

- ``flow/top/cts.tcl``, before the tree is built, follows ``opa_data`` and
  ``opb_data`` forward one register stage at a time up to the tile inputs, and
  puts the 18 clock gates whose registers are mostly on that path behind one
  buffer (``operand_clock_root``). The tree builder balances them with one
  another below that buffer, and copies it once, for six gates that stand in
  the channels.
- ``flow/top/post_cts.tcl`` moves that buffer up the tree until the median
  port path meets hold with the 10 ps margin, then gives back the overshoot in
  steps of a delay buffer (BUFx4 in SLVT, LVT, then RVT) while the median still
  meets it. It then adds steps while the registers at ports lead the mean by
  more than three quarters of the 5% of the period that sign-off allows, or the
  registers' own skew at SS exceeds 60 ps of the top's 70 ps budget. The
  constraints are read again at every step, so that the port budgets follow the
  mean that the lead moves.
- ``flow/top/global_route.tcl`` leaves the outputs to the func repair, which
  checks the same hold there. With the lead, its shift repair padded the
  chain tails on ``scan_out[2]`` to ``scan_out[7]`` 22 to 26 ps past their func
  budget.

The clock tree step reported::

    Operand branch: 2 levels up, port paths median 39.3 ps, worst 16.2 ps, tile inputs worst -27.2 ps, 220 short of 10 ps
    Operand branch: 2 levels up, 3 delay steps, port paths median 14.6 ps, worst -15.8 ps, tile inputs worst 13.1 ps, 645 short of 10 ps
    Operand branch: slow, port registers lead the mean by up to 30.7 ps against 31.2 ps, register skew 57.6 ps against 60.0 ps
    Operand branch: fast, port registers lead the mean by up to 27.5 ps against 31.2 ps, register skew 48.6 ps against 60.0 ps
    Operand branch: 2 levels up and 3 delay steps

The skew budgets bind before the port paths are all met. Led without them
(``top_clock_gates_3``) the branch took the hold buffers to 2,992 and the strip
to 73.3%, but the top's skew came to 74.7 ps at SS and the operand B registers
stood 37.8 ps before the mean, against 41.65 ps.

Runs
----

Every run started from the working build's placement (whose grid still has
the 14-row via stacks that ``top_drc_m6`` capped), on 4 threads,
with the routed tile's views. ``top_clock_gates_base`` repeated the working
build's clock tree and global route there and inserted the same 4,054, 346,
2,456 and 302 hold buffers. Ideas were judged at the clock tree or global
route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Result
   * - top_clock_gates_1
     - four of the five operand entry gates moved up alone, 3 buffers
     - 4,283 in the first repair (4,054)
     - 2,227 moved to the entries' step into ``u_issue``
   * - top_clock_gates_2
     - every gate on the operand path moved up on its own
     - 5,785
     - gates one buffer step apart, setup -0.3 ps
   * - top_clock_gates_3
     - operand branch, lead set by the port paths alone
     - 2,992
     - top skew 74.7 ps at SS, over 70
   * - top_clock_gates
     - operand branch within the skew budgets
     - 3,701
     - strip 74.3%, sign-off passes

``top_clock_gates`` was routed to the merged GDS (clock tree and global route
in 3 min 17 s, detailed route to the final database in 50 s, GDS in 24 s) with
no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - working build
     - top_clock_gates
   * - Hold buffers
     - 7,077
     - 3,701
   * - into gated flops' data pins (from ports, gated flops, tiles)
     - 5,358 (3,431, 1,326, 580)
     - 2,667 (1,239, 1,104, 305)
   * - into free flops' data pins
     - 408
     - 289
   * - into scan inputs, free and gated
     - 252, 199
     - 175, 189
   * - into tile inputs, output ports
     - 0, 0
     - 41, 0
   * - inside paths, to several kinds, scan enables
     - 843, 12, 5
     - 320, 16, 4
   * - Operand branch, SS (range of branch means)
     - 341.2 to 353.4 ps
     - 292.6 to 302.9 ps
   * - Other branches and tile entries, SS
     - 337.1 to 355.3 ps
     - 317.5 to 345.1 ps
   * - Free branch, SS / FF (mean)
     - 342.5 / 212.5 ps
     - 326.2 / 195.3 ps
   * - Operand branch, FF (range of branch means)
     - 209.2 to 215.5 ps
     - 162.4 to 171.0 ps
   * - Other branches and tile entries, FF
     - 207.1 to 216.8 ps
     - 186.5 to 205.2 ps
   * - Skew, top scope, SS / TT / FF (limit 70 ps)
     - 27.0 / 19.6 / 16.6 ps
     - 57.5 / 48.5 / 46.7 ps
   * - Skew, flat, SS / TT / FF (limit 120 ps)
     - 36.7 / 27.6 / 21.9 ps
     - 55.9 / 47.7 / 45.5 ps
   * - Top cells, area of cells and taps
     - 65,265, 9,068.7 um2
     - 62,764, 8,869.5 um2
   * - Hold buffers, clock buffers, long-wire buffers (area)
     - 591.8, 143.2, 129.4 um2
     - 297.0, 152.5, 273.6 um2
   * - Strip utilization, placed / routed
     - 68.5% / 76.0%
     - 68.5% / 74.3%
   * - WNS / hold WNS, flow's final report
     - +8.1 / +3.3 ps
     - +19.3 / +9.8 ps
   * - Wire, detailed route
     - 516.3 mm
     - 546.5 mm
   * - Sign-off setup SS, hold FF
     - +15.2 ps, +5.9 ps (top_signoff_3)
     - +20.7 ps, +9.5 ps
   * - Sign-off port registers from the mean, SS (limit 41.65 ps)
     - not kept
     - 29.7 ps

The branch figures come from ``make clock-branches`` and the skew figures
from ``scripts/check_skew.tcl`` at each corner on this build's routed netlist
and SPEF, with the tile's mean latency from the working build's tile scope.
The strip figures are the floorplan check's on each final DEF.

The strip stays over 70%. The hold buffers now take 297 um2 of the strip's
11,936.9 um2 of rows, and without any the routed top would still stand at
71.8%: the tree's buffers (152.5 um2) and the buffers that global route's
repair puts on long wires (273.6 um2, 129.4 before) grow the strip by 3.6
points between them. Those long-wire buffers sit behind the repair's own
rebuffered nets, and their count swings by about 100 um2 between runs with the
same placement, depending on how the setup repair at the clock tree went. The
extra 30 mm of wire comes with them.

Sign-off
--------

``signoff run build/cts_h/signoff/mte_top.toml --only slack,clocks,electrical``
on 4 cores, with a copy of the top's configuration that names this build's
DEF, netlist and GDS::

    PASS  electrical   13 of 13 items passed, 391 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  clocks       16 of 16 items passed, 1690 s
    figures: period_ns=0.833 setup_slack_ns=0.020689 hold_slack_ns=0.00949

The clocks check put the operand B registers furthest from the mean::

    port_skew/func/SS/core_clk | 0.029725 ns (at most 0.04165), u_opb_buffer.g_entry[1].value_q[250]$_DFF_P_/CLK at 0.2852, mean 0.3149
    port_skew/func/FF/core_clk | 0.027392 ns (at most 0.04165), u_opb_buffer.g_entry[1].value_q[250]$_DFF_P_/CLK at 0.1575, mean 0.1849

It took 28 min 12 s. The clock tree and global route were run once more with
the committed scripts and wrote the same databases.

Not checked
-----------

DRC, LVS, IR drop, crossings and the other sign-off groups were not run, and
the grid is the working build's, before ``top_drc_m6``. Neither the scan
simulation, flat timing, the equivalence checker nor a build from the floorplan
was run on this layout. The operand branch now clocks the registers that
feed the tiles about 30 ps earlier, which the tile inputs took up from their
56 ps of hold at FF with 41 hold buffers. The tiles' views were not rebuilt.

top_strip_3: hold on delay cells, no noise cures at global route
================================================================

This run starts from a new floorplan and placement with the committed
scripts, on the grid whose M5-to-M8 stacks are capped at six rows, so its
figures are on the current grid. The placed strip stands at 68.5%, as before.
Two changes were each measured on their own at global route, on that placement
and the same clock tree (the operand branch 3 levels up with 4 delay steps,
register skew 58.5 ps at SS and 42.5 ps at FF on placement estimates), on 3
threads each. The pair was then routed to GDS on 6 threads.

Hold repair on delay cells
--------------------------

Hold repair had built its buffers from ``BUFx2`` and ``BUFx4`` (4,470 of
them, 379.4 um2, on this placement). The platform's delay cells
``HB1xp67`` to ``HB4xp67`` give more delay for their area, but the flow bars
every ``xp`` cell. ``flow/top/hold_cells.tcl`` now frees the RVT and LVT delay
cells for each hold repair alone and bars them again after it. The clock tree
hook and the global route hook split each repair into setup and then hold.
The flow's own repair at global route, which set the barred list again just
before it ran, is skipped (``SKIP_INCREMENTAL_REPAIR``), and the global route
hook runs the same steps in func in its place. ``HOLD_SLACK_MARGIN`` stays at
10 ps and the constraints are unchanged.

In ``top_strip_3_hold`` this cut the hold area by 31% (379.4 to 261.7 um2)
but the count by 7% (4,470 to 4,176), since most ends need the delay of a
single cell. In ``top_strip_3`` hold repair placed 4,177 delay cells (3,505 of
them ``HB1xp67``) and 59 plain buffers, the latter in the setup repairs, which
also mend a few hold ends with the delay cells barred.

Global route's long-wire buffers
--------------------------------

The buffers named ``load_slew`` and ``max_length`` were counted in each stage's
database. Placement left 158 of them (11.6 um2), 141 stood after the clock
tree stage (13.2 um2), and global route's ``repair_design`` added the rest.
On this placement it counted 667 long wires and 1,255 nets into or over the
tiles that it wanted to give sharper edges, and inserted 1,232 buffers in
1,153 nets. With the delay cells the same step counted 1,329 long wires and
2,176 nets, and inserted 2,787 buffers. The repaired nets are driven by the
placement's buffer trees (693 of 1,240 buffers), scan flops (287) and
inverters (154). Of the buffers, 241 drive tile pins, and 802 stand in the
channels rather than in the strip's rows. These are the router's noise cures.
Without a timing aim they give every net into a tile, or routed over one,
sharper edges than its slew limit asks, and the long wires that the repair
counted go with them. Placement, which cannot see which nets will cross the
tiles, found only 67 long wires and 2 such nets. With the cures turned off
(``tools/top_noise.tcl``) the same repair on the same routes changed no cell
and inserted no buffer.

No net breaks a slew, capacitance or length limit on the global routes, so
the estimates at placement are not at fault, and no repair step runs twice.
The count swings with the global route. The first routes took 607 mm with the
plain hold buffers and 641 mm with the delay cells, and with 34 mm more wire
the cures found twice as many nets. The cures also size down the
placement's buffers that they relieve (161 um2 in the run with delay cells), so
their net cost was about 100 um2. Sign-off checks slew, capacitance and fanout
and times no crosstalk, and no limit of the project asks for the sharper
edges. Coupling on the top's M6 and M7 wires over the tiles is therefore not
checked by anything.

Runs
----

Each figure is taken at global route from the flow's log and the floorplan
check on that stage's DEF. Long-wire buffers are those named ``load_slew`` and
``max_length``, with those left from placement and the clock tree included.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Long-wire buffers
     - Placement's buffers
     - Strip at global route
     - WNS / hold WNS
   * - top_strip_3_base, committed flow
     - 4,470, 379.4 um2
     - 1,381, 131.0 um2
     - 1,286.9 um2
     - 74.3%
     - +10.5 / +10.1 ps
   * - top_strip_3_hold, delay cells
     - 4,176, 261.7 um2
     - 2,992, 286.8 um2
     - 1,238.4 um2
     - 74.3%
     - +17.0 / +9.6 ps
   * - top_strip_3_noise, no noise cures
     - 4,514, 383.1 um2
     - 141, 13.1 um2
     - 1,336.5 um2
     - 73.8%
     - +8.9 / +10.1 ps
   * - top_strip_3, both
     - 4,236, 265.0 um2
     - 175, 15.4 um2
     - 1,398.0 um2
     - 73.5%
     - +15.4 / +9.6 ps

Neither change did much alone. The delay cells saved 117.7 um2 of hold
buffers, but in that run the first routes were 34 mm longer and the cures'
buffers grew by 155.8 um2. Without the cures the placement's buffers keep the
49.6 um2 that the cures had sized off them, so that turning the cures off alone
saved 63.8 um2. With both changes the setup repair at the
clock tree stage also rebuffered 61.5 um2 more than with plain hold buffers,
behind the shift repair that took the delay cells first (setup WNS there
+14.4 ps against +9.6 ps). The pair saves 99.9 um2 (8,867.9 to 8,768.0 um2).

``top_strip_3`` was routed to the merged GDS (clock tree and global route in
2 min 9 s, detailed route to the final database in 52 s, GDS in 21 s) with no
router violation and 540.6 mm of wire. The final database holds the same
cells as global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_strip_3_base
     - top_strip_3
   * - Hold buffers, global route
     - 4,470, 379.4 um2
     - 4,236, 265.0 um2
   * - Long-wire buffers
     - 131.0 um2
     - 15.4 um2
   * - Top cells, area of cells and taps
     - 8,867.9 um2
     - 60,974, 8,768.0 um2
   * - Strip utilization, placed / global route / routed
     - 68.5% / 74.3% / not routed
     - 68.5% / 73.5% / 73.5%
   * - WNS, flow's final report
     - not routed
     - +20.6 ps
   * - Sign-off setup SS, hold FF
     - not run
     - +27.5 ps, +7.2 ps
   * - Sign-off port registers from the mean, SS (limit 41.65 ps)
     - not run
     - 21.8 ps
   * - Sign-off worst slew, SS (limit 320 ps)
     - not run
     - 229 ps, at ``rebuffer1803/A``

The strip stays over 70%. After placement it gains 587.7 um2: the hold
buffers take 265.0 um2, the clock tree 162.5 um2, the setup repair's growth of
the placement's buffers 107.0 um2, and sizing of logic 47.8 um2. Without any
hold buffer the routed strip would stand at 71.2%.

Sign-off
--------

``signoff run build/cts2_h/signoff/mte_top.toml --only slack,clocks,electrical
-j 4``, with a copy of the top's configuration that names this run's DEF,
netlist and GDS::

    PASS  electrical   13 of 13 items passed, 417 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  clocks       16 of 16 items passed, 1962 s
    figures: period_ns=0.833 setup_slack_ns=0.02747 hold_slack_ns=0.007249

The electrical check had no objection to the delay cells. Its worst slew and
load are on the placement's buffers, and the clocks check put an operand A
register furthest from the mean::

    slew/func/SS 0 pins over; worst rebuffer1803/A 0.229 ns (at most 0.32)
    capacitance/func/SS 0 pins over; worst rebuffer3501/Y 8.855 fF (at most 23.04)
    port_skew/func/SS/core_clk | 0.021836 ns (at most 0.04165), u_opa_buffer.g_entry[1].value_q[75]$_DFF_P_/CLK at 0.2894, mean 0.3113

Hold at FF came to +7.2 ps (+24.0 ps at SS), against +9.5 ps in
``top_clock_gates``. Both lie below the 10 ps that the repair aims for on the
flow's estimates. Sign-off gives a clock skew of 51.7 ps and a clock slew of
25.9 ps at TT.

Not checked
-----------

DRC, LVS, IR drop, crossings and the other sign-off groups were not run on
this layout, nor were the scan simulation, flat timing and the equivalence
checker. The floorplan check was run on the final DEF and fails on the strip
alone. The base run and the two single changes were not routed. The main build was not rebuilt with the
committed scripts, and the tiles' views were not rebuilt. Crosstalk on the
top's wires over the tiles is not timed by sign-off and was not estimated
here. The variants ran two at a time on 3 threads each, and the run that was
routed ran on 6.
