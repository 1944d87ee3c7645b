====================
Design review
====================

Before any design work the architecture was reviewed by reviewers who had no
part in it and had only the requirements and the architecture. The reviewers
worked concrete cases through it, recomputed its budgets, and reported only
faults that they could show with a failing case (R1 to R11). A second review of the
architecture found four more (S1 to S4). Every fault has been fixed in the
specification or shown not to occur in the design, and the table names the
test or run that covers it.

Bench runs are the tests of ``tb/mte_top_tb.sv`` selected with
``+test=NAME``, as sign-off runs them. The latency simulation is in
``tests/latency/`` (``make latency``) and the unit benches in ``tests/unit/``
(``make unit``). The status column gives the outcome of the runs that it
names. The bench runs, ``make latency`` and ``make unit`` were run on the
RTL of the commit that added S3 and S4, and the layout figures come from the
run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Weight-gradient pass with A beat a1 registered at t, ``opa_valid`` low
       for one cycle and a2 registered at t + 2. a1 has to wait two cycles
       after its port register and reaches the multipliers at t + 6, over the
       bound of 5. Launching it after one cycle puts stale data on column
       buses 2 and 3. A forward B beat that waits for its A beat fails the
       same way.
     - serious
     - The elastic part of each stream ends in an input buffer at the pins.
       The port registers take a whole k-step (two A beats and one B beat)
       in one cycle, so every operand leaves them on a fixed schedule.
     - Bench run ``gaps`` (random gaps on ``opa_valid`` and ``opb_valid`` in
       both passes) and the latency simulation.
     - passes (bench run ``gaps``; ``make latency``: operands at 4 and 5
       cycles in all 16 tiles at both sizes)
   * - R2
     - Stall sampled at edge 100 and released at 120. Beats taken during the
       stall queue behind the port register, and every later beat reaches
       the multipliers late for as long as the stream keeps coming.
     - serious
     - The port registers freeze with the array and beats wait in the input
       buffers ahead of them. Latency counts unfrozen cycles.
     - Bench run ``stalls`` (random stalls, bit-identical results) and the
       latency simulation, which measures after each stall.
     - passes (bench run ``stalls``; ``make latency``: 33 and 46 stalls, hold
       from edge 4 in all 16 tiles)
   * - R3
     - At ``LANES`` = 4, lanes 4 to 7 of a beat reach the multipliers two
       cycles after lanes 0 to 3, at cycle 6 or 7.
     - serious
     - The multiplier operand registers stay 8 lanes wide at both sizes and
       the multiply stage selects the lane half of each pass.
     - Latency simulation at ``LANES`` 8 and 4, failing above 4 (stall) and 5
       (operands) cycles or on any difference between tiles.
     - passes (``make latency`` at both sizes, and it rejects a copy with one
       extra register)
   * - R4
     - ``scan_en`` held by case analysis in both modes. Sign-off rejects an
       enable that is constant in every mode, and the shift-to-capture
       transition on scan enables and clock-gate test enables is never timed
       or repaired.
     - serious
     - Case analysis in ``func`` only. In ``shift``, ``scan_en`` is a timed
       input with a 5 ns budget and its own buffer tree.
     - Sign-off timing in ``shift`` at both levels, and the scan shift
       simulation through every chain with a capture cycle.
     - passes (sign-off ``slack`` in ``shift`` on runs ``tile_route_2`` and
       the top's second whole run; scan shift simulation on the routed
       netlists)
   * - R5
     - Core reset 20 ns into a status transfer whose data is held for the APB
       side. The core clears the word while the APB synchronizer holds the
       request edge, so APB takes the reset value, or a mix of old and new
       bits, as delivered status.
     - serious
     - Status crosses as levels, each through its own synchronizer, and the
       block count as a Gray code that a core reset does not clear. The
       specification states what APB reads while the core is in reset.
     - Bench runs ``resets`` (each reset alone in mid-traffic and after a job
       ends, and an access in the first cycle after each reset ends) and
       ``apb``, and the sign-off crossing check.
     - passes (bench runs ``resets``, ``apb`` and ``crossing``; sign-off
       ``crossings`` in the top's first whole run)
   * - R6
     - Tile skew never bounded alone. A tile tree with 72 gated branches
       showed 84 ps inside the tile and the top added 85 ps, 169 ps in all,
       while the top can only move whole tiles.
     - serious
     - 120 ps shared out: 50 ps across one tile, 70 ps between the top's
       registers and each tile's pin arrival plus its mean internal latency,
       and 120 ps on flat timing as the final check.
     - The project's skew script on the tile, on the top and on flat timing,
       at every corner.
     - passes (``make check-skew`` on the routed levels of run
       ``release_build``: tile 12.3 ps, top 56.0 ps, flat 53.3 ps at SS)
   * - R7
     - Tile IR drop computed with its M5 supply pins as ideal sources, and
       the top's computed only to its via stacks. The drop along the M5
       straps between M8 crossings (about 1% at 30 um spacing) is counted at
       neither level.
     - serious
     - M8 straps at most 15 um apart over the tiles, and the tile's sign-off
       takes its sources at those landing points on its M5 straps.
     - Sign-off IR drop at the tile with the landing-point sources, and at
       the top.
     - passes (tile 0.62%, run ``tile_route_2``; top 1.56% with the via
       stacks capped at 6 rows, run ``top_decks_1``; sum 2.18%)
   * - R8
     - K = 32, block n loads its shadows at cycle 0 and ``res_ready`` is low
       from cycle 5 to 9. About 3 beats are still in the drain chains at
       cycle 8 when block n + 1 loads the shadows. A hold taken at the end of
       the next block acts at cycle 11 or later, so block n's last results
       are overwritten. Gaps in ``wmr_valid`` or low ``wmw_ready`` do the same
       in update passes.
     - serious
     - A 16-beat results buffer behind the drain chains. The issue logic
       reserves 8 entries before it loads a block's last k-step.
     - Bench run ``backpressure`` (random ``res_ready`` and ``wmw_ready``
       and gaps on ``wmr_valid`` around block ends, at K = 32 and 64, with
       bit-exact results).
     - passes (bench run ``backpressure``)
   * - R9
     - ``LANES`` of 5, 6 or 7 needs two passes for 8 indices and gives 128
       MACs a cycle, not ``32 x LANES``.
     - minor
     - Only 4 and 8 are built.
     - Synthesis and bench runs at both sizes. The bench reads ``LANES``
       from the ``ID`` register.
     - passes at ``LANES`` = 8 (every bench run). ``LANES`` = 4 is covered
       by ``make unit`` (tile bench), ``make latency`` and the first
       synthesis, not by the top-level bench.
   * - R10
     - K = 32 makes a block exactly 8 cycles, so with some drain orders the
       array holds one cycle a block (89%).
     - minor
     - Full rate is claimed at K = 64 or more only. The specification
       derives the exact threshold from the drain order (8-cycle blocks
       drain without loss) and from the results buffer (a formula in the
       latency L, pending the RTL).
     - Bench run ``workload`` at K = 64 with its utilization figure, and a
       run at the derived threshold.
     - passes (bench run ``workload`` 100%; ``short`` sweeps K and finds the
       threshold at K = 56)
   * - R11
     - 68% taken over the whole tile outline. Sign-off and the router count
       cells and taps over the core, so a 1 um margin turns it into 73.5%,
       too dense to route.
     - minor
     - Utilization is cells and taps over the core, and the outline adds
       the margin (tile about 58 x 56 um, die about 265 x 291 um).
     - The project's floorplan check of utilization at each level.
     - tile passes (68.2% routed, run ``tile_route_2``). The top's strip
       passes when placed (68.5%) and fails after routing (73.5% against the
       check's 70%, run ``release_build``), an open item.
   * - S1
     - Blocks shorter than 8 cycles (K = 8) load the shadows while the
       previous block is still in the drain chains. The results-buffer
       reservation alone does not prevent it, because it counts buffer
       entries and not chain positions.
     - serious
     - Spacing rule: a block's last k-step loads only when at least 8
       unfrozen cycles have passed since the previous last k-step.
     - Bench run ``short`` (case ``fwd_k8``).
     - passes (bench run ``short``)
   * - S2
     - A two-entry operand A buffer. The port registers take two A beats in
       one cycle while ready is registered, so the stream delivers two beats
       in three cycles and the array runs at 67%.
     - serious
     - A three-entry operand A buffer.
     - Bench run ``workload``, utilization figure of 95% or more.
     - passes (bench run ``workload``, 100%)
   * - S3
     - ``START`` accepted at ``apb_clk`` edge E, after a job that has ended.
       The request and the core's busy level each cross a two-flop
       synchronizer, so ``BUSY`` taken from the busy synchronizer alone
       rises 3 ``apb_clk`` cycles after E at the earliest. A ``STATUS`` read
       whose setup phase ends at E + 1 then shows the new job as finished,
       and a ``START`` in that access is accepted.
     - serious
     - None needed. ``BUSY`` also includes the request, which is set at E,
       so the read at E + 1 shows the job busy and the ``START`` is refused
       with ``apb_pslverr``.
     - Bench run ``apb`` (four ``START`` writes, each followed back to back
       by a ``STATUS`` read, a second ``START``, a ``BLOCKS_DONE`` read and
       another ``STATUS`` read) and bench run ``crossing``.
     - passes (bench runs ``apb`` and ``crossing``; both fail on a copy whose
       ``BUSY`` leaves out the request)
   * - S4
     - A job leaves ``BLOCKS_DONE`` at 5 (Gray 0111). The next ``START``
       clears the count in one ``core_clk`` cycle, which changes three bits.
       A read whose synchronizers take one of them a cycle late returns 1,
       2, 3, 4, 6 or 7, where only 5 or 0 is right.
     - serious
     - None needed. ``BLOCKS_DONE`` reads 0 from the ``START`` until the
       acknowledge has crossed back low, long after the clear has crossed.
       Each later change is one bit, at least 8 ``core_clk`` cycles after
       the last, and the crossing's 833 ps bound keeps the bits of one
       change together.
     - Bench run ``crossing``: ``BLOCKS_DONE`` read in every access around
       40 ``START`` commands and through their jobs, with a synchronizer
       model that takes bits late at random.
     - passes in the simulator with the model (window 1,666 ps). It fails on
       copies with a binary count or without the read's hold at 0. Sign-off's
       Verilator build runs the RTL synchronizer, without late bits.

Review of functional ECO eco1
=============================

The change to the configuration crossing, the functional ECO ``eco1`` of
release 1.3 and part of the RTL since release 2.0, was reviewed before its
layout by a reviewer who had no part in it and had the requirements, the
specification and the change. The reviewer worked an APB reset at each phase
of the handshake, a core reset at each phase, both resets in either order, a
``START`` while busy, power-up with unknown flop values, and ``core_clk``
periods from 0.833 ns to 40 ns with a first synchronizer stage that takes a
change one edge late, by hand and in a small simulation of ``mte_apb_regs``
and ``mte_job_sync``. E1 and E2 are its faults. E3 was found by ``make
formal`` on the second form of the change, and E4 by the bench on the third,
which is the released form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - First form, where the core acknowledged the flush through
       ``core_ack``. At a 20 ns ``core_clk``, a second APB reset during the
       flush of the first is released while ``ack_sync`` still reads 1 from
       the first, so the flush drops after 40 ns. The core sees that pulse
       late, and its acknowledge falls and rises again. ``BUSY`` reads 0, a
       ``START`` is accepted, and the false acknowledge clears its request
       after 10 ns. The core takes it, and a second ``START`` is accepted
       while that job runs. At 40 ns the first ``START`` is lost with
       ``pslverr`` 0.
     - serious
     - The flush has its own acknowledge, ``core_flush_ack``, and
       ``core_ack`` is the synchronized request alone.
     - Bench runs ``resets`` and ``slow_core`` (second APB reset during the
       flush at 20 and 40 ns); ``make formal``.
     - passes; the runs fail on the first form (run ``eco1``)
   * - E2
     - After a ``START`` that a core reset made lost, ``BLOCKS_DONE`` shows
       the core's count, which was never cleared and has no reset. At a 7 ns
       ``core_clk`` a read returned 48,590 after power-up.
     - minor
     - Release 3.0: the core clears the count at every new request that it
       acknowledges, in reset as well as out of it, so ``BLOCKS_DONE`` reads
       0 after such a ``START`` until the next job starts.
     - Bench runs ``resets``, ``apb`` and ``short`` (a ``START`` lost in a
       core reset after power-up and after a job); ``make reset-count`` at
       both sizes.
     - fixed in release 3.0; the runs fail on release 2.1
   * - E3
     - Second form, where the APB reset set the flush and an acknowledge of 1
       cleared it. A flush ends on an acknowledge of 1, and an APB reset
       comes while the core's acknowledge of that flush is still high. The
       new flush is then cleared by the old acknowledge before it reaches
       the core. ``BUSY`` reads 0 while the core runs a job taken from the
       request that the reset cleared, and a ``START`` is accepted while the
       core is busy.
     - serious
     - A four-step flush: after the reset the APB side waits for the
       acknowledge to read 0, then raises the flush, waits for 1, drops it
       and waits for 0.
     - ``make formal`` (tasks ``slow``, ``free`` and ``plain`` failed on the
       second form, all tasks prove on the third).
     - passes
   * - E4
     - Third form. A second APB reset cuts the flush of the first short at a
       20 or 40 ns ``core_clk``. The cut flush reaches the core after the new
       flush has seen the acknowledge low, so ``BUSY`` reads 0 and then 1
       again, and a ``START`` written after the 0 is refused.
     - minor
     - None in the RTL of releases 1.3 and 2.0. No job is lost or
       disturbed, which ``make formal`` proves. A register ``flush_done``
       holds the end of the flush until the next APB reset and masks the late
       acknowledge, added by the metal-only ECO ``eco2`` in release 2.1 and
       part of the RTL since release 3.0.
     - Bench runs ``resets`` and ``slow_core`` (flush-cut trials, START after
       the first read of 0); ``make formal`` (``flush_stays_ended``,
       ``busy_rise_explained``); ``make formal-bad`` (task ``release_2_0``
       fails on the flush of release 2.0).
     - fixed; the runs fail on release 2.0 (run ``eco2``)

Review of the release 2.0 budgets and spare cells
=================================================

Before the layout of release 2.0, a reviewer who had no part in them worked
cases through the tile's port budgets and the spare-cell plan: a change of
``eco1``'s size placed metal-only from the spares near the APB registers and
the job synchronizer, a fix in the tile's accumulate control, hold on a new
connection to a spare flip-flop, the scan chains with spares, and the budgets
recomputed from their figures with the flat check's sign conventions. The
reviewer timed cases on the trial layouts of the plan. F1 to F7 are its
faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The first trial tile in the first trial top of release 2.0. The
       drain collector came to clock 20.7 ps after tile r0_c1's mean arrival
       at SS, against 4.7 ps before it in release 1.3, so the delivered
       ``drain_out`` minimum moved from -12.6 ps to -41.0 ps and the budget
       of -35 ps was easier than flat timing on 6 ports by up to 6.0 ps. The
       hold margin (22.2 ps at SS) counted only the spread among the tile
       clock pins.
     - serious
     - The hold margin's clock term is the largest move of a top register's
       clock against the tile that it drives or captures, measured between
       the release 1.3 top and the first release 2.0 top: 32.9 ps at SS and
       16.9 ps at FF with the tile's own term. ``drain_out`` takes -50 ps and
       ``col_data`` -10 ps. The specification, *Tile port budgets*, gives the
       derivation and what it leaves out.
     - ``make flat-paths`` on every layout (runs ``tile_budgets_f1`` and
       ``respin_final``).
     - passes
   * - F2
     - The reach D = 20 um was derived from one wire driven by an ``INVx1``
       (38.8 ps). A change puts a spare gate into a path, with a wire to the
       spare and one back, driven by the existing cell. An ``XOR2x1`` of the
       nearest cluster put in front of sampled registers cost 50.3 to 98.4 ps
       at 6.5 to 19.3 um, and 173 ps behind an ``FAx1``, while 649 top
       registers keep less than 100 ps of setup slack.
     - serious
     - D is kept as a bound on the wire to the nearest cluster, and the
       specification says what it does not bound. The integration notes ask
       for every change to be timed with its spares at their places before a
       cluster is chosen.
     - Run ``spare_reach`` (``make spare-reach``): 37.5 to 107.2 ps for an
       ``XOR2x1`` at 0.3 to 19.5 um, 30 registers.
     - specified
   * - F3
     - A spare flip-flop hangs on the ungated clock root, while the
       registers that it would extend in the tile's control and
       accumulators and in the crossbar's control stop on stall behind clock
       gates. A pipeline stage taken from a spare would keep clocking in a
       stall and break the freeze of every tile in the same cycle.
     - serious
     - The integration notes give two ways: move the spare's clock pin onto
       the gated clock net of its neighbours (one cut, one connection, then
       skew and hold checked on that leaf), preferred, or hold its value
       with a feedback of three or four spare gates.
     - Integration notes, *Taking spares in a metal-only ECO*. No spare has
       been taken by an ECO, so no bench run covers it yet.
     - specified
   * - F4
     - On a trial top the reach check failed: one register in a channel lay
       20.0 um (placed) and 20.2 um (routed) from its nearest cluster,
       because the channel clusters were placed at register positions after
       global placement and the registers moved.
     - serious
     - The strip's grid is planned for 18 um, leaving 2 um for
       legalization, and channel clusters are added until no register lies
       beyond 18 um.
     - ``make floorplan-check`` and ``make floorplan-check-final-top``
       (farthest register 17.8 um placed and 17.9 um routed, run
       ``respin_final``).
     - passes
   * - F5
     - A change of ``eco1``'s size with two new crossings between the
       clocks needs three or four ``HB1xp67`` for the 10 ps hold margin in
       ``shift`` at FF (one adds about 12.5 ps, and ``eco1``'s flush
       crossing read -13.8 ps), and a region cluster held two.
     - minor
     - Every region cluster holds four ``HB1xp67``.
     - The floorplan check's count by type and cluster.
     - passes
   * - F6
     - The spare gates, ties and tie nets are ``dont_touch``, so the first
       reconnection of an ECO stops on the database's refusal to disconnect
       a ``dont_touch`` cell.
     - minor
     - The integration notes clear ``dont_touch`` on each cell and tie net
       that a change takes, as their second step.
     - Seen on the routed top of run ``spare_reach``: the disconnection is
       refused before and accepted after.
     - specified
   * - F7
     - The specification counted 19 tied inputs in a small cluster (21) and
       called ``eco1``'s cells RVT (its flip-flops, inverters and delay cells
       were LVT).
     - minor
     - Both corrected, with the reason for RVT spares.
     - Specification, *Spare cells*.
     - passes

Review of metal-only ECO eco2
=============================

Before the layout of record of ``eco2``, a reviewer who had no part in it
worked cases through the change with the requirements, the specification
and the change: a second and a third APB reset at each step of the flush, a
core reset during the flush and both resets in either order, power-up with
unknown flop values, ``core_clk`` from 0.833 to 40 ns with a first
synchronizer stage one edge late, and the mapping onto the spares. The
reviewer ran the crossing tasks on a copy with one more assertion (``BUSY``
rises after the flush only after an accepted ``START``), which proved at
every clock ratio and failed on ``rtl/``, a small simulation of
``mte_apb_regs`` and ``mte_job_sync`` with the bench's late synchronizer
model (12,800 episodes at eight ``core_clk`` periods from random power-up
values, no error with ``eco2``, refused ``START`` commands on release 2.0 at
14.5 ns and slower), the four-state check of the top, and a SAT comparison of
the routed cone of the changed registers against the RTL (equal on all 32
rows of the next-state table, and unequal on a copy with one pin moved).
Timing, the taken flop's clock and chain position and its scan enable were
read from the trial and the routed log, and the scan simulation of the
ECO's netlist passed and failed with the old inversion count. No fault was
found in the change. G1 to G4 are faults of its description and of
power-up.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The cover trace ``late_flush_ack`` of ``make formal``. A second
       reset cuts flush F1, which the core has sampled. F2 is raised, F1's
       acknowledge ends it early, and the acknowledge that comes after the
       end is F2's own. The specification said that the first wait keeps a
       late acknowledge of an earlier flush from ending the new one, and
       the description of ``eco2`` named the late acknowledge that of the
       cut flush.
     - minor
     - The specification and the comments of ``mte_apb_regs`` now say
       that the cut flush's acknowledge can end the new flush early, which
       is harmless, and that ``flush_done`` masks the new flush's own late
       acknowledge. Only a third reset makes the late one that of a cut
       flush.
     - Covers ``late_flush_ack`` (``make formal``); the reviewer's cover
       of the three-reset case.
     - fixed in the documents
   * - G2
     - A ``START`` after ``STATUS`` reads 0, with ``KSTEPS`` at 0, is refused
       with ``pslverr``. The new rule said that any ``START`` written while
       ``BUSY`` and ``CORE_RESET`` read 0 is accepted.
     - minor
     - The rule now adds "if ``KSTEPS`` and ``BLOCKS`` are not 0".
     - Bench run ``apb`` (a ``START`` with ``KSTEPS`` or ``BLOCKS`` at 0).
     - fixed in the documents
   * - G3
     - Power-up with both resets at their minimum times: the first read of
       ``BUSY`` = 0 comes at 65, 95 and 155 ns at ``core_clk`` 0.833, 20 and
       40 ns while ``CORE_RESET`` reads 1, and the ``START`` that follows is
       refused. The documents told a driver to poll ``BUSY``.
     - minor
     - Poll ``STATUS`` until it reads 0, in the specification, the interface
       description and the integration notes.
     - The flush-cut trials of runs ``resets`` and ``slow_core`` poll the
       whole ``STATUS`` word. No trial has a core reset during the flush.
     - fixed in the documents; trial not added
   * - G4
     - Power-up at ``core_clk`` 40 ns, first edge at 44 ns, ``apb_rst_n`` low
       40.5 ns, ``core_rst_n`` low 640 ns, random flop values. The core's
       reset synchronizer powers up released, so ``CORE_RESET`` reads 1 only
       from 105 ns, while the flush ends at 95 ns on an acknowledge left from
       power-up. A ``START`` in that cycle is accepted and never runs. Found
       in 2 of 864 power-ups, all at 40 ns, and on release 2.0 alike. The
       ``CORE_RESET`` latency is one ``core_clk`` cycle and two or three
       ``apb_clk`` cycles, not the two or three cycles stated.
     - minor
     - A power-up rule in the specification and the integration notes:
       release ``apb_rst_n`` no earlier than ``core_rst_n``. The latency is
       corrected in both documents and the interface description.
     - The reviewer's power-up simulation (864 power-ups with the rule, no
       ``START`` lost). It is not part of the project's checks, and ``make
       formal`` starts every flop at 0.
     - specified

Review of the block count in release 3.0
========================================

Before the layout of release 3.0, a reviewer who had no part in the change
worked cases through the new block count with the requirements, the
specification and the change: a block that ends at each of the three edges
after the fall of ``core_rst_n``, a core reset at each phase of the
configuration transfer, a ``START`` after a job whose last block ended in
the reset window, an APB reset that drops a request that the core then
takes, power-up with random flop values, and the clear at a new request
against the reads that hide it. The reviewer ran the bench's new trials and
a formal harness of ``mte_apb_regs`` and ``mte_job_sync`` whose block ends
follow ``mte_issue``'s accounting. That the core's count equals the blocks
ended since the last job start was proved at two to three ``core_clk`` edges
an ``apb_clk`` period and with ``core_clk`` slower than ``apb_clk``, and it
failed on the block count of release 2.1. The checks on the value that a
read returns (a count that the core held, 0 after a lost ``START``, never
above the true count) held to 80 steps from a zero start, and to 78 steps
from random power-up values at two to three ``core_clk`` edges an
``apb_clk`` period with ``apb_rst_n`` released no earlier than
``core_rst_n``. Their proofs did not end. With both clocks free and random
power-up values, a read showed the power-up count after a lost ``START``
only where ``apb_clk`` made no edge for about 27 ``core_clk`` edges, which
the clock and reset limits of the specification exclude. No fault was found.
The harness is not part of the project's checks.
