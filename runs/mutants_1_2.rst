mutants_1_2: the top bench catches the survivors of release 1.1
================================================================

Release 1.1 left twelve mutant survivors in ``signoff/pending``, each with why
the locked bench missed it (``runs/mutants_survivors.rst``). For release 1.2
the bench is open again, and the specification now fixes the edges after a
core reset, the configuration crossing at a slow ``core_clk`` and the tile's
own reset. The RTL, the constraints, the floorplan and the layout flow are
those of release 1.1, since no new test failed on the design.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus and check
     - Specification
   * - ``resets``
     - ``fwd_k64`` at full rate, stall high and then a core reset in its
       middle, the reset released with stall still high, ``fwd_k8`` started
       and stall dropped 24 cycles after the ``START``. The bench finds edge 0
       from the first A beat, checks the edges of the first A and B beats,
       the first k-step load at F + 6 (F + 8 at ``LANES`` = 4) and each result
       beat at the load edge + L + i + 1, then compares ``fwd_k8`` and
       ``wg_k32`` word for word with the model
     - *Stall*, *Reset of one domain*, *Depth and the full-rate threshold*
   * - ``slow_core`` (new, ``core_clk`` at 20 ns)
     - Five jobs whose results the bench computes. In the access right after
       each ``START`` and in the next one, ``KSTEPS``, ``BLOCKS``, ``MODE``,
       ``ETA`` and ``BETA`` are rewritten, each first in one job. Results,
       beats taken, ``BUSY`` and ``BLOCKS_DONE`` must follow the copied
       values
     - *Configuration and status crossing*
   * - ``long``
     - A job of 32,770 k-steps on operands that the bench makes while
       streaming, powers of two in every lane, with results 8 x ``KSTEPS`` x
       row x column checked word for word, and all 65,540 A and 32,770 B
       beats counted
     - *Jobs* (``KSTEPS`` up to 65,535)
   * - ``formats``
     - Case ``cancel``: the column sum's leading one at every bit 0 to 30
       (0 to 29 at ``LANES`` = 4) against an accumulator of the other sign,
       in all 64 outputs; the generator fails on a case that misses a bit
     - *Products and the column sum*, *Accumulation*
   * - ``make unit`` (``mte_tile_reset_tb``)
     - ``mte_tile`` alone against a port model of the tile's reset, stall and
       drain rules: 972 resets of 2 to 24 edges at each size, at every offset
       around a block's last slot, with and without stall at the reset's
       start and end
     - *Tile interface*, *Tile reset*
   * - ``make unit`` (``mte_tile_reset_tb``)
     - ``drain_out_valid`` in every cycle, ``drain_out`` only while valid,
       which the specification now leaves undefined otherwise
     - *Tile interface*

The top bench has 12 runs (the tile's configuration runs 11 of them, all but
``crossing``). Its runs took 6.0 s of simulation together in the clean run
``release_1_2`` (2.6 s before), and the tile's 11 runs 5.5 s. Coverage stays at 100% of lines and branches
at both levels. ``signoff/mte_tile_unit.toml`` runs the tile's mutants with
the tile reset bench beside the top bench. Sign-off counts that bench for
the ``mutants`` check but not for the release bars.

Draws before and after
----------------------

Each level ran three draws: the release draw (the whole run's, seed 0), the
held-out seed 17 and a new seed, 41, which no earlier run had used. "Before"
is the bench of release 1.1 (run ``release_1_1`` for seed 0,
``mutants_heldout`` for seed 17, ``mutants_before_s41`` for seed 41), "after"
the bench of release 1.2 (the clean run ``release_1_2`` for seed 0, and
``mutants_1_2`` for seeds 17 and 41, each with its own ``--out``):

.. code-block:: text

   signoff run signoff/mte_top.toml --only mutants --seed 17 -j 4 --out .../after_top_s17
   signoff run signoff/mte_tile_unit.toml --only mutants --seed 17 -j 4 --out .../unit_tile_s17

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Level
     - Draw
     - Before: all, control
     - After, top bench: all, control
     - After, with the tile reset bench
   * - ``mte_top``
     - seed 0
     - 28/30, 17/20 (8, 20, 91, 98, 106)
     - 29/30, 20/20 (20)
     -
   * - ``mte_top``
     - seed 17
     - 30/30, 19/20 (94)
     - 30/30, 19/20 (94)
     -
   * - ``mte_top``
     - seed 41
     - 29/30, 18/20 (11, 90, 94)
     - 30/30, 19/20 (90)
     -
   * - ``mte_tile``
     - seed 0
     - 29/30, 17/20 (21, 90, 98, 101)
     - 29/30, 17/20 (21, 90, 98, 101)
     - 29/30, 20/20 (21)
   * - ``mte_tile``
     - seed 17
     - 30/30, 16/20 (94, 95, 98, 103)
     - 30/30, 16/20 (94, 95, 98, 103)
     - 30/30, 20/20
   * - ``mte_tile``
     - seed 41
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 20/20

Survivors are in parentheses. The bars are 85% of all and 70% of control.
At seed 0 the top's mutant 104 is set aside by sign-off's rule, and at seed
41 the top has one mutant of each kind proved equivalent by sign-off (24 and
100), and the tile one set aside (23, a clock gate's test enable). The tile's
scores with the top bench alone do not change, because its survivors are
lost resets that the top's 16-cycle core reset hides.

Each new check seen failing on its mutant
-----------------------------------------

Each line is the first error in the mutant's own run log of sign-off's
mutant check (``mutants/runs/NUMBER.log``), unless another source is named.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Mutant
     - Run
     - First error
   * - top seed 0, 8 (``stall_q`` without reset)
     - ``resets``
     - ``ERROR at 6979.100 ns: fwd_k8 after a release with stall high: stall last
       high at edge 129 after the reset, first load expected at edge 135, but A
       beat 4 taken at edge 135 and B beat 3 at edge 135``
   * - top seed 0, 91 (hold register follows ``KSTEPS``)
     - ``slow_core``
     - ``ERROR at 1610.000 ns: case @hold_ksteps res beat 0 (block 0, row 4):
       word 0 expected c11c0000 seen c0880000; ...``
   * - top seed 0, 98 (hold register follows ``BLOCKS``)
     - ``slow_core``
     - ``ERROR at 3559.100 ns: @hold_blocks with its registers rewritten after
       START: STATUS reads 00000000 before the last result has left``
   * - top seed 0, 106 (bit 15 of ``ksteps_left_q`` stuck at 0)
     - ``long``
     - ``ERROR at 10719.461 ns: case @deep_ksteps res beat 0 (block 0, row 4):
       word 0 expected c8800200 seen c1800000; ...``
   * - top seed 41, 11 (leading-zero count off by 8 in ``u_tile_r2_c3``)
     - ``formats``
     - ``ERROR at 2336.149 ns: case cancel res beat 12 (block 1, row 6): word 7
       expected bceec000 seen 3ffc4500;``
   * - top seed 41, 94 (hold register follows ``ETA``)
     - ``slow_core``
     - ``ERROR at 9670.000 ns: case @hold_eta wmw beat 1 (block 0, gradient 1):
       expected 3f40000044197cb1, seen 3f40000044194cb1``
   * - hold register follows ``MODE``, an RTL copy run in the simulator
     - ``slow_core``
     - ``ERROR at 5050.000 ns: unexpected res beat c060000041100000...``
   * - hold register follows ``BETA``, an RTL copy run in the simulator
     - ``slow_core``
     - ``ERROR at 14070.000 ns: case @hold_beta wmw beat 1 (block 0,
       gradient 1): expected 40d80000ee73a32a, seen c49a5590ee73a32a``
   * - tile seed 0, 90 (``load_acc0_pipe_q`` without reset)
     - tile reset bench
     - ``drain_out is 8000000080000000, expected d520a3bd29a28b82 (drain_in
       beat), 2 edges after a reset`` (``unit_tile_s0``)
   * - tile seed 0, 98 and 101; seed 17, 94, 95, 98 and 103
     - tile reset bench
     - caught by ``mte_tile_reset_tb`` in ``unit_tile_s0`` and
       ``unit_tile_s17``; ``make unit-bad`` applies each to a copy of the RTL
       and prints its first error, such as ``drain_out_valid is 1 after edge
       1 of a reset`` for ``v0_q``
   * - top seed 17, 94 (input gate shut in reset), an RTL copy
     - tile reset bench
     - ``drain_out_valid is 0, expected 1 (acc0 pair), 14 edges after a
       reset`` (``make unit-bad``)

The ``resets`` check on mutant 8 also reports each result beat one edge
early (``result beat 0 left at edge 151 after the reset, expected 152``).

Survivors that remain
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mutant
     - Why no top-bench test catches it
     - Evidence
   * - tile seed 0, 21
     - A stage-1 sum of 1 cannot occur, so the forced bit changes no count
     - Proved equal (``runs/mutants_survivors.rst``)
   * - top seed 0, 20
     - The stale entry that the mutant shifts into operand A's emptied head
       is rewritten before the head is valid again
     - Proved equal (``runs/mutants_survivors.rst``)
   * - tile seed 0, 90, 98 and 101; tile seed 17, 94, 95, 98 and 103
     - Lost resets inside the tile that the top's core reset of 16 cycles or
       more hides, or that change ``drain_out`` only while its valid is 0,
       which is undefined
     - Proved unseen at the top for resets of 16 cycles or more
       (``runs/mutants_survivors.rst``); caught by the tile reset bench
   * - top seed 17, 94
     - The stale slot of ``u_tile_r0_c1`` enters the array before any real
       slot, drains only in tile column 1, whose valid the collector never
       reads, and leaves the link before any real block; the next block's
       first slot discards its sum. Run ``resets`` holds stall across a reset
       and compares every result, and passes on the mutant
     - Argued, not proved; caught by the tile reset bench
   * - top seed 41, 90
     - ``job_beta`` follows the hold register in every cycle. The hold
       register changes only at an accepted ``START``, which ``BUSY`` refuses
       until the last write-back of the job has left, so no job reads the
       difference
     - Proved in part (``make formal``, below); the link from the core's
       busy level to the update pipe's use of beta is argued from the RTL

Formal check of seed 41's mutant 90
-----------------------------------

``make formal`` (``tests/formal/job_beta_capture.sby``) puts the APB
registers, the core side of the handshake and its mutated copy side by side,
with the copies written at run time from ``rtl/mte_job_sync.sv``. APB
traffic, job ends, both resets and both clocks are free at every step, the
resets keep the specification's minimum widths counted in edges, and every
``apb_clk`` period holds at least three ``core_clk`` edges at any phase,
which covers every period up to about 3.3 ns, ``func`` included. From
zeros, PDR proved in 57 s that every other output of the two copies is equal
in every cycle and that their ``job_beta`` differs only while both are idle.
A second task proves the same at two to three edges a period (about 3.3 to
5 ns). The covers reach a job that runs with a nonzero beta after the copies
differed, and one that runs through an APB reset. ``make formal-bad`` sees
the check fail on a ``START`` accepted while busy (step 102) and on beta
compared in every cycle (step 96).

With one to two edges a period and free jitter, the proof fails: an APB
reset right after a ``START`` clears a request that the core still takes,
and ``BUSY`` can read 0 after the reset while the job runs. The update pipe
reads beta only in the cycle after it admits a gradient word, and every word
of a job is admitted between the ``START``'s capture and ``job_done``, which
the core's busy level spans. That link is read from the RTL, not proved.

Gate-level simulation
---------------------

In the clean run ``release_1_2`` sign-off's ``gatesim`` ran every run of the
new bench on the synthesized and the routed netlist of each level, from three
random starts and from all ones, and passed: ``mte_tile`` 22 of 22 items in
437 s and ``mte_top`` 24 of 24 in 973 s.

Not checked
-----------

Top seed 17's mutant 94 is argued, not proved, and seed 41's mutant 90 is
proved only at three or more ``core_clk`` edges a ``apb_clk`` period and up to
the core's busy level. The
tile reset bench runs in the project's simulator through ``make unit`` and
in Verilator through ``signoff/mte_tile_unit.toml``, but not on netlists.
The ``MODE`` and ``BETA`` hold checks were seen failing on RTL copies in the
project's simulator, because no draw placed a mutant there. The stall
release check covers one pattern, stall held from before the release, and
takes L from the specification's table. No ``LANES`` = 4 build runs the
``cancel`` case's four-lane results, which only the model checks.
