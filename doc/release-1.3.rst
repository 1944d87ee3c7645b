=======================
Kayes-MTE release 1.3
=======================

Release 1.3 fixes a functional fault in the configuration crossing as the
functional ECO ``eco1``. In release 1.2, at a bring-up ``core_clk`` of 13.4 ns
or slower, an APB reset right after a ``START`` could leave ``BUSY`` at 0 while
the job ran, and a second ``START`` could then restart the core in the middle
of the job. A new test shows the fault on the release 1.2 RTL, and it is the
reason for the change. The frozen RTL, scripts and layout of release 1.2 stay
as they were: the change is a patch in ``eco/eco1/``, applied to a copy of the
RTL, and ``flow/eco/eco1.tcl`` edits the routed top. The tile is unchanged.
The released top is ``mte_top_eco1``, and the frozen ``mte_top`` stays signed
off as its start.

The release is tagged ``v1.3``. A clean ``make signoff`` of commit
``4db5804`` (run ``release_1_3``) built the frozen levels from an empty build,
applied the ECO, wrote the hand-off views from the ECO's database, ran the
whole sign-off of ``mte_tile``, ``mte_top`` and ``mte_top_eco1``, and then
the project's own checks on both tops. The tag's commit holds these notes and
the run records, and its design files equal those of ``4db5804`` but for
``tools/pnr.mk``, which since ``1bca867`` runs the flow's detailed route, fill
and routed-stage steps as three calls, because under ``make -j`` CI saw the
fill step start before the route had written its database. The order changes
no step's inputs or results. A first
clean run of ``49bb544`` gave the same three verdicts but stopped in the IR
split check, which refused the ECO's report by its name; the fix is in
``4db5804``, which also adds one bench trial and a make rule (run record
``runs/release_1_3.rst``).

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
   * - ``mte_top`` (frozen, the ECO's start)
     - SIGNOFF PASS
     - 30 passed, none failed or open
   * - ``mte_top_eco1`` (released)
     - SIGNOFF PASS
     - 33 passed, none failed or open, the tile's run included through
       ``levels``, the frozen table and the goals met

Every one of the project's own checks passes on both tops, so the design as
a whole is signed off.

What changed
============

- The core takes a request only while no job runs. Its acknowledge is the
  synchronized request with no reset, so a core reset no longer drops a
  pending request.
- After an APB reset the APB side runs a flush handshake with the core on
  lines of its own (``cfg_flush`` and ``core_flush_ack``): it waits for the
  acknowledge to read 0, raises the flush, waits for 1, drops it and waits for
  0. Until then ``BUSY`` reads 1 and every ``START`` is refused. The flush
  ends at the latest 12 ``core_clk`` periods and 15 ``apb_clk`` cycles after
  ``apb_rst_n`` rises. A job that the core took from a request that the reset
  cleared shows in ``BUSY`` once the flush has ended.
- The 13.4 ns limit and the bring-up rule of release 1.2 are gone. The
  crossing holds at every ``core_clk`` period and phase against ``apb_clk``,
  with a reset of either domain or both at any point of the handshake, which
  ``make formal`` proves at every clock ratio.
- The bench runs ``resets`` and ``slow_core`` add APB resets right after a
  ``START`` at 14.5, 20 and 40 ns, and second APB resets during the flush.
  Release 1.2 fails both runs, and sign-off's ``faults`` check builds that
  case again in every run of ``mte_top_eco1``.
- ``flow/eco/eco1.tcl`` adds 21 cells to the routed top (7 flip-flops, 12
  gates and 2 delay cells for hold) and moves, resizes or removes none. The
  seven flip-flops join scan chains 0 and 2.
- The top's Liberty views are rewritten from the ECO's database. Its LEF, pin
  order and SDC are unchanged.

The change went through a review and a formal proof before its layout. Both
found faults in earlier forms of it, which ``doc/design_review.rst`` lists
as E1 to E4 with their coverage, and ``runs/eco1.rst`` describes.

Figures against release 1.2
===========================

The frozen top's figures equal those of release 1.2. The ECO's come from
the whole sign-off of ``mte_top_eco1`` in run ``release_1_3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack at SS: tile, top, flat
     - +28.6, +19.9, +6.2 ps
     - +28.6, +19.9, +6.3 ps
   * - hold slack at FF: tile, top, flat
     - +6.8, +8.5, +5.3 ps
     - +6.8, +8.5, +5.3 ps
   * - clock skew at SS: top, flat
     - 55.3, 52.2 ps
     - 55.3, 52.2 ps
   * - static IR drop: tile, top (VSS)
     - 0.65%, 1.79%
     - 0.65%, 1.79%
   * - power, workload
     - 107.9 mW
     - 107.9 mW
   * - the top's own cells, as routed
     - 50,719
     - 50,740
   * - top cell area
     - 8,422.3 um2
     - 8,425.7 um2
   * - ECO: cells added, moved, removed; nets rerouted
     -
     - 21, 0, 0; 41
   * - mutants, release draw, the released top: all, control
     - 29/30, 20/20
     - 29/30, 20/20
   * - mutants, seed 17, the released top: all, control
     - 30/30, 19/20
     - 30/30, 19/20
   * - bench, 12 runs: simulation time
     - 6.0 s
     - 9.1 s
   * - scan: flops in chains 0 and 2, load length
     - 5,373 and 5,374, 5,375 cycles
     - 5,377 and 5,377, 5,377 cycles

Open items
==========

``signoff/pending`` keeps the nine rows of release 1.2, each a mutant that
the top bench does not catch, with why. The row
``mutants_top_job_beta_capture`` now rests on a proof at every clock ratio
on eco1. The ECO's own draws left no new survivor: at the release draw 20
falls under the row ``mutants_top_operand_a_shift``, and at seed 17 94 under
``mutants_top_input_gate_reset``. Seed 17 had also left 90, a capture one
cycle late, which the new trial of a ``START`` into a core reset catches.

Other open items and weaknesses:

- After an APB reset that cuts short the flush of an earlier one, ``BUSY``
  can read 0 and then 1 within the flush's bound, and a ``START`` there is
  refused (E4). After a ``START`` that a core reset made lost, ``BLOCKS_DONE``
  can read any value until the next job starts (E2). Both are specified.
- The formal proof takes every flop at 0 at power-up and a late first stage
  of at most one edge.
- The ECO's layout was judged by the whole run's DRC draw of 157 windows
  alone; twenty draws on the release 1.2 layout judged 514 of 783.
- A metal-only form of the ECO would need spare cells, which the base layers
  lack; the integration notes list the 21 cells it would have taken.
- Crosstalk is not timed, the late-bit crossing run is simulator-only, and
  the tile reset bench runs on the RTL only.
- The message of commit ``b64e1b5`` names the router's product; the history
  is kept.
