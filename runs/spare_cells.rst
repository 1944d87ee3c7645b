Spare cells
===========

Release 1.3 had no spare cells at either level, so ``eco1`` had to change the
base layers, and no later fix could be made in metal alone. The placement
stage now adds clusters of spares at both levels (``flow/spares.tcl``, with the
plans ``flow/tile/spares.txt`` and ``flow/top/spares.txt``), and the
floorplan check counts them. The specification, section *Spare cells*, gives
the plan and its reasons.

Runs
----

Two pairs of runs built the tile, its views and the top from the same
synthesized netlists with and without spares, with ``PNR_THREADS=4``. The first
pair (``spare_cells_base``, ``spare_cells``) used the RTL with the change of
``eco1`` in ``rtl/`` and the tile constraints of release 1.3 (tile 10,398
cells, top 31,704 synthesized). The second (``spare_cells_base_2``,
``spare_cells_2``) used the tile's new port budgets (tile 10,392 cells) and
the final form of the placement script. Timing is sign-off's ``slack`` check
(``signoff run ... --only slack``) on each routed level, and skew is ``make
check-skew``. The setup slack of the top's registers, which sets the reach,
was read in OpenSTA at SS from the routed netlist of ``spare_cells_base``, its
SPEF and the flow's written constraints with 5% derates, as ``slack_max`` of
each register's D pin.

The placement step prints each cluster:

.. code-block:: text

   Spares: region sync, 182 registers on apb_clk and core_clk
   Spares: strip grid of 14 x 3 clusters over 260.1 x 51.9 um
   Spares: 15 clusters in the channels
   Spares: sync_0 at (49.7 19.1) um, 27 cells, 2 ties, flops 4 on apb_clk, 3 on core_clk
   Spares: crossbar_1 at (69.6 210.6) um, 27 cells, 2 ties, flops 7 on core_clk
   Spares: 65 clusters, 843 cells

In every run with spares each spare survived every later stage on its
master: 22 in the tile and 843 at the top at ``3_place``, ``4_cts``,
``5_route`` and ``6_final``.

A first try of ``spare_cells_2`` put ``channel_11`` at the centroid of a group
of row launch registers that global placement had left over tile ``r0_c1``.
Legalization moved the cluster and the registers into the channel, and one
register ended 20.2 um from it, so the reach check failed:

.. code-block:: text

   floorplan_check: FAIL spare reach: 12379 registers, the farthest 20.2 um from a cluster, limit 20 um, 1 beyond: g_row_launch\[2\].u_row_launch.q\[17\]$_DFF_P_

Taking the centroid at the nearest point of a row put the cluster in the
channel but left that register 19.6 um away, since it too moved. The script
now takes both such registers and centroids at the nearest point of a row, and
``spare_cells_2`` placed ``channel_11`` at (128.1 78.0) um, with the farthest
register 17.9 um from a cluster.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spare_cells_base``
     - ``spare_cells``
     - ``spare_cells_base_2``
     - ``spare_cells_2``
   * - Tile cells routed, area without taps (um2)
     - 11,711, 1,704.1
     - 11,785, 1,720.1
     - 11,798, 1,717.7
     - 11,787, 1,718.6
   * - Tile utilization placed, routed (without spares)
     - 65.3%, 68.0%
     - 65.4%, 68.7% (65.3%, 68.5%)
     - 65.2%, 68.6%
     - 65.4%, 68.6% (65.2%, 68.5%)
   * - Top cells routed, area without taps (um2)
     - 49,765, 8,335.9
     - 51,609, 8,514.8
     - 50,648, 8,353.7
     - 50,400, 8,457.1
   * - Strip utilization placed, routed (without spares)
     - 60.7%, 64.0%
     - 61.5%, 65.3% (60.6%, 64.4%)
     - 60.6%, 64.1%
     - 61.6%, 64.9% (60.8%, 64.0%)
   * - Tile setup at SS, hold at FF (``func``)
     - +28.6, +6.8 ps
     - +31.4, +5.9 ps
     - +28.6, +6.5 ps
     - +29.3, +5.3 ps
   * - Top setup at SS, hold at FF (``func``)
     - +25.3, +3.2 ps
     - +21.0, +8.0 ps
     - +12.9, +9.0 ps
     - +1.7, +6.4 ps
   * - Skew at SS: tile, top, flat
     - 9.6, 55.0, 53.1 ps
     - 8.7, 60.9, 55.2 ps
     - 13.6, 51.8, 51.8 ps
     - 15.1, 51.7, 46.3 ps
   * - SLVT share: tile, top, hierarchy
     - 16.6%, 4.3%, 14.0%
     - 14.7%, 5.8%, 12.8%
     - 16.0%, 5.6%, 13.8%
     - 13.9%, 3.4%, 11.7%

Timing met at both levels in both modes at SS and FF in every run. No spare
lies on a timed path, and the spare flip-flops see the clock within the spread
of the other registers (at the top 319.7 to 345.4 ps at SS in
``spare_cells_2``, against 197.8 to 347.1 ps). The tile's figures move by a
few ps either way. The top's worst setup path is of one kind in all four
runs: a scan input, with its 583 ps budget, through the delay cells of hold
repair into the scan input of a flop of ``u_job_sync``. With spares it came
out 4.3 ps and 11.2 ps lower, at +1.7 ps in ``spare_cells_2``:

.. code-block:: text

   setup/func/SS  0.001655 ns (at least 0), scan_in[3] to u_job_sync.blocks_done_count[1]$_DFFE_PP_/SI
     0.5831    0.9289 v input external delay
     0.1069    1.0478 v hold17093/Y (HB4xp67_ASAP7_75t_R)
     0.0360    1.0838 v hold18944/Y (BUFx2_ASAP7_75t_R)

The path holds no spare, but the clusters ``apb_0``, ``sync_0`` and ``sync_1``
stand in the same part of the strip, and both pairs lost slack there. This
margin is left open.

The routed tile of the first pair grew by 0.5 point beyond the spares' own
0.1, with more upsized flip-flops and buffers from the repair after the clock
tree and at global route, while both placed tiles held 65.3% without spares.
Two more trials of that tile moved the clusters: blocks of cells 10.8 um wide
in place of 5.4 um gave 68.4% without spares (``spare_cells_wide``), and both
clusters in the core's south-west corner 68.2% (``spare_cells_corner``). In
the second pair the tile with spares came out at 68.5% without them, against
68.6% without spares at all. The repair's growth thus varies by a few tenths
of a point from one placement to the next, and the clusters stay at the
registers that they serve.

The reach
---------

The setup slack of the top's 12,379 registers in ``spare_cells_base`` is at
least 40 ps at all but 36 of them (0.3%): 33 in the update pipe's two FMAs and
3 in the first entry of the operand B buffer. The worst is 18.7 ps, the
median 487.9 ps. A 20 um wire driven by an x1 spare adds 38.8 ps at SS, so the
reach is 20 um. It bounds that wire and not the cost of a change, which run
``spare_reach`` below measures. The farthest register of the top stands 18.1
um from a cluster placed and 17.7 um routed in ``spare_cells``, and 17.9 um in
``spare_cells_2``.

Cost of a change (run ``spare_reach``)
--------------------------------------

A change puts a spare gate into a path. The existing cell then drives a wire
to the spare, the spare adds its own delay and drives a wire back to the
register, so the reach's single wire understates the cost.
``scripts/spare_reach.tcl`` (``make spare-reach``) measures it in the
router's timer on the routed top. It groups the top's registers by their
nearest cluster (the four region pairs, the strip grid and the channels) and
takes five from each group, from the nearest to the farthest, among those
whose D pin a cell of the logic drives. For each it cuts D off its net, puts
the cluster's ``XOR2x1`` between (its B input stays tied low, so it passes A),
estimates every wire from placement and reads the setup slack at D in
``func`` at SS. It then does the same with the cluster's ``INVx1``, puts the
netlist back, checks that the slack has returned, and writes nothing. The
clock tree is propagated, and the 5% derates of the constraints apply.

The run read the routed top that the flow wrote with four ``HB1xp67`` in
every region cluster, with the tile's views of the same build, and took 8 s:

.. code-block:: text

   spare reach: 848 spares in 64 clusters (8 AND2x2, 8 AND4x1, 64 AOI21x1, 88 HB1xp67, 176 INVx1, 64 NAND2x1, 64 NOR2x1, 8 OA211x2, 64 OAI21x1, 168 SDFHx1, 72 TIELOx1, 64 XOR2x1)
   spare reach: 12375 registers timed at D, 656 of them below 100 ps of setup slack
   spare reach: sync     sync_1      XOR2x1    13.8   14.2 HB1xp67     637.4    530.2   107.2  u_issue.kstep_b_q\[386\]$_DFF_P_
   spare reach: update   update_0    XOR2x1    14.4   13.5 AO21x1      605.0    513.7    91.3  u_update_pipe.u_momentum_fma.s3_reverse_difference\[0\]$_DFF_P_
   spare reach: XOR2x1 at 0 to 10 um: 21 samples, cost 37.5 to 82.7 ps, mean 58.0 ps
   spare reach: XOR2x1 at 10 to 15 um: 7 samples, cost 67.6 to 107.2 ps, mean 84.5 ps
   spare reach: XOR2x1 at 15 to 20 um: 2 samples, cost 77.5 to 80.9 ps, mean 79.2 ps
   spare reach: INVx1 at 0 to 10 um: 21 samples, cost 4.3 to 69.9 ps, mean 26.8 ps
   spare reach: INVx1 at 10 to 15 um: 6 samples, cost 25.3 to 70.9 ps, mean 51.4 ps
   spare reach: INVx1 at 15 to 20 um: 3 samples, cost 42.6 to 67.5 ps, mean 51.5 ps
   spare reach: 60 insertions on 30 registers, 0 of them with negative slack after

The columns of a sample line are the group, the cluster, the gate, its
distance from the register and from the driver in um, the driver, the slack
before and after, and the cost in ps. Distances are measured along the routing
grid between cell centres.

.. list-table::
   :header-rows: 1

   * - Distance from spare to register
     - One wire from an ``INVx1`` (reach derivation)
     - ``INVx1`` put in the path
     - ``XOR2x1`` put in the path
   * - up to 10 um
     - 21.2 ps at 10 um
     - 4.3 to 69.9 ps, mean 26.8 ps (21)
     - 37.5 to 82.7 ps, mean 58.0 ps (21)
   * - 10 to 15 um
     -
     - 25.3 to 70.9 ps, mean 51.4 ps (6)
     - 67.6 to 107.2 ps, mean 84.5 ps (7)
   * - 15 to 20 um
     - 38.8 ps at 20 um
     - 42.6 to 67.5 ps, mean 51.5 ps (3)
     - 77.5 to 80.9 ps, mean 79.2 ps (2)

An ``XOR2x1`` within 10 um of the register costs from about what the reach
allows for its full 20 um wire (37.5 ps against 38.8 ps) to twice that, and
the spread at one distance is as wide as the change from near to far. The cost
depends on the driver: the dearest samples are driven by hold delay cells
(``HB1xp67``, ``HB4xp67``), an ``AO21x1`` or a ``NOR2x1``, weak drivers whose
delay grows fast with the added load. With 656 registers of the top below 100
ps, a change cannot be judged from its distance, so the reach stays at 20 um
as the bound on the wire, and the integration notes now ask for every change
to be timed with its spares where they stand before a cluster is chosen, in
place of the rule that a path with 39 ps of slack can take a spare 20 um away.

The target is a report and no gate. It failed as it should on a missing
layout (``make spare-reach TOP_FINAL_DEF=build/mte_top/layout/none.def``):

.. code-block:: text

   spare reach: FAIL, top DEF is missing (build/mte_top/layout/none.def)

A scratch session on the routed database of the same build confirmed the
``dont_touch`` of the spares, which the integration notes now ask an ECO to
clear. Disconnecting ``spare_sync_0_INVx1_0/A`` from its tie net stopped
with error ODB-0370, since the cell is ``dont_touch``, and went through after
``unset_dont_touch`` on that cell and on its tie net ``spare_sync_0_tie_1``.

The counts above agree with the plans: 8 region clusters of 29 cells and 56
small clusters of 11 at the top, 848 in all, where ``spare_cells_2`` had 843
with two ``HB1xp67`` in each region cluster and 15 channel clusters. The 16
delay cells added and the one channel cluster fewer (11 cells) make the
difference. Each tile holds 22, as before. The floorplan check, run by hand on
the same DEF, passed every spare check:

.. code-block:: text

   floorplan_check: PASS spare cells: 848 in 64 clusters (8 AND2x2, 8 AND4x1, 64 AOI21x1, 88 HB1xp67, 176 INVx1, 64 NAND2x1, 64 NOR2x1, 8 OA211x2, 64 OAI21x1, 168 SDFHx1, 72 TIELOx1, 64 XOR2x1), missing: none, wrong: none
   floorplan_check: PASS spare connections: inputs tied low within each cluster, at most 44 on a tie, outputs open, faults: none
   floorplan_check: PASS spare reach: 12379 registers, the farthest 17.9 um from a cluster, limit 20 um, 0 beyond: none

On that build the same check failed ``scan chain ends`` on chains 0, 1, 2, 5
and 6 (first flop 131.0 to 153.5 um from its pin, limit 80 um), which the
spares do not touch.

Checks
------

``make floorplan-check``, ``floorplan-check-final-tile`` and
``floorplan-check-final-top`` passed every spare check on both levels, in
``spare_cells_2``:

.. code-block:: text

   floorplan_check: PASS spare cells: 843 in 65 clusters (8 AND2x2, 8 AND4x1, 65 AOI21x1, 73 HB1xp67, 178 INVx1, 65 NAND2x1, 65 NOR2x1, 8 OA211x2, 65 OAI21x1, 170 SDFHx1, 73 TIELOx1, 65 XOR2x1), missing: none, wrong: none
   floorplan_check: PASS spare connections: inputs tied low within each cluster, at most 44 on a tie, outputs open, faults: none
   floorplan_check: PASS spare clocks: region flops on their region's clocks, 114 others on core_clk, faults: none
   floorplan_check: PASS spare clusters: every spare within 3.8 um of its cluster's centre, limit 10.0 um
   floorplan_check: PASS spare reach: 12379 registers, the farthest 17.9 um from a cluster, limit 20 um, 0 beyond: none

The check failed as it should on both placed levels with their spares taken
out (``make floorplan-check-nospares``) and on the hand-written tile of
``make floorplan-check-bad-spares``:

.. code-block:: text

   floorplan_check: FAIL spare cells: 0 in 0 clusters (none), missing: apb_0 apb_1 sync_0 sync_1 update_0 update_1 crossbar_0 crossbar_1, wrong: none
   floorplan_check: FAIL spare reach: 12379 registers, the farthest inf um from a cluster, limit 20 um, 12379 beyond: ...
   floorplan_check: FAIL spare cells: 21 in 2 clusters (...), missing: none, wrong: accumulate_0 holds 9 cells, not its kind small
   floorplan_check: FAIL spare connections: ..., faults: spare_control_0_INVx1_0/A not tied
   floorplan_check: FAIL spare clocks: ..., faults: control_0 {'clk': 1, 'cell gate_0': 1}, planned {'clk': 2}

The top's check also failed ``scan chain 4 ends`` in all four runs, the last
flop of chain 4 standing 123.2 to 125.6 um from ``scan_out[4]`` against a
limit of 80 um, with and without spares. The spares are not in the chains, so
this comes with the RTL of ``eco1`` and is not mended here.

The equivalence check first stopped on the routed tile, whose four spare
flip-flops counted as added registers (``0 registers missing and 4 added``).
It now takes every ``spare_*`` cell off its copy once it has shown from the
Liberty files that no output of one drives another cell or a port, and it
stops when one does. On a copy of the tile's netlist in which
``spare_control_0_INVx1_0`` drives the output net of ``stall_q`` it stopped
with exit 10 (``spare cell spare_control_0_INVx1_0 drives _01910_, which
other cells or a port use``). With spares, in both runs:

.. code-block:: text

   equivalence: 22 spare cells (spare_*) drive nothing and are taken off the copy
   equivalence: mte_tile PASS
   equivalence: 843 spare cells (spare_*) drive nothing and are taken off the copy
   equivalence: mte_top PASS

In both runs with spares ``make scan-sim SCAN_STAGE=final`` passed through all
8 chains (0 errors in flush, capture and unload), ``make fourstate`` passed
(it simulates the RTL, which the spares do not change), ``make check-vt
VT_STAGE=final`` passed, and ``make check-skew`` passed all 9 runs.

Not checked
-----------

The whole sign-off run, with DRC, LVS, antennas, IR drop and the electrical
checks, was not run with spares, only its ``slack`` check. The figures of the
reach rest on the slack of ``spare_cells_base`` and were not read again on
the second pair.

Run ``spare_reach`` times setup in ``func`` at SS only, with wires estimated
from placement and the new wires unrouted. It did not time hold, FF, ``shift``
or the tile, whose registers are up to 53 um from a cluster, and it took the
first ``XOR2x1`` and ``INVx1`` of each cluster only. Sign-off and the clock
figures were not run again on the top with four delay cells in each region
cluster.
