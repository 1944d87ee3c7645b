tile_budgets: tile port budgets from flat timing of release 1.3
================================================================

Release 1.3 closes the tile against budgets that were set before the top was
laid out: every input at 50% of the period, every output at 70%, every
minimum at 0. Run ``flat_timing`` found the operand inputs easier than what
the top delivers, by up to 77 ps, and found it in ``func`` at SS only. This
run measured what the top delivers at every tile port in both modes at SS and
FF, set each budget from it with a margin for a new layout, made
``make flat-paths`` fail on a budget that is easier than flat timing, and laid
the tile out once with the new budgets as a trial.

Measurement
-----------

``make flat-paths`` now runs eight sessions in the router's timer on the
flow's parasitics. Four flat sessions (``func`` and ``shift``, SS and FF) time
every pin of every tile, 5,392 in all, for setup and for hold, and keep the
worst tile for each port. Four tile sessions time each port of the tile alone
with ``TILE_SDC`` and compare. The margin of a port is the flat slack less the
slack of the tile alone, and the delivered figure is the external delay at
which the tile alone would see exactly the flat slack. A negative margin
fails. The top of release 1.3 is the ECO's routed top
(``TOP_FINAL_NETLIST`` and ``TOP_FINAL_SPEF`` under ``build/eco1/layout``).
The frozen top of release 1.2 gives the same delivered figure on every port
within 0.1 ps.

With the constraints of release 1.3 (commit ``d6d331e``), the check fails in
all four sessions:

.. code-block:: text

   flat paths: col_data max budget easier than flat timing on 123 of 128 ports, by up to 77.0 ps (col_data[12] in u_tile_r3_c2)
   flat paths: drain_out min budget easier than flat timing on 43 of 64 ports, by up to 12.6 ps (drain_out[28] in u_tile_r0_c1)
   flat paths: fmt_col max budget easier than flat timing on 1 of 1 ports, by up to 21.0 ps (fmt_col in u_tile_r3_c2)
   flat paths: fmt_row max budget easier than flat timing on 1 of 1 ports, by up to 0.9 ps (fmt_row in u_tile_r3_c1)
   flat paths: row_data max budget easier than flat timing on 16 of 64 ports, by up to 72.4 ps (row_data[42] in u_tile_r2_c3)
   flat paths: scan_in max budget easier than flat timing on 1 of 2 ports, by up to 111.7 ps (scan_in[0] in u_tile_r3_c2)
   flat paths: FAIL, 6 budget checks missed in func at slow
   flat paths: drain_out min budget easier than flat timing on 33 of 64 ports, by up to 7.2 ps (drain_out[63] in u_tile_r0_c2)
   flat paths: FAIL, 1 budget checks missed in func at fast
   flat paths: scan_en max budget easier than flat timing on 1 of 1 ports, by up to 1038.5 ps (scan_en in u_tile_r2_c0)
   flat paths: FAIL, 2 budget checks missed in shift at slow
   flat paths: scan_en max budget easier than flat timing on 1 of 1 ports, by up to 516.1 ps (scan_en in u_tile_r3_c2)
   flat paths: FAIL, 2 budget checks missed in shift at fast

Besides the operand buses, two faults were new. The drain collector clocks
about 41 ps later than the tiles of row 0 at SS, so its hold needs
``drain_out`` held 12.6 ps longer than a minimum of 0 asks. In ``shift``,
``scan_en`` comes from the top's pin with its 5 ns budget and through the
top's own buffer tree, and it arrives 6,038.5 ps after the tile's mean clock
arrival against a tile budget of 5 ns.

Budgets
-------

The margin is 70.1 ps for setup and 22.2 ps (SS) or 16.3 ps (FF) for hold,
and the specification derives it (*Kayes-MTE specification*, section *Tile
port budgets*). Its terms were measured here:

- the top's clock tree: the clock reaches the 16 tile clock pins between
  198.8 and 215.4 ps at SS (16.6 ps) and between 119.6 and 131.9 ps at FF
  (12.2 ps), flat, with the derates;
- the tile's own layout: with the trial tile below in place of the release
  1.3 tile, in the same top, the worst delivered figure of a group that the
  top drives or captures moved by at most +4.8 ps for setup (``ctl_last``,
  SS), and by -5.6 ps at SS and -4.1 ps at FF for hold (``drain_out``).
  ``drain_in``, driven by the tile to the north, which changed as well, moved
  by +61.3 ps to 211.1 ps, against its 416.5 ps share;
- the top's routes: the seven repeater stages on ``col_data[12]`` into tile
  r3_c2 take 41.8 to 73.1 ps at SS, with a median of 48.7 ps.

Every budget and its delivered figure is in the specification's table. With
the new constraints the check passes in all four sessions. In ``func`` at SS
(excerpt):

.. code-block:: text

   flat paths: group            ports  way    budget  flat gives   margin  least margin at
   flat paths: col_data           128  max     580.0       493.5    +86.5  col_data[12] in u_tile_r3_c2
   flat paths: col_data           128  min      -5.0        43.4    +48.4  col_data[88] in u_tile_r0_c0
   flat paths: drain_out           64  min     -35.0       -12.6    +22.4  drain_out[28] in u_tile_r0_c1
   flat paths: row_data            64  max     580.0       488.9    +91.1  row_data[42] in u_tile_r2_c3
   flat paths: rst_n                1  max     420.0       349.1    +70.9  rst_n in u_tile_r3_c2
   flat paths: scan_in              2  max     600.0       528.2    +71.8  scan_in[0] in u_tile_r3_c2
   flat paths: PASS in func at slow, no tile port budget easier than flat timing

The least margins are 70.9 ps (``rst_n`` of r3_c2, SS) for setup and
16.4 ps (``col_data[74]`` of r0_c1, FF) for hold. The whole check takes 21 to 26 s, with
four sessions at a time, so it is now part of ``make checks``.

The check was seen to fail on bad inputs: ``make flat-paths-bad`` (the
operand buses back at half the period, in ``checks-bad``), a missing tile
SPEF, tile constraints without a budget on ``stall_in`` ("stall_in (max) is
timed flat but not in the tile alone") and a flat table with one slack
written as ``12,5`` ("unparsed line in flat_ports_func_fast.tsv").

Synthesis
---------

The tile's synthesis reads its constraints, and the operand budget changes
the sizing stage and nothing before it. At 565 ps, the derived figure, and at
570 ps it gave 10,504 cells and 1,454.7 um2, and the floorplan stopped:
"tile outline 53.730 x 51.840 um differs from the frozen 53.622 x 51.300 um".
Other operand budgets, with every other budget as now:

=============  =========  =========
operand max    cells      area
=============  =========  =========
420 to 500 ps  10,398     1,446.5 um2 (release 1.3)
540, 560 ps    10,365     1,443.6 um2
565, 570 ps    10,504     1,454.7 um2
580 ps         10,392     1,445.9 um2
600 ps         10,399     1,445.3 um2
=============  =========  =========

No other budget changed the netlist. The operand buses take 580 ps, whose
netlist fits the frozen outline. Note that the next change to the tile's RTL
or to its synthesis draws again.

Trial layout
------------

The tile was laid out in a build of its own with ``PNR_THREADS=4`` (55 s from
synthesis to the final database). A control layout took the release 1.3
netlist and constraints through the same flow. Both include the spare cells
that the working tree's flow adds, so the control, and not release 1.3,
shows what the new budgets change. Each was timed in the router's timer on
its own parasitics:

==========================  ===============  ===============  ===================
figure                      release 1.3      control          trial
==========================  ===============  ===============  ===================
budgets                     release 1.3      release 1.3      new
synthesized cells           10,398           10,398           10,392
routed cells                11,711           11,785           11,787
hold buffers                505              506              586
utilization                 68.02%           68.65%           68.59%
mean clock arrival, SS/FF   140.6, 82.9 ps   144.6, 84.8 ps   138.7, 81.9 ps
setup, ``func`` at SS       +19.2 ps         +23.2 ps         +19.2 ps
hold at FF                  +6.8 ps          +5.9 ps          +5.6 ps
setup, ``shift`` at SS      +2,826.9 ps      +2,794.1 ps      +2,702.3 ps
==========================  ===============  ===============  ===================

The trial's worst setup path is now ``drain_out[22]``, and its worst hold
path ``drain_out[58]``. The -35 ps minimum on ``drain_out`` added hold
buffers there, which lengthen the same path against its 70% share. Inside the
tile the trial keeps +22.9 ps of setup and +7.1 ps of hold. Its router and
DRC reports are clean. The release 1.3 tile timed with the new budgets misses
hold at FF by 4.3 ps on a port, so the new budgets need the new layout. The
trial, placed in the top of release 1.3, passes ``make flat-paths`` in all
four sessions.

Hold margin against a new top
-----------------------------

The first layout of release 2.0 (this tile with its spare cells, and a new
top with ``eco1`` and spare cells) failed ``make flat-paths`` in ``func`` and
``shift`` at SS:

.. code-block:: text

   flat paths: drain_out           64  min     -35.0       -41.0     -6.0  drain_out[29] in u_tile_r0_c1, EASIER
   flat paths: drain_out min budget easier than flat timing on 6 of 64 ports, by up to 6.0 ps (drain_out[29] in u_tile_r0_c1)
   flat paths: FAIL, 1 budget checks missed in func at slow

The flat hold slack of that path is +80.4 ps, so the layout works, but the
tile's budget promised less than the new top needs. The hold margin's clock
term was the spread among the 16 tile clock pins, and a hold path to or from
the top has a top register at its other end, whose clock a new tree can move
against the tile. To measure the moves, ``make flat-paths`` ran on four
pairs of tile and top: release 1.3 in both levels, the trial tile in the
release 1.3 top, the trial tile in the trial top, and the release 1.3 tile
in the trial top. A session of the router's timer then read, for every tile
port, the clock arrival of the top register at the far end of its worst path
against the mean arrival of that tile's registers (midway between early and
late, as the budgets count). Worst delivered figure of each group, release 1.3
against the trial pair, ``func`` (``shift`` gives the same figures):

================  =================  ================  ================
group             max at SS          min at SS         min at FF
================  =================  ================  ================
``col_data``      493.5 to 509.4     43.4 to 58.0      11.4 to 23.0
``row_data``      488.9 to 507.3     89.4 to 134.7     30.1 to 56.5
``ctl_*``         386.8 to 347.3     54.7 to 96.9      13.4 to 34.5
``fmt_*``         437.5 to 411.9     84.0 to 107.7     42.4 to 50.8
``stall_in``      376.8 to 417.7     85.2 to 148.0     37.8 to 68.8
``rst_n``         349.1 to 360.4     106.1 to 116.7    48.4 to 56.7
``drain_in``      149.8 to 213.4     70.9 to 99.4      35.3 to 51.8
``scan_in``       528.2 to 488.3     131.6 to 134.0    67.5 to 68.6
``drain_out``     222.2 to 299.2     -12.6 to -41.0    -7.2 to -20.3
``scan_out``      502.5 to 437.4     97.5 to 30.3      47.0 to 18.1
================  =================  ================  ================

Every input minimum moved up, because the launch registers of every input
group came to clock later against their tiles. Only the outputs lost hold.
The drain collector's ``beat_data_q[93]`` clocks 20.7 ps after the mean
arrival of tile r0_c1 at SS, where in release 1.3 the worst drain path ended
at ``beat_data_q[92]``, 4.7 ps before it. Over all ports, the largest move
of a top register against its tile that hurts hold is 27.3 ps at SS and
12.8 ps at FF, both on ``drain_out``. The tile's own part, with the trial
tile in the release 1.3 top, stays 5.6 ps and 4.1 ps. ``scan_en`` in
``shift`` moved by +86.3 ps at SS to 6,124.8 ps against its 7 ns.

The hold margin now takes the register move as its clock term: 27.3 + 5.6 =
32.9 ps at SS and 12.8 + 4.1 = 16.9 ps at FF. Only two minimums change:
``col_data`` from -5 to -10 ps (11.4 ps at FF, less 16.9 ps) and
``drain_out`` from -35 to -50 ps (-12.6 ps at SS, less 32.9 ps). The top's
tree is built to a skew bound of 50 ps, and a register allowed to move that
far less its present offset would give ``drain_out`` -75 ps, ``col_data``
-25 ps and -10 or -15 ps on ``ctl_*``, ``fmt_*``, ``stall_in`` and
``scan_out``. A tile laid out with those budgets missed hold on
``drain_out`` (below).

With the new constraints, ``make flat-paths`` on the trial pair passes in all
four sessions, and with the new tile below in the trial top as well. Least
margins on the trial pair:

.. code-block:: text

   flat paths: drain_out           64  min     -50.0       -41.0     +9.0  drain_out[29] in u_tile_r0_c1
   flat paths: stall_in             1  max     450.0       417.7    +32.3  stall_in in u_tile_r3_c2
   flat paths: PASS in func at slow, no tile port budget easier than flat timing

With the new tile in the trial top, ``drain_out`` keeps +4.4 ps at SS. The
release 1.3 tile in the trial top gives -45.1 ps at SS (``drain_out[20]``),
a move of 32.5 ps by the new top alone, which the new minimum covers by
4.9 ps. The setup margin was left at 70.1 ps. Its largest use in the trial was
``stall_in`` (+40.9 ps), which came from the route, since the stall
replica's clock moved earlier against its tile.

Each tile was laid out in a build of its own from synthesis with
``PNR_THREADS=4`` (synthesis gave 10,392 cells each time). Setup and hold
are the flow's final report, and the last three rows a session of the
router's timer with ``constraints/mte_tile.sdc`` on each tile's own
parasitics. Utilization is that of ``scripts/floorplan_check.py`` on the
final DEF.

=====================================  ==============  ==============  ==============
figure                                 trial           -75 ps          new
=====================================  ==============  ==============  ==============
``drain_out`` minimum                  -35 ps          -75 ps          -50 ps
hold buffers                           586             854             720
routed cells                           11,787          12,047          11,942
utilization                            68.6%           69.5%           69.0%
setup, flow                            +22.9 ps        +10.8 ps        +19.4 ps
hold, flow                             +5.5 ps         -25.1 ps        +1.5 ps
setup, ``func`` at SS                  +22.9 ps        not timed       +22.5 ps
hold, ``func`` and ``shift`` at FF     +1.6 ps         not timed       +5.7 ps
setup, ``shift`` at SS                 +2,702.4 ps     not timed       +2,702.9 ps
=====================================  ==============  ==============  ==============

The trial's last three rows are with the new constraints too. At -75 ps the
hold repair stopped on ``drain_out[13]`` ("Unable to repair all hold checks
within margin") and gave back what setup could not pay for, because
``drain_out`` also has to leave by its 70% share. The flow's worst hold path
of the new tile is ``drain_out[28]`` at FF (+1.5 ps, below the flow's own
6 ps margin), and the session's is ``row_input_q[41]`` (+5.7 ps). The
router reported no DRC.

The margin rests on one new top. A top whose tree puts the drain collector
more than 31.8 ps later against the tiles of row 0 than release 1.3 does
must pad the drain routes itself, and the check will show it. Sign-off did
not run on the new tile, no views were written for it and no top was built
on it.

Not checked
-----------

Sign-off's configuration reads ``build/``, so it did not run on the trial,
and its figures for release 1.3 (+28.6 ps setup at SS, +6.8 ps hold at FF, in
OpenROAD on its own extraction) have no trial counterpart. The trial's views
were not written and no top was built on them. ``make timing-final-tile``
at FF stops on the final SDC that the flow writes, whose
``set_driving_cell`` names the SS library, so the figures above come from
sessions of the project's own. The typical corner and crosstalk were not
timed.
