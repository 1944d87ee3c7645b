=======================
Kayes-MTE release 1.0
=======================

Release 1.0 hands ``mte_top``, with its 16 ``mte_tile`` instances, to chip
integration. It is tagged ``v1.0`` on commit ``42c768d``. A clean
``make signoff`` of that commit (run ``release_signoff``) built both levels
from an empty build, wrote the hand-off views, ran the whole sign-off of
each level and then the project's own checks. The specification and the
interface description define the design, and the integration notes tell you
how to place, time, supply and test the partition.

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

The project's own checks pass except one. On the routed top the floorplan
check finds the south strip at 73.5% of its rows against its bound of 70%.
That miss is listed in ``signoff/pending`` with its cause, so the design as a
whole is not signed off. It is a floorplan margin: the strip routes with no
violation and the top meets timing.

Main figures
============

All figures are from run ``release_signoff`` unless another run is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``mte_tile``
     - ``mte_top``
   * - Setup slack, ``core_clk`` at SS, 0.63 V, 100 C
     - 0 at 833 ps
     - +29.4 ps
     - +27.5 ps, flat +20.6 ps
   * - Hold slack, FF
     - 0
     - +7.3 ps
     - +7.2 ps, flat +7.2 ps
   * - Clock skew at SS, by the project's check
     - 50 ps, 70 ps, 120 ps flat
     - 12.3 ps
     - 56.0 ps, flat 53.3 ps
   * - Static IR drop, worst rail
     - 1.0%, 2.0%, 3.0% in sum
     - 0.62%
     - 1.80%, sum 2.42%
   * - Outline
     - 2,751 um2, 75,615 um2
     - 53.622 x 51.300 um
     - 262.224 x 288.360 um
   * - Cells as routed
     - about 300,000 planned
     - 11,756
     - 51,116 of its own, 239,212 in all
   * - Utilization
     - 68% (tile), 70% (strip)
     - 68.2%
     - strip 68.5% placed, 73.5% routed
   * - Power on the workload, TT
     -
     - 5.63 mW
     - 107.3 mW, tiles included
   * - Sustained MAC utilization, K = 64
     - 95%
     - 100%
     - 100%
   * - Stall freeze and operand broadcast, by the latency simulation
     - 4 and 5 cycles
     -
     - stall 4 cycles, operands 4 and 5 cycles, equal in all 16 tiles

CI took 1,164 s on a clean clone (run ``ci_clean_1``), with the layout flow
of both levels at full size through detailed routing and GDS.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout of the release
commit into ``build/handoff/``, together with ``manifest.csv``, which gives
each file's level, corner, mode, checksum and commit. The LEF and Liberty
views are also committed under ``views/``, and the whole sign-off checked
them against the ones it rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``mte_tile.gds``, ``mte_top.gds`` with the tiles merged
   * - LEF abstracts
     - ``mte_tile.lef`` (M1 to M5), ``mte_top.lef`` (M1 to M9, supply pins on M9)
   * - Liberty, SS 0.63 V 100 C and FF 0.77 V 0 C, modes ``func`` and ``shift``
     - ``LEVEL_MODE_CORNER.lib``, eight files
   * - Routed netlists, without and with supply pins
     - ``LEVEL.v``, ``LEVEL_supply.v``
   * - SPEF, one file for maximum and minimum RC
     - ``LEVEL.spef``
   * - SDC per mode, written from the routed database
     - ``LEVEL_MODE.sdc``
   * - Timing reports per mode and corner
     - ``reports/LEVEL_MODE_CORNER.rpt``
   * - Pin order of the south edge
     - ``mte_top_pin_order.txt``

Open items
==========

- The south strip's utilization after routing is 73.5% against the
  floorplan check's 70% (68.5% placed). Clock buffers, setup repair and 4,236
  hold buffers fill it. Three changes to the top's clock tree and hold repair
  took it from 76.0%, and without any hold buffer it would still stand at
  71.2%. It is listed in ``signoff/pending``.
- The DRC deck runs on sign-off's sample of 157 of the top's 783 windows, and
  ASAP7 has no LVS deck here, so LVS traces metal and vias to the cells' pins
  without extracting devices.
- Crosstalk is not timed. The router's noise repair is off at the top's
  global route, because it buffered nets for edges that no limit asks for.
- The Liberty models cannot express the reset pins' 833 ps bound, which
  ignores clock latency. Give ``core_rst_n`` and ``apb_rst_n`` your own
  bound.
- The crossing run with late synchronizer bits runs in the project's
  simulator only, since sign-off's build keeps the RTL synchronizer.
