eco1: functional ECO of the configuration crossing
==================================================

Release 1.2 left a functional fault in the configuration crossing
(``apb_reset_sweep``): from a ``core_clk`` period of 13.4 ns, an APB reset
right after a ``START`` can clear a request that the core still takes, so
``BUSY`` reads 0 after the reset while the job runs. A second ``START`` is then
accepted, and the core can take it in the middle of the running job. The RTL
of release 1.2 is frozen, so the fix is the functional ECO ``eco1``: the RTL
and test changes are patches in ``eco/eco1/``, which ``make eco-rtl`` applies
to a copy under ``build/eco1/src/``, and ``flow/eco/eco1.tcl`` edits the routed
top that ``make`` builds from the frozen files. ``signoff/mte_top_eco1.toml``
signs the result off. The tile is not touched.

The failing test
----------------

The test patch adds trials to the bench runs ``slow_core`` (``core_clk`` at
20 ns) and ``resets`` (which switches ``core_clk`` to 14.5 ns and 40 ns for
them and back to 0.833 ns), so the bench keeps its 12 runs. A trial programs
an exact job of 32 result beats, writes ``START``, asserts ``apb_rst_n`` right
after the access for 40 to 80 ns, and then reads ``STATUS`` and writes a
second ``START`` in the first accesses after the reset, in either order, at
16 phases of ``core_clk`` and with 0 to 2 idle cycles. More trials add a
second APB reset during the flush. Every access is checked against the
specification, and every result against the bench's reference. On the RTL of
release 1.2 both runs fail, in sign-off's bench with the test patch applied
(the fault ``eco1_release_1_2_rtl`` repeats this in every sign-off run of
``mte_top_eco1``):

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 39 s
   == run test=slow_core,seed=8,core_period_ns=20
   ERROR at 19389.100 ns: reset trial 0 (core_clk 20.0 ns): STATUS reads 00000000 in access 1
     after the reset, taken 60.0 ns after the START, while the job ran
   ERROR at 22949.100 ns: reset trial 1 (core_clk 20.0 ns): START accepted in access 1 after
     the reset, taken 60.0 ns after the START, while the job ran
   ERROR at 79829.100 ns: reset trial 17 (core_clk 20.0 ns): 16 result beats, 8 right, beat 8
     wrong: word 0 expected c0700000, seen bfa00000
   == run test=resets,seed=5 (core_clk 14.5 ns, then 40 ns)
   ERROR at 59389.100 ns: reset trial 24 (core_clk 14.5 ns): STATUS reads 00000000 in access 1
     after the reset, taken 60.0 ns after the START, while the job ran
   ERROR at 67849.100 ns: reset trial 27 (core_clk 14.5 ns): 16 result beats, 8 right, beat 8
     wrong: word 0 expected c0100000, seen c0200000
   ERROR at 102919.100 ns: reset trial 1 (core_clk 40.0 ns): 16 result beats, 0 right, beat 0
     wrong: word 0 expected c0880000, seen c0900000

At 20 ns every single-reset trial fails, at 14.5 ns 8 of 38 (phases of 11 ns
or more), and at 40 ns every trial that ran. Where the core took the second
request it restarted the job: 16 beats of 32, the first 8 right at 14.5 and
20 ns. The other ten runs pass on release 1.2.

The change and its review
-------------------------

The fault has two causes: the core takes a request while it is busy, and the
APB side trusts a busy level that its synchronizer cannot yet have refreshed
after the reset. The change went through three forms.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Form
     - Change
     - Found
   * - first
     - The core takes no request while busy, and its acknowledge has no
       reset. An APB reset sets a flush, which the core acknowledges through
       ``core_ack``.
     - Review (E1). A second APB reset during the flush ends it on the old
       acknowledge, whose dip and rise clear a new request. A ``START`` is
       then accepted while a job runs (20 ns) or lost (40 ns). The bench's
       second-reset trials fail it.
   * - second
     - The flush gets its own acknowledge, ``core_flush_ack``, registered
       after its synchronizer.
     - ``make formal`` (E3). The tasks ``slow``, ``free`` and ``plain`` fail.
       A flush ends on a late acknowledge of the flush before it, and
       ``BUSY`` reads 0 while the core runs a job.
   * - third
     - The flush is a four-step handshake that first waits for the
       acknowledge to read 0.
     - Bench (E4). After a second APB reset ``BUSY`` can read 0 and then 1
       within the bound, and a ``START`` there is refused. No job is lost or
       disturbed. Specified, not changed.

The review also found that ``BLOCKS_DONE`` can show a count that never
existed after a ``START`` that a core reset made lost (E2), as in release 1.2.
The specification now says so. ``doc/design_review.rst`` keeps the four
findings with their coverage.

``make formal`` proves the third form at every clock ratio (tasks
``ratio_1``, ``ratio_2``, ``ratio_3``, ``slow`` and ``free``, each with a first
synchronizer stage that may take a change one edge late, and ``plain`` with
the RTL synchronizer), with free APB traffic and resets of both domains, and
reaches its covers. ``make formal-bad`` sees the proof fail on release 1.2 in
25 s (``capture_when_idle``, ``start_when_idle``, ``busy_shown`` and others).
The job_beta proof behind the pending row ``mutants_top_job_beta_capture``
now holds on eco1 with both clocks free. The whole of ``make formal`` and
``make formal-bad`` took 3 min 50 s on 4 jobs.

The ECO
-------

``flow/eco/eco1.tcl`` reads the routed top (``6_final.odb`` of the base
variant), finds the registers and gates that the change reads or edits by
their names and connections, and checks each against what it expects. It
removes the fill, starts an incremental global route, adds the cells and
connects them, stitches the seven new flops into scan chains 0 and 2, places
the new cells with every start cell locked, and reroutes the 33 nets whose
pins changed. At global route it reports the paths through the new cells,
stops on a setup miss, and checks hold through them in ``func`` and in
``shift`` against the flow's 10 ps margin (``HOLD_SLACK_MARGIN``). In
``shift`` the scan clock drives both clock pins, so the two new crossings
are timed paths there. A delay cell goes before each endpoint below the
margin. After detailed routing it extracts the wires and checks hold again,
then fills and writes the routed stage of the flow variant ``eco1``. The
flow's finish and GDS steps write the final database and the merged GDS.

.. code-block:: text

   eco1: request term _40569_, idle gate _39810_, hold gate _52962_
   eco1: 19 cells added, 33 nets to reroute
   eco1: hold through the new cells in shift
   Startpoint: u_apb_regs.cfg_flush$_DFFE_PP_
   Endpoint: u_job_sync.u_flush_sync.stage_q[0]$_DFF_P_
           -13.8   slack (VIOLATED)
   eco1: 1 hold endpoints through the new cells below 10 ps at global route
   eco1: delay cell eco1_hold21014 before u_job_sync.u_flush_sync.stage_q[0]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0045] Extract 53430 nets, 672307 pieces of metal, 311541 ccs
   Startpoint: u_job_sync.core_flush_ack$_DFF_P_
   Endpoint: u_apb_regs.u_flush_ack_sync.stage_q[0]$_DFF_P_
            -0.4   slack (VIOLATED)
   eco1: 1 hold endpoints through the new cells below 10 ps on the routed wires
   eco1: delay cell eco1_hold21015 before u_apb_regs.u_flush_ack_sync.stage_q[0]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 0.

The worst setup path through the new cells at global route had +137.4 ps
(``u_job_sync.u_req_sync.stage_q[1]`` to ``job_eta[29]`` through
``eco1_capture_idle``). The two delay cells bring the ECO to 21 cells, against
the goal of 22. A first run of the script without the ``shift`` check left the
flush acknowledge's crossing at +1.0 ps of hold at FF in sign-off and the
flush's at +3.0 ps, both in ``shift``, which passed but lay below the margin
that the rest of the top keeps. The whole ``make eco``, with the finish and
GDS steps, took 28 s on 8 threads.

Before and after
----------------

Both columns come from the whole sign-off of ``mte_top`` and
``mte_top_eco1`` in run ``release_1_3``. The frozen top's figures equal those
of run ``release_1_2`` where that run gives them. Slack figures are the worst
over ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mte_top``, release 1.2
     - ``mte_top_eco1``
   * - cells added, moved, resized, removed
     -
     - 21, 0, 0, 0 (goals: at most 22, 0, any, 0)
   * - nets rerouted
     -
     - 41 (goal: at most 50)
   * - setup slack at SS, FF
     - +19.9 ps, +118.8 ps
     - +19.9 ps, +118.8 ps
   * - hold slack at FF, SS
     - +8.5 ps, +23.3 ps
     - +8.5 ps, +23.3 ps
   * - static IR drop, worst rail (VSS)
     - 1.79%
     - 1.79%
   * - power, workload with the tiles at their own runs
     - 107.9 mW
     - 107.9 mW (107.89 against 107.88 for the frozen top in the same run)
   * - the top's own cells, cell area
     - 50,719, 8,422.3 um2
     - 50,740, 8,425.7 um2
   * - wire length
     - 537,212 um
     - 537,307 um
   * - ECO stage (``make eco``, 8 threads)
     -
     - 28 s with the finish and GDS steps

The worst setup and hold paths of the top are outside the ECO's cells, so
both slacks are those of release 1.2. The hold check of the flat design at
FF reads +5.3 ps on both tops, and flat setup at SS +6.2 ps on the frozen top
and +6.3 ps on the ECO's.

Mutants
-------

The ECO's configuration draws its mutants from the patched RTL. At the
release draw (run ``release_1_3``) the bench caught 29 of 30 and 20 of 20
control mutants. The survivor, 20 (an input buffer compare, proved equal), is
the class of the pending row ``mutants_top_operand_a_shift``. In the first
clean run, on the bench before the trial below, 104 (a tile's
``load_acc1_pipe_q`` without reset, the class of
``mutants_tile_load_pipe1_reset``) also survived, and sign-off set it aside
by its rule in the second. At the held-out seed 17 (run
``mutants_eco1_s17``) it caught 30 of 30 and 18 of 20. Survivor 94 is the
class of the row ``mutants_top_input_gate_reset``. Survivor 90 was new: the
capture read ``req_previous`` where it should read its complement, which
takes a request one cycle late and takes one that is still high when a core
reset ends. Run ``resets`` then gained a trial that writes a ``START`` as a
core reset begins, so that its request reaches the core in reset and is still
high when the reset ends, and checks that no job runs. On the mutant it
fails (``unexpected res beat`` and ``4 A and 2 B beats taken with no job
running, expected 3 and 2``), and seed 17 then caught 30 of 30 and 19 of 20
(run ``mutants_eco1_s17_after``).

Not run
-------

The ECO's layout was judged by the whole run's DRC draw alone. The formal
proof takes every flop at 0 at power-up and a late first stage of at most
one edge. Gate-level simulation ran sign-off's bench on the synthesized and
routed netlists, with no delays.
