=======================
Kayes-MTE release 2.1
=======================

Release 2.1 is the routed top of release 2.0 with the metal-only ECO
``eco2``. It fixes finding E4 of the design review: after an APB reset that
cut short the flush of an earlier one at a slow ``core_clk``, ``BUSY`` read 0
and then 1 again, and a ``START`` written after the 0 was refused, so a
driver that polled ``BUSY`` and then wrote ``START`` lost it. Six of the
spare cells that release 2.0 placed beside the APB registers take the change.
Every cell, its place and the fill of release 2.0 stay, and only signal
wires and vias change. The tile is that of release 2.0, and ``rtl/`` is
unchanged, with the RTL and bench changes as patches in ``eco/eco2/``.

The release is tagged ``v2.1``. A clean ``make signoff`` of commit
``d12ee9c`` (run ``release_2_1``) built both levels of release 2.0 from an
empty build, applied ``eco2``, wrote the hand-off views from the ECO's
database, ran the whole sign-off of ``mte_tile``, ``mte_top`` and
``mte_top_eco2``, and then the project's own checks on both tops. The tag's
commit holds these notes and the run records. Its design files equal those
of ``d12ee9c``; after it only documents, records, the ECO's picture and the
make rule that draws it changed.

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
   * - ``mte_top`` (the frozen top of release 2.0)
     - SIGNOFF PASS
     - 32 passed, none failed or open, the tile's run included through
       ``levels``
   * - ``mte_top_eco2`` (released)
     - SIGNOFF PASS
     - 33 passed, none failed or open: the frozen table at its goals, the
       fault with the 2.0 RTL caught by the bench, views equal to the
       rebuilt ones, record within 2%

Every one of the project's own checks passes on both tops: skew, flat
timing at SS and FF, the tile's budgets against flat timing, SLVT share, IR
split, four-state, scan and latency simulation, and the floorplan check on
the placed and routed layouts of both levels and on the ECO's layout, which
lists the six spares taken and counts those left. The design as a whole is
signed off. The run record is ``runs/release_2_1.rst``, and CI on a clean
clone of ``a1d04ae``, which adds the bench to the ECO's gate in CI, passed
all 21 steps in 956 s (run ``ci_clean_15``).

What changed
============

- ``eco2``: a register ``flush_done`` on the APB side, set when the flush
  after an APB reset ends and cleared by the next APB reset, masks the flush
  acknowledge while set. ``BUSY`` then reads 1 after the flush only for a
  request, its acknowledge or a running job, and a ``START`` written while
  ``STATUS`` reads 0 is accepted if ``KSTEPS`` and ``BLOCKS`` are not 0. The
  specification, *Configuration and status crossing*, and the interface
  description give the released behaviour.
- The failing test came first (``eco/eco2/test.patch``): flush-cut trials in
  the bench runs ``resets`` and ``slow_core`` at 0.833, 14.5, 20 and 40 ns.
  On release 2.0 both runs fail, which the fault ``eco2_release_2_0_rtl``
  repeats in every sign-off of ``mte_top_eco2``, and with ``eco2`` all 12
  runs pass.
- ``make formal-eco`` proves every crossing task on the patched RTL at every
  clock ratio, with two new assertions: the flush, once ended, stays ended
  until the next APB reset, and ``BUSY`` rises only with a request, its
  acknowledge or a busy core. On ``rtl/`` they fail (``make formal-bad``).
- Spares taken, all of cluster ``apb_0``: ``SDFHx1_1`` (the register, on its
  ``apb_clk`` leaf, in scan chain 0), ``INVx1_0``, ``NAND2x1_0``,
  ``AND4x1_0``, ``INVx1_1`` and ``OA211x2_0``. No delay cell was needed. 842
  spares stay at the top.
- A reviewer who had no part in the change worked its cases before the
  layout of record. G1 to G4 (``doc/design_review.rst``) corrected the
  description, and added a power-up rule: release ``apb_rst_n`` no earlier
  than ``core_rst_n``.
- Hand-off: the top's netlist, parasitics, GDS and Liberty models are new.
  Its LEF and pin order file are byte for byte those of release 2.0, and the
  tile's views are those of release 2.0. Scan chain 0 is one flop longer and
  no longer inverts.
- The loss of the top's hold at FF is traced (run ``top_hold_trace``): the
  global route stage repaired hold against constraints written after the
  clock tree, whose port budgets counted from a reference pin 9.8 ps late
  against the FF mean. The next base-layer release should read the
  constraints on the global routes before that repair.

Figures against release 2.0
===========================

The release 2.0 figures are those of run ``release_2_0`` and the release 2.1
figures those of ``mte_top_eco2`` in run ``release_2_1``. ``runs/eco2.rst``
gives more of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup slack at SS: tile, top, flat
     - +21.9, +17.7, +3.1 ps
     - +21.9, +17.7, +3.1 ps
   * - hold slack at FF: tile, top, flat
     - +5.8, +1.9, +6.1 ps
     - +5.8, +1.9, +6.1 ps
   * - worst slack through the change at SS, setup; at FF, hold
     -
     - +9,456.7 ps; +24.4 ps
   * - clock skew at SS: tile, top, flat
     - 16.0, 63.7, 57.7 ps
     - 16.0, 63.7, 57.7 ps
   * - static IR drop, VSS: tile, top, sum
     - 0.68%, 1.82%, 2.50%
     - 0.68%, 1.82%, 2.50%
   * - power, workload, TT: tile, top
     - 5.77 mW, 109.69 mW
     - 5.77 mW, 109.69 mW
   * - wire length of the top
     - 526,776 um
     - 526,863 um
   * - frozen table: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 14 (goal at most 28)
   * - spares at the top
     - 848
     - 842 left
   * - scan chain 0
     - 5,375 flops, inverting
     - 5,376 flops, not inverting

No figure of release 2.0 moved but the top's wire length, by 86.7 um, since
the changed paths are APB paths with 9.4 ns to spare.

Open items
==========

``signoff/pending`` keeps the nine rows of release 2.0, each a mutant that
the top bench does not catch, with why.

Other open items and weaknesses:

- The top's hold at FF is +1.9 ps on the operand A port paths, as in
  release 2.0. Run ``top_hold_trace`` gives the cause and the fix for the
  next base-layer release, which was not tried.
- At power-up ``apb_rst_n`` must be released no earlier than
  ``core_rst_n`` (G4). No check of the project covers the order, and
  release 2.0 behaves the same.
- No bench trial puts a core reset into the flush (G3).
- A first run of the ECO script on the working build came before the
  review; the layout of record is that of ``release_2_1``, after it.
- The DRC draws that judged the change's windows beyond the whole run ran on
  the working build, whose ECO GDS has the same cells and shapes as the
  clean run's. The windows without a change were judged by the draws of
  release 2.0's top (544 of 783) and by the five of the ECO's top (308).
  How many neither judged was not counted, since the clips of the 2.0
  draws were not kept.
- E2 stays as specified. The formal proof takes every flop at 0 at power-up
  and a late first stage of at most one edge.
- Crosstalk is not timed, the late-bit crossing run is simulator-only, and
  the tile reset bench runs on the RTL only.
- The message of commit ``b64e1b5`` names the router's product; the history
  is kept.
