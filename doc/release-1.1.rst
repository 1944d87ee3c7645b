=======================
Kayes-MTE release 1.1
=======================

Release 1.1 is the block's first area and clock recovery. The RTL, the
testbench, the tile's outline and LEF, the pin order and every limit,
margin and target are those of release 1.0. The top's south strip is now
sized for the routed design, the operand branch of the clock tree leads the
mean arrival in finer steps, and both levels limit fanout. The release is
tagged ``v1.1``. A clean ``make signoff`` of commit ``86fa9e8`` (run
``release_1_1``) built both levels from an empty build, wrote the hand-off
views, ran the whole sign-off of each level and then the project's own
checks. The tag's commit holds these notes and the run records, and its
design files equal those of ``86fa9e8``: ``git diff --stat 86fa9e8
v1.1`` lists only documents and run records.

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
     - 31 passed, none failed or open, the tile's run included through
       ``levels``

Every one of the project's own checks passes, the floorplan check on the
routed top included, so the design as a whole is signed off. ``make
signoff`` took 5,004 s and ended with exit status 0 (run record
``runs/release_1_1.rst``).

What changed
============

- The south strip is sized for the routed top, 1.36 times the synthesized
  netlist as measured on release 1.0, at 65% utilization. The rows of tiles
  stand 6.54 um apart instead of 8.03 um, so that the strip grows from 47.0
  to 53.0 um within the same die of 75,614.9 um2. The tile origins move
  accordingly (see the integration notes), and the top's M8 straps follow
  the tile's new landing rows.
- The operand branch of the top's clock tree leads the mean arrival by up to
  31.2 ps at SS, in steps of 2 to 7 ps instead of about 33 ps, which cuts the
  hold buffers on the operand ports.
- Both levels' constraints set a maximum fanout of 44 loads, derived in the
  specification, section *Slew, load and fanout limits*. Sign-off's
  ``electrical`` check now judges fanout.
- ``make growth-report`` and ``make power-classes`` split the top's growth
  after placement by class and region, its clock insertion delay by level,
  the hold requirement of its port paths, and the workload power by cell
  class.
- The testbench is locked with the limits.

Figures against release 1.0
===========================

Release 1.0 figures come from runs ``release_signoff`` and ``release_build``,
release 1.1 figures from ``release_1_1`` and, for the growth report, from
``top_recovery_5``, whose routed layout is the same. The run record
``runs/top_recovery.rst`` gives the causes and the attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Top's cells against the strip's rows, placed and routed
     - 65% +- 5
     - 68.5%, 73.5%
     - 60.6%, 64.6%
   * - Hold buffers at the top
     -
     - 4,236, 265.0 um2
     - 3,935, 243.7 um2
   * - Clock tree cells at the top
     -
     - 699, 163.9 um2
     - 620, 145.9 um2
   * - Top's own cells as routed
     -
     - 51,116
     - 50,719
   * - Setup slack, SS: tile, top, flat
     - 0 at 833 ps
     - +29.4, +27.5, +20.6 ps
     - +28.6, +19.9, +6.2 ps
   * - Hold slack, FF: tile, top, flat
     - 0
     - +7.3, +7.2, +7.2 ps
     - +6.8, +8.5, +5.3 ps
   * - Clock skew at SS: tile, top, flat
     - 50, 70, 120 ps
     - 12.3, 56.0, 53.3 ps
     - 9.6, 55.3, 52.2 ps
   * - Static IR drop, worst rail: tile, top, sum
     - 1.0%, 2.0%, 3.0%
     - 0.62%, 1.80%, 2.42%
     - 0.65%, 1.79%, 2.45%
   * - Power on the workload, TT
     -
     - 107.3 mW
     - 107.9 mW
   * - Top's own power, of it the clock tree
     -
     - 17.28 mW, 4.90 mW
     - 16.85 mW, 4.51 mW
   * - Largest fanout: tile, top
     - 44
     - 47, 41 (not limited)
     - 44, 41
   * - Mutants caught, all and control: tile, top
     - 85%, 70%
     - 96.7%, 85%; 93.3%, 85%
     - the same; a second draw (seed 17) 100%, 80%; 100%, 95%

The die (262.224 x 288.360 um), the tile (53.622 x 51.300 um), the tile's
LEF, the pin order and the sustained MAC utilization of 100% are those of
release 1.0. The committed Liberty views of both levels and the top's LEF
changed with the layout.

The engine draws 0.6 mW more than release 1.0 on the workload. The top's own
cells draw 0.43 mW less, but each tile's rebuilt clock tree has 102 buffers
against 95 and draws 0.06 mW more, 16 times over. The top's setup slack at
sign-off is 7.6 ps lower, on a scan input's path, and flat timing at SS
keeps +6.2 ps.

Open items
==========

- Twelve mutants survive the locked bench at one draw or the other, each
  listed in ``signoff/pending`` with why the bench misses it (run record
  ``runs/mutants_survivors.rst``). Eight are proved unseen at the ports
  under the specified resets and clocks. The others need a cycle-exact check
  after a reset under stall, a job of 32,770 k-steps or more, a slower core
  clock, or a tile-level bench.
- Sign-off's DRC judges a sample of windows. The whole run and two more draws
  (``--seed 2`` and ``--seed 3``) together judged 251 of the top's 783
  windows and found no marker in a judged rule. ASAP7 has no LVS deck here,
  so LVS traces metal and vias to the cells' pins without extracting
  devices.
- Crosstalk is not timed. The router's noise repair is off at the top's
  global route.
- The top's clock tree keeps its depth, about 322 ps at SS to the top's
  registers. The tiles' internal latency and the fanout of 12,096 registers
  set it, and two trials on the tree did not shorten it.
- The Liberty models cannot express the reset pins' 833 ps bound, which
  ignores clock latency. Give ``core_rst_n`` and ``apb_rst_n`` your own
  bound.
- The crossing run with late synchronizer bits runs in the project's
  simulator only, since sign-off's build keeps the RTL synchronizer.
