eco1_rtl: the functional ECO eco1 folded into rtl/ and tb/
==========================================================

Release 1.3 shipped the crossing fix ``eco1`` as two patches that
``make eco-rtl`` applied to a copy of the frozen RTL and bench. For release
2.0 both levels are laid out again, so the patches are applied to ``rtl/``
and ``tb/`` themselves. The function is that of release 1.3, with no other
RTL change, and findings E2 and E4 of the design review stay as specified.

The fold
--------

The RTL patch changes ``mte_apb_regs``, ``mte_job_sync`` and ``mte_top``,
and the test patch changes ``tb/mte_top_tb.sv``. Both applied with
``git apply`` and no fuzz. To show that the result is the released RTL, the
copy of release 1.3 was built in a clean worktree of the commit of tag
``v1.3`` and compared with the working tree (run ``eco1_rtl_fold``):

.. code-block:: text

   git apply eco/eco1/rtl.patch
   git apply eco/eco1/test.patch
   git worktree add --detach /var/cache/kayes-a/v13 d6d331e
   cd /var/cache/kayes-a/v13 && make eco-rtl BUILD=/var/cache/kayes-a/v13build
   diff -r /var/cache/kayes-a/v13build/eco1/src/rtl rtl    (exit 0, no output)
   diff -r /var/cache/kayes-a/v13build/eco1/src/tb tb      (exit 0, no output)

Both trees are equal, so ``rtl/`` and ``tb/`` hold exactly the RTL and bench
that release 1.3 signed off as ``mte_top_eco1``.

The ECO's own files left the project: ``eco/eco1/``, ``flow/eco/eco1.tcl``,
``signoff/mte_top_eco1.toml``, ``designs/mte_top_eco1.json`` and the fault
patch that built the copy without its RTL patch. The top's configuration
took over what the ECO's held:

* The flush and its acknowledge (``u_apb_regs.cfg_flush``,
  ``u_job_sync.core_flush_ack``) join the request's and the status levels'
  synchronizer crossings in ``signoff/mte_top.common.toml``.
* ``signoff/mte_top.toml`` is the released top's configuration again, with
  the ``[[rebuilt]]`` views and a ``[[fault]]``. It has no frozen table and no
  ECO goals.
* The fault is ``tests/faults/release_1_2_crossing.patch``, which turns
  ``rtl/`` back into the crossing of release 1.2. The bench must then fail.

The make rules of an ECO (``scripts/eco.mk``, ``tools/eco.mk``, the
equivalence rule in ``tools/``) now serve any ECO named by the
folder ``eco/NAME/`` that holds its patches. With no such folder none of
them exists, so CI and ``make signoff`` run the top alone, and the hand-off
views come from the top's own database.

Formal checks
-------------

``make formal`` reads ``rtl/`` directly. The job_beta check that release 1.3
ran on release 1.2 and on the ECO's copy is one set of tasks, and the crossing
check's tasks are those of release 1.3. ``make formal-bad`` writes a copy of
``rtl/`` with the fault patch applied and runs the crossing check on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Tasks
     - Result
   * - job_beta capture (``make formal``)
     - ``prove`` (3 or more ``core_clk`` edges an ``apb_clk`` period),
       ``ratio_1``, ``jitter_2``, ``free``, ``cover``
     - all pass, 31 to 65 s each, covers in 119 s
   * - job crossing (``make formal``)
     - ``free``, ``ratio_1``, ``ratio_2``, ``ratio_3``, ``slow``, ``plain``,
       ``cover``, ``cover_slow``
     - all pass, 11 to 39 s each
   * - job_beta capture (``make formal-bad``)
     - ``busy_ignored``, ``beta_equal``
     - both fail as they must (counterexamples at steps 130 and 123)
   * - job crossing on release 1.2 (``make formal-bad``)
     - ``release_1_2``
     - fails as it must, in 17 s

The crossing check on release 1.2 reports these failed assertions:

.. code-block:: text

   summary:   failed assertion job_crossing_check.busy_shown at job_crossing.sv:247.7-247.39 step 68
   summary:   failed assertion job_crossing_check.capture_from_start at job_crossing.sv:222.5-222.56 step 73
   summary:   failed assertion job_crossing_check.capture_when_idle at job_crossing.sv:221.5-221.56 step 73
   summary:   failed assertion job_crossing_check.hold_stable at job_crossing.sv:240.7-240.48 step 68
   summary:   failed assertion job_crossing_check.start_when_idle at job_crossing.sv:223.5-223.85 step 61

``make formal`` took 2 min 39 s with ``FORMAL_JOBS=4``, and ``make formal-bad``
took 1 min 28 s (run ``eco1_rtl_formal``).

Bench, coverage, fault and mutants
----------------------------------

Every run below used ``signoff/mte_top.toml`` (or ``signoff/mte_tile.toml``
for the tile's bench) with ``-j 4`` and its own ``--out``:

.. code-block:: text

   signoff run signoff/mte_top.toml -j 4 --only lock,design,bench,coverage --out .../top_cov
   signoff run signoff/mte_tile.toml -j 4 --only lock,design,bench --out .../tile_bench
   signoff run signoff/mte_top.toml -j 4 --only faults --out .../top_faults
   signoff run signoff/mte_top.toml -j 4 --only mutants --out .../top_mut
   signoff run signoff/mte_top.toml -j 4 --only mutants --seed 17 --out .../top_mut17
   signoff run signoff/mte_top.toml -j 4 --only mutants --seed 41 --out .../top_mut41

The fault check applied the patch to a copy of the project and saw the bench
fail in runs ``resets`` and ``slow_core`` (14 of 16 items passed), for
example:

.. code-block:: text

   ERROR at 60389.100 ns: reset trial 24 (core_clk 14.5 ns): STATUS reads 00000000 in access 1 after the reset, taken 60.0 ns after the START, while the job ran
   ERROR at 63199.100 ns: reset trial 25 (core_clk 14.5 ns): START accepted in access 1 after the reset, taken 60.0 ns after the START, while the job ran
   ERROR at 19389.100 ns: reset trial 0 (core_clk 20.0 ns): STATUS reads 00000000 in access 1 after the reset, taken 60.0 ns after the START, while the job ran

"Before" is the released top ``mte_top_eco1`` in run ``release_1_3`` (seed 17
from run ``mutants_eco1_s17_after``, seed 41 on release 1.2 from run
``mutants_1_2``), and "after" is ``mte_top`` on ``rtl/`` in these runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top bench, 12 runs
     - 16 of 16 items, 9.1 s of simulation
     - 16 of 16 items, 9.6 s of simulation (run ``eco1_rtl_bench``)
   * - tile bench, 11 runs through the top
     - passes
     - 14 of 14 items, 8.6 s of simulation (run ``eco1_rtl_bench``)
   * - top coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (run ``eco1_rtl_bench``)
   * - fault, release 1.2 crossing
     - bench fails
     - bench fails in ``resets`` and ``slow_core`` (run ``eco1_rtl_faults``)
   * - mutants, release draw: all, control
     - 29/30, 20/20
     - 29/30, 19/20 (run ``eco1_rtl_mutants``)
   * - mutants, seed 17: all, control
     - 30/30, 19/20
     - 30/30, 19/20 (run ``eco1_rtl_mutants_s17``)
   * - mutants, seed 41: all, control
     - 30/30, 19/20 (release 1.2)
     - 30/30, 19/20 (run ``eco1_rtl_mutants_s41``)

Every draw passes the release bars of 26 of 30 and 14 of 20. The survivors
are each in a class that ``signoff/pending`` already lists:

.. code-block:: text

   survivor 20 (all): rtl/mte_input_buffer.sv:55: bit 1 of a constant inverted in 'count_q > COUNT_BITS'(i + TAKE)', in the logic of u_opa_buffer.g_entry[0].shift_here
   survivor 104 (control): rtl/mte_tile.sv:130: u_tile_r0_c0.u_drain.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile_r3_c2.load_acc1_pipe_q
   survivor 94 (control): rtl/mte_tile.sv:60: bit 0 of a constant inverted in 'array_enable_q <= '1;', in the logic of u_tile_r0_c1.array_enable_q
   survivor 90 (control): rtl/mte_job_sync.sv:93: u_job_sync.capture stuck at 1 as the condition of 'if (capture) begin', in the logic of u_job_sync.job_beta

Mutant 20 falls under ``mutants_top_operand_a_shift``, 94 under
``mutants_top_input_gate_reset`` and 90 under ``mutants_top_job_beta_capture``.
Mutant 104 is a tile's ``load_acc1_pipe_q`` without reset. Release 1.3's
first clean run also left it, and the second set it aside. It falls under
``mutants_tile_load_pipe1_reset``, which now names it. No test was added,
because each of these rows gives the reason why the top's ports cannot show
the mutant. The row ``mutants_top_job_beta_capture`` now rests on the
job_beta proof on ``rtl/`` at every clock ratio.

Not run
-------

These runs cover the RTL, the bench and the formal checks. No layout,
equivalence, gate-level simulation or whole sign-off ran on the new RTL, and
CI did not run. The tile's coverage and mutants did not run again, because the
tile's RTL is unchanged.
