eco2: metal-only ECO of the flush after a second APB reset
==========================================================

Release 2.0 keeps finding E4 of the design review. After an APB reset cuts
short the flush of an earlier one at a slow ``core_clk``, the cut flush can
reach the core after the new flush has ended. Its late acknowledge raises
``BUSY`` again, so ``BUSY`` reads 0 and then 1, and a ``START`` written after
the 0 is refused. A driver that polls ``BUSY`` until it reads 0 and then writes
``START`` loses that ``START``. ``eco2`` fixes this on the routed top of
release 2.0 in the metal layers alone: six of the spare cells that release
2.0 placed beside the APB registers take the change, and no cell is added,
removed, moved or resized. ``rtl/`` stays as it is. The RTL and test changes
are patches in ``eco/eco2/``, which ``make eco-rtl`` applies to a copy under
``build/eco2/src/``, ``flow/eco/eco2.tcl`` edits the routed top that ``make``
builds from the frozen files, and ``signoff/mte_top_eco2.toml`` signs the
result off. The tile does not change.

The failing test
----------------

``eco/eco2/test.patch`` changes the top bench in the runs ``resets`` and
``slow_core``, so the bench keeps its 12 runs. The second-reset trials that
``eco1`` added no longer let ``BUSY`` read 1 again after it has read 0 with no
job running, and new flush-cut trials hit every phase of the flush. With the
engine idle, a first APB reset of 40 ns is followed by a second one 1 to 2
``apb_clk`` cycles past the longest flush that single resets measured, in
steps of one ``apb_clk`` cycle, at four phases of ``core_clk`` (one at
0.833 ns). A further set adds a third reset one cycle after the second,
since only a third reset can cut the first step of a fresh flush. Each trial
then reads ``STATUS`` back to back and writes ``START`` 0 to 3 idle cycles
after the first read of 0, which must be accepted and must run its job with
every result checked.

================  =======  ===============  ======================================
Run               core_clk Flush-cut trials Steps of the flush cut by the last reset
================  =======  ===============  ======================================
``resets``        14.5 ns  404              raised, acknowledged, dropped, ended;
                                            waiting for the acknowledge to fall
``resets``        40 ns    644              the same
``resets``        0.833 ns 61               raised, acknowledged, dropped, ended
``slow_core``     20 ns    444              as at 14.5 ns
================  =======  ===============  ======================================

On release 2.0 (``rtl/`` with the test patch alone) both runs fail and stop at
the bench's limit of 25 errors. Sign-off's fault ``eco2_release_2_0_rtl``
repeats this in every sign-off run of ``mte_top_eco2``:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 58 s
   == run test=resets,seed=5
   ERROR at 294999.100 ns: double reset trial 200 (core_clk 40.0 ns): STATUS reads 00000001
     in access 9 after the reset, taken 3440.0 ns after the START, 421.0 ns before the bound,
     after BUSY read 0 and with no START accepted
   ERROR at 459819.100 ns: flush cut trial 9 (core_clk 14.5 ns): START refused 1 idle cycle
     after STATUS read 0 in the access taken 59.0 ns after the last reset ended
   == run test=slow_core,seed=8,core_period_ns=20
   ERROR at 203699.100 ns: double reset trial 204 (core_clk 20.0 ns): STATUS reads 00000001
     in access 6 after the reset, taken 1770.0 ns after the START, 241.0 ns before the bound,
     after BUSY read 0 and with no START accepted
   ERROR at 293719.100 ns: flush cut trial 13 (core_clk 20.0 ns): START refused 1 idle cycle
     after STATUS read 0 in the access taken 79.0 ns after the last reset ended

A simulator build of the same bench without the error limit counted 10
refused ``START`` commands at 14.5 ns, 30 at 20 ns, 55 at 40 ns and none at
0.833 ns, each where the last reset cut a flush that had been raised and was
waiting for the acknowledge. ``BUSY`` stays at 0 for 3 to 4 ``apb_clk``
cycles before it rises again, so a ``START`` right after the read of 0 lands
before the rise, and the idle cycles of the sweep are what expose the fault.
The other ten runs pass on release 2.0. These failing lines are the reason for
the RTL change.

The change
----------

The flush handshake of release 2.0 stays. The APB side gains one register,
``flush_done``, which the APB reset clears and which is set once ``settling``
reads 0, that is once the flush has ended. While it is set, the flush
acknowledge is ignored (``flush_ack_seen = flush_ack_sync & ~flush_done``),
and the flush state machine and ``settling`` read ``flush_ack_seen``. Since
``flush_raised`` stays 1 until the next APB reset, no new flush can start, so
``BUSY`` reads 1 after the end of the flush only for a request, its
acknowledge or a running job. The patch is ``eco/eco2/rtl.patch`` against
``rtl/mte_apb_regs.sv``.

Two other forms were tried in the formal check first, on copies. A flush that
an APB reset does not cut, with ``cfg_flush`` held through the reset, proved
every property, but ``cfg_flush`` then has no reset, and the four-state
simulation of the top refuses the ``START`` after reset (``fourstate: write
to 000 refused``), since the flush stays unknown. Cutting it only when both
domains are in reset gave the four-state simulation a known value but failed
``flush_stays_ended`` at every clock ratio but two: the core still sampled the
cut flush and acknowledged it late.

A second APB reset that cuts a flush the core has already sampled lets the
cut flush's acknowledge end the new flush early, and the new flush's own
acknowledge then arrives after the end. That late acknowledge is the one that
``flush_done`` masks (finding G1 of the review below). Only a third reset
makes it that of a cut flush.

Trial synthesis of the patched RTL against ``rtl/`` (the top with the same
script and settings, and ``mte_apb_regs`` alone at 10 ns):

* Flip-flops: one more on ``apb_clk`` (``u_apb_regs.flush_done``, 12,379 to
  12,380 registers at the top), none on ``core_clk``.
* Gates: the cone of the changed registers (``cfg_flush``, ``flush_raised``,
  ``flush_done``, ``apb_prdata[0]``, ``apb_pslverr``, ``start_granted``) holds
  49 cells in both, which synthesis restructures, so the difference is not a
  count of new gates. The function adds a mask of the acknowledge (an AND with
  an inverted input), the set term of ``flush_done`` (an AND of three levels)
  and its hold with the reset (an AND-OR). Mapped by hand onto the netlist of
  the routed top these are two inverters, one NAND2, one AND4 and one OA211.
* Delay cells for hold: none from synthesis, which does not repair hold. The
  layout's own plan is below.

Formal results
--------------

``make formal-eco`` runs every task of the crossing check on the patched copy
(``eco_free``, ``eco_ratio_1`` to ``eco_ratio_3``, ``eco_slow``,
``eco_plain``) with two more assertions: once ``settling`` has fallen after
the internal APB reset, it stays 0 until the next APB reset
(``flush_stays_ended``), and ``BUSY`` rises only with a request, its
acknowledge or a busy core (``busy_rise_explained``). Every task proves, the
existing assertions with them, and the covers, among them a flush
acknowledge that comes after the flush has ended (``late_flush_ack``), are
reached in ``eco_cover`` and ``eco_cover_slow``. The whole target took
56 s on 3 jobs. On ``rtl/`` the task ``stays_rtl`` (``core_clk``
slower than ``apb_clk``) fails in ``flush_stays_ended`` and
``busy_rise_explained`` at step 34, which ``make formal-bad`` requires.
``make formal`` on ``rtl/`` proves as before.

Review
------

Before the layout of record, a reviewer who had no part in the change worked
the cases of the issue through it, by hand, in formal runs and in a small
simulation of the two crossing modules from random power-up values, and
compared the routed cone of the changed registers with the RTL by SAT. No
fault was found in the change. Its faults G1 to G4, three in the wording of
the specification and the interface description and one at power-up that
release 2.0 shares, are in ``doc/design_review.rst`` with their fixes. None
changed the RTL's function or the mapping. A first run of the ECO script on
the working build, to shake it down, came before the review; the layout of
record is that of run ``release_2_1``.

Mapping onto the spares
-----------------------

The plan in ``eco/eco2/spares.txt`` takes six cells of cluster ``apb_0``,
about 7 um from the flush registers (``flush_raised`` at 44.6, 22.7 um):

===================  ========================  ===========================================
Role                 Spare                     Function
===================  ========================  ===========================================
``flush_done``       ``spare_apb_0_SDFHx1_1``  the register; QN is ``~flush_done``
``ack_true``         ``spare_apb_0_INVx1_0``   ``flush_ack_sync`` from the synchronizer's QN
``ack_seen_n``       ``spare_apb_0_NAND2x1_0`` ``~flush_ack_seen``, read by the flush_raised
                                               and cfg_flush next-state gates and BUSY's
                                               idle term in place of ``~flush_ack_sync``
``flush_ended``      ``spare_apb_0_AND4x1_0``  ``~settling``: flush_raised, ~cfg_flush,
                                               ~flush_ack_seen, flush_raised
``done_true``        ``spare_apb_0_INVx1_1``   ``flush_done`` from QN
``done_next``        ``spare_apb_0_OA211x2_0`` ``(flush_done | ~settling) & rst_n``, with
                                               rst_n on both B and C
===================  ========================  ===========================================

Following the integration notes, *Taking spares in a metal-only ECO*:

* Timing before choosing (F2). The script connects the spares where they
  stand in a copy of the routed database and times every changed path from
  placement at SS and FF in ``func`` and ``shift`` with 5% OCV
  (``ECO_TRIAL=1``, ``ECO_CLUSTER`` names another cluster). Worst setup
  through the change at SS: ``apb_0`` +9,458.5 ps (``flush_done`` to
  ``apb_pslverr``), ``apb_1`` +9,406.8 ps, ``sync_0`` +9,466.1 ps; in ``shift``
  the scan enable into ``flush_done`` +4,446.5, +4,448.7 and +4,446.3 ps.
  Every cluster fits, and ``apb_0`` is the nearest.
* Clock (F3). ``flush_done`` runs in every ``apb_clk`` cycle, as the APB
  registers do, so the spare flop keeps its place on ``clknet_leaf_2_apb_clk``,
  the ungated leaf that the tree built for it, the same leaf as the
  acknowledge synchronizer's second stage. No clock net moves, and the frozen
  table keeps the clock tree.
* Hold (F5). At FF the changed paths keep +25.2 ps (``flush_raised`` into
  ``flush_done`` on the scan link) and +27.3 ps (``flush_done`` into
  ``cfg_flush``) from placement, above the flow's margin of 10 ps in both
  modes, so no delay cell is planned. The four ``HB1xp67`` cells of the
  cluster stand in reserve (roles ``hold_0`` to ``hold_3``), and the script
  takes them only for an endpoint below the margin after global or detailed
  routing.
* ``dont_touch`` (F6). The script clears it on each taken cell and on each tie
  net that a taken cell's pin leaves, and nowhere else.
* Scan. ``flush_done`` takes ``cfg_flush``'s scan enable net and goes into
  chain 0 between ``flush_raised`` and ``cfg_flush``, both on ``apb_clk``:
  ``flush_raised``'s QN drives its SI, and its QN drives ``cfg_flush``'s SI.
  Chain 0 grows from 5,375 to 5,376 flops (1,548 of them the top's), and its
  inversions from odd to even.

The ECO
-------

``flow/eco/eco2.tcl`` reads the routed top (``6_final.odb`` of the base
variant), finds the flush registers, the acknowledge synchronizer and the
three gates that read the acknowledge by their names and connections, and
checks each against what it expects, including that every other load of the
acknowledge is a scan input. It checks that each spare it takes is unused,
with every input on its cluster's tie nets and its output open. Between
``global_route -start_incremental`` and ``-end_incremental`` it connects the
spares, destroys the wires of the 14 nets whose pins changed and routes
them, then times the change on the global routes, stops on a setup miss,
routes the nets in detail, extracts and times again. No delay cell was
needed. The router's detailed route went from 7 violations in its first pass
to 0 in its third. The script writes the variant's routed database and its
scan chain report, and the flow's finish and GDS steps follow as for the
base.

Times of the changed paths on the extracted wires, in ps:

=========  ==========================================  ========  ==========================================  ========
Mode       Worst setup at SS                           Slack     Worst hold at FF                            Slack
=========  ==========================================  ========  ==========================================  ========
``func``   ``flush_done`` to ``apb_pslverr``           +9,456.7  ``flush_raised`` into ``flush_done`` (SI)   +24.4
``shift``  ``scan_en`` into ``flush_done``             +4,389.1  ``flush_raised`` into ``flush_done`` (SI)   +24.4
=========  ==========================================  ========  ==========================================  ========

The frozen table
----------------

``signoff/mte_top_eco2.toml`` keeps ports, pins, pin order, outline, base
layers and the clock tree against the routed top of release 2.0, with no
``except`` entry. Its goals were written before the ECO stage first ran and
not changed after it.

==================  ======  ====================================================
Figure              Goal    run ``release_2_1``
==================  ======  ====================================================
``cells_added``     0       0
``cells_removed``   0       0
``cells_resized``   0       0
``cells_moved``     0       0
``nets_rerouted``   28      14 (the plan's 14; no delay cell and no neighbour
                            ripped up)
==================  ======  ====================================================

Every kept item reported 0 changes.

Before and after
----------------

Release 2.0 is run ``release_2_0`` (its top ``mte_top``) and release 2.1
the released ``mte_top_eco2`` of run ``release_2_1``. Top figures are
sign-off's, flat ones the project's flat timing with the 16 tiles, which
times ``func``, and ``make flat-paths``, which times both modes.

=============================================  ====================  ====================
Figure                                         2.0                   2.1 (``eco2``)
=============================================  ====================  ====================
top setup at SS, ``func`` / ``shift``          +17.7 / +784.0 ps     +17.7 / +784.0 ps
top hold at SS, ``func`` / ``shift``           +19.4 / +19.4 ps      +19.4 / +19.4 ps
top setup at FF, ``func`` / ``shift``          +117.3 / +807.3 ps    +117.3 / +807.3 ps
top hold at FF, ``func`` / ``shift``           +1.9 / +1.9 ps        +1.9 / +1.9 ps
flat setup at SS, flat hold at FF (``func``)   +3.1 / +6.1 ps        +3.1 / +6.1 ps
tile budgets against flat timing               none easier           none easier, both
                                                                     modes, SS and FF
worst setup through a taken spare, SS          (none taken)          +9,456.7 ps ``func``,
                                                                     +4,389.1 ps ``shift``
worst hold through a taken spare, FF           (none taken)          +24.4 ps, both modes
clock skew at SS: top, flat                    63.7, 57.7 ps         63.7, 57.7 ps
static IR drop, VSS: top, sum with the tile    1.82%, 2.50%          1.82%, 2.50%
power, workload, TT                            109.69 mW             109.69 mW
wire length of the top                         526,776.1 um          526,862.8 um
placed cells of the top (spares)               49,785 (848)          49,785 (848, 6 taken)
spares left: ``apb_0``, all clusters           27 and 2 ties, 848    21 and 2 ties, 842
scan chain 0: flops, inversions                5,375, odd            5,376, even
=============================================  ====================  ====================

The changed paths are APB paths at 10 ns, so the worst paths of the top, of
flat timing and of the budgets are those of release 2.0. The change's setup
slack is the 10 ns of ``apb_clk`` less its inverter, NAND2 (59.5 ps) and the
flop's clock-to-output, and its least hold is the scan link into
``flush_done``. The other 63 clusters, and ``apb_0``'s other 21 cells, are as
release 2.0 placed them.

DRC of the change
-----------------

The rerouted nets cross three windows of sign-off's DRC grid, (3, 2),
(4, 1) and (4, 2). The whole run judged (4, 1) and (4, 2), and the draws
``--seed 3``, ``11``, ``15`` and ``28``, each with its own ``--out``, judged
all three again, (3, 2) three times, with no marker in a judged rule
(``runs/top_drc_draws.rst``). Seeds whose sample missed the windows still
open were stopped once their clips were placed.

The top's hold at FF
--------------------

The top keeps +1.9 ps of hold at FF on the operand A port paths, as in
release 2.0, since no path of the change reaches them. Run
``top_hold_trace`` (``runs/top_hold_trace.rst``) traces the loss from the
+10.1 ps at the end of the flow's hold repair on the 2.0 database, without
changing it: the repair at global route read constraints written after the
clock tree, whose port budgets counted from a reference pin that arrives
9.8 ps after the FF mean on the global routes, so the operand A paths looked
+14.9 ps and none was padded. Reading the constraints again after the
shift-mode repair chose another reference, 12.1 ps earlier, and the same
paths fell to +2.8 ps. Routing took them to +2.3 ps and sign-off's own
extraction to +1.9 ps. The fix for the next base-layer release is to read
the constraints on the global-route parasitics before the func repair.

Not checked
-----------

* The order of the resets at power-up (finding G4) has no check of the
  project: ``make formal`` starts every flop at 0, and the four-state run
  releases the APB reset first. The reviewer's power-up simulation is not
  part of the project.
* No bench trial has a core reset during the flush (finding G3).
* The gate-level runs of sign-off's ``gatesim`` take the longer ``resets``
  run, about 3.4 times its length before, and were not timed on their own.
* The late-bit synchronizer model is simulator-only, and sign-off's
  Verilator build runs the RTL synchronizer.
* The ECO's DRC draws ran on the working build, whose ECO GDS has the same
  cells and shapes as that of run ``release_2_1``.
* Crosstalk is not timed.
