=======================
Kayes-MTE release 3.0
=======================

Release 3.0 lays the top level out anew from ``rtl/``, which holds two
changes against release 2.1. ``BLOCKS_DONE`` now counts every block whose
last beat transferred up to the first ``core_clk`` edge at which the internal
reset is asserted, and after a ``START`` that a core reset made lost it reads
0 until the next job starts. The register ``flush_done``, which release 2.1
added to the routed top as the metal-only ECO ``eco2``, is part of the RTL
with the same function. The tile is that of release 2.0, rebuilt byte for
byte, and the top keeps its outline, tile array, pins, LEF and pin order.

The release is tagged ``v3.0``. A clean ``make signoff`` of commit
``e7789dc`` (run ``release_3_0``) built both levels from an empty build,
wrote the hand-off views, ran the whole sign-off of ``mte_tile`` and
``mte_top``, and then the project's own checks. The tag's commit holds these
notes and the run records, and its design files equal those of
``e7789dc``.

Verdict
=======

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Checks
   * - ``mte_tile``
     - SIGNOFF PASS
     - 29 passed, none failed or open
   * - ``mte_top``
     - SIGNOFF PASS
     - 32 passed, none failed or open: the tile's run included through
       ``levels``, the three faults caught by the bench, views equal to the
       rebuilt ones, record within 2%

Every one of the project's own checks passes: skew, flat timing at SS and
FF, the tile's budgets against flat timing, SLVT share, IR split, four-state,
scan and latency simulation, and the floorplan check on the placed and
routed layouts of both levels. The design as a whole is signed off. The run
record is ``runs/release_3_0.rst``. CI on a clean clone of ``e7789dc``
passed all 19 steps in 2,256 s beside the release run (run
``ci_clean_16``).

What changed
============

- The block count. ``mte_issue`` registers the end of a block without a
  reset, and ``mte_job_sync`` counts it at every edge, so a block whose last
  beat transferred at the second or third edge after ``core_rst_n`` fell is
  counted (on release 2.1 it was not, and a driver that resumed from
  ``BLOCKS_DONE`` sent the block again). ``mte_job_sync`` clears the count at
  every new request that it acknowledges, in reset too, so a ``START`` that a
  core reset made lost leaves 0 and not an earlier count or the power-up
  contents (finding E2).
- ``flush_done`` in ``mte_apb_regs``, as in release 2.1.
- The top's layout, views and scan chains are new. Chains 2 and 5 shift
  without inverting, and every chain's length and ends have changed, so the
  test patterns must be generated again. All 848 spare cells of the top are
  free.
- The bench: the run ``resets`` ends with the block-end trials (the last
  beat of a forward and an update block at edges 1, 2 and 3 after the fall,
  at 0.833, 2.5 and 20 ns) and a ``START`` lost after a job of three blocks
  (0.833, 1.25 and 2.5 ns). The runs ``resets``, ``apb`` and ``short``
  begin with a power-up that releases ``core_rst_n`` first and loses a
  ``START`` in a core reset, at 0.833, 1.25 and 2.5 ns. ``make reset-count``
  runs them at both sizes, and on the block count of release 2.1 they fail.
  Sign-off's faults of ``mte_top`` are the crossing of release 1.2, the flush
  of release 2.0 and the block count of release 2.1.
- The proofs of the crossing check that the flush stays ended on ``rtl/``,
  and ``make formal-bad`` sees that check fail on the flush of release 2.0.
- The documents: the block count, the reset value of ``STATUS``
  (0x0000_0001, ``BUSY`` until the flush has ended), the order between the
  streams, the weight-read buffer's depth, ``UPDATE`` with ``PASS`` = 0, the
  first k-step of a job, and ``BLOCKS_DONE`` at the end of a job.
- ``eco2`` is no longer part of the build or CI. Its patches, spares,
  sign-off configuration and design description stand in ``eco/eco2/`` and
  its script in ``flow/eco/eco2.tcl``, and they run at ``v2.1``.

Figures against release 2.1
===========================

The release 2.1 figures are those of run ``release_2_1`` (the top
``mte_top_eco2``) and the release 3.0 figures those of run ``release_3_0``.
Tile figures did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Top setup, ``func``, SS
     - +17.7 ps
     - +9.8 ps (``scan_in[5]``)
   * - Top hold, worst
     - +1.9 ps at FF
     - +0.2 ps at SS (``opa_data[49]``), +2.0 ps at FF
   * - Flat timing, setup SS and hold
     - +3.1 ps, +6.1 ps at FF
     - +1.9 ps, +2.9 ps at SS (+6.1 ps at FF)
   * - Skew at SS: tile, top, flat
     - 16.0, 63.7, 57.7 ps
     - 16.0, 59.4, 56.4 ps
   * - IR drop, VSS: tile + top
     - 0.676% + 1.82% = 2.50%
     - 0.676% + 1.82% = 2.50%
   * - Power, workload at TT
     - 109.69 mW
     - 110.14 mW
   * - Top cells, synthesized and routed
     - 31,704, 49,785
     - 32,036, 50,149
   * - Top wire length
     - 526,862.8 um
     - 549,423.8 um
   * - SLVT share, routed hierarchy
     - 15.0%
     - 15.3%
   * - Spare cells free at the top
     - 842
     - 848

Open items
==========

``signoff/pending`` holds the nine surviving mutants of earlier releases,
each with its reason, and sign-off's mutant bars pass at both levels.

Other open items and weaknesses:

- The top meets hold with +0.2 ps at SS on the operand A port path
  ``opa_data[49]``. Run ``top_hold_trace`` traced the cause on release 2.0,
  and its proposed fix, which changes the flow, was not tried.
- The tile's budgets against flat timing keep +2.0 ps on the hold of
  ``drain_out`` and +4.5 ps on the setup of ``stall_in`` at SS.
- The crossing proofs leave the block count's value free. The bench and a
  review's formal harness, which is not part of the project, cover it.
- The power-up order (``apb_rst_n`` released no earlier than ``core_rst_n``)
  is kept by the bench's power-up runs and checked by nothing else.
