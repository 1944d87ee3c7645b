mutants_heldout: surviving mutants and a second draw
====================================================

Sign-off's ``mutants`` check plants one mutant at a time in the RTL and runs
every run of the top testbench on it. The tile's mutants sit in every tile
instance, the top's in one instance each. In the release sign-off run
(``release_signoff``) four tile mutants and five top mutants survived. Each
was read from ``mutants.csv``, followed through the RTL and the bench, and
then settled by a formal check or by a simulation with a stimulus that the
bench does not have. The testbench and the RTL are frozen, so nothing here changes
them. Every survivor is listed in ``signoff/pending`` under a key of its own.

Second draw
-----------

Each level was run once more with a new seed (17, which no earlier run used):

.. code-block:: text

   signoff run signoff/mte_top.toml -j 4 --only mutants --seed 17 --out build/mutants_h/top_s17
   signoff run signoff/mte_tile.toml -j 2 --only mutants --seed 17 --out build/mutants_h/tile_s17

   PASS  mutants      2 of 2 items passed, 168 s   (mte_tile)
           note: survivor 94 (control): rtl/mte_tile.sv:130: ... in the logic of load_acc1_pipe_q
           note: survivor 95 (control): rtl/mte_tile.sv:130: ... in the logic of load_acc0_pipe_q
           note: survivor 98 (control): rtl/mte_tile.sv:60: ... in the logic of array_enable_q
           note: survivor 103 (control): rtl/mte_tile.sv:51: ... in the logic of stall_q
   PASS  mutants      2 of 2 items passed, 493 s   (mte_top)
           note: survivor 94 (control): rtl/mte_tile.sv:60: bit 0 of a constant inverted in
                 'array_enable_q <= '1;', in the logic of u_tile_r0_c1.array_enable_q

================  ============  ================  ===============================
draw              level         all               control
================  ============  ================  ===============================
release, seed 0   ``mte_tile``  29 of 30, 96.7%   17 of 20, 85%
release, seed 0   ``mte_top``   28 of 30, 93.3%   17 of 20, 85% (one set aside)
seed 17           ``mte_tile``  30 of 30, 100%    16 of 20, 80%
seed 17           ``mte_top``   30 of 30, 100%    19 of 20, 95%
================  ============  ================  ===============================

The bars are 85% and 70%, so both draws pass at both levels. The draw comes
from each expression's own text, so the tile's two load-pipe resets came up
again (held-out 94 and 95 are release 101 and 90).

Survivors
---------

Release numbers are those of ``release_signoff``, held-out numbers those of
seed 17. "Proved" means a formal check that both designs give the same outputs,
described under Formal checks below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 34 18

   * - Level
     - Place
     - Mutant
     - Why the bench misses it
     - Test that would catch it
   * - tile
     - ``mte_accumulator.sv:110``, release 21
     - ``stage1_sum_q[1]`` taken as 1 in the leading-zero count
     - The count changes only for a stage-1 sum of 0 or 1. A sum of 0 rounds to
       zero either way, and a sum of 1 cannot occur: the addend and the
       accumulator are normalized or zero, so equal exponents leave a multiple
       of 8 and any shift leaves at least 4. Proved.
     - None. The mutant is equivalent.
   * - tile
     - ``mte_tile.sv:130``, release 90 and 101, held-out 95 and 94
     - The reset never asserts on ``load_acc0_pipe_q`` (90) or
       ``load_acc1_pipe_q`` (101)
     - In a reset the gates stay open, the slot registers clear at the first
       clocked edge and the pipe empties within 9 edges. Until then it loads
       ``result`` into the drain link, whose valid bits are held at 0, and the
       collector takes data only with valid. The bench's resets last hundreds
       of cycles. Proved for resets of 16 cycles or more.
     - A core reset shorter than 10 cycles within 8 cycles of a block end,
       which the specification forbids, or a tile bench that compares
       ``drain_out`` while ``drain_out_valid`` is 0.
   * - tile
     - ``mte_drain_link.sv:34``, release 98
     - The reset never asserts on ``v0_q``
     - ``v0_q`` can pulse for one cycle after the tile's first clocked edge
       in a reset, when ``d1`` holds a beat or a load lands. The collector's
       reset (``core_reset_n``) starts one cycle before the tile's
       (``tile_reset_n_q``), so it never samples the pulse. Proved for resets of
       16 cycles or more.
     - A tile bench that checks ``drain_out_valid`` is 0 from the second cycle
       of a reset asserted while the link holds a beat.
   * - tile
     - ``mte_tile.sv:60``, held-out 98
     - The reset never asserts on ``array_enable_q``, which takes
       ``~stall_q`` instead
     - If the tile was stalled when the reset came, its gates open one edge
       later, still inside the reset. The slot registers, pipes and drain link
       are equal from then on (proved with the columns cut out). The columns
       get one clock fewer in the reset, but they have no reset and every block
       restarts its accumulators.
     - A tile bench that stalls the tile as ``rst_n`` falls and checks the
       gated registers in the reset's first cycles.
   * - tile
     - ``mte_tile.sv:51``, held-out 103
     - The reset never asserts on ``stall_q``, which takes ``stall_in``
     - In the top ``stall_column_q`` is reset one cycle before
       ``tile_reset_n_q``, so a tile samples its reset only while
       ``stall_in`` is 0, and the mutant's registers equal the original's in
       every cycle. Proved.
     - A tile bench with ``stall_in`` high at the end of ``rst_n``.
   * - top
     - ``mte_tile.sv:60`` in ``u_tile_r0_c1``, held-out 94
     - Bit 0 of ``array_enable_q``'s reset value inverted, which keeps the
       input register gate shut in reset
     - ``ctl_input_q`` misses its reset if the tile was stalled when the reset
       came (or since power-up), and its old slot enters the tile after the
       reset. That slot drains only in tile column 1, whose valid the collector
       never reads (it takes column 0's), and it leaves the link before any
       real beat. A slot in the tile's first cycle out of reset would be lost,
       but the row bus carries none for 8 cycles. Not proved.
     - A tile bench that presents a slot in the first cycle after ``rst_n``
       rises, or checks the slot registers after a reset while stalled.
   * - top
     - ``mte_top.sv:87``, release 8
     - The reset never asserts on ``stall_q``
     - A stall sampled at the reset's last edge freezes the array and the issue
       logic for one cycle just after the reset, when nothing is in flight.
       Results keep their values and order, but the free-running slot phase
       moves by one, so beats are taken and results leave one cycle apart from
       the original. The bench never holds stall at a reset's release, and its
       scoreboard does not check cycles.
     - Hold stall high across the release of a core reset and check the cycle
       of each transfer against the same run with the stall dropped first.
   * - top
     - ``mte_input_buffer.sv:55``, release 20
     - In operand A's buffer entry 0 shifts at a pop when ``count_q > 0``, not
       ``> 2``
     - A pop needs 2 or 3 beats. At 2 beats and no push the mutant copies the
       stale entry 2 into entry 0, which the pop has just emptied, and the next
       push rewrites it before the head is valid again. The issue logic loads
       the port registers only when it pops a valid head. Proved.
     - None at the ports.
   * - top
     - ``mte_apb_regs.sv:165``, release 91 and 98
     - The hold register loads ``KSTEPS`` (91) or ``BLOCKS`` (98) at every
       ``apb_clk`` edge, not only at an accepted ``START``
     - The core copies the hold register within 4 ``core_clk`` cycles
       (3.3 ns) of the request's rise, and the next write to ``KSTEPS`` completes two
       ``apb_clk`` edges (20 ns) after the ``START``. A request still high at
       the end of a core reset is not taken. Proved at the specified clocks.
       The bench runs only at ``core_clk`` 0.833 ns.
     - Rewrite ``KSTEPS`` in the access after a ``START`` with ``core_clk`` at
       15 ns or slower: run ``hold_write`` below fails the mutant.
   * - top
     - ``mte_issue.sv:120``, release 106
     - Bit 15 of ``ksteps_left_q``'s next value stuck at 0
     - The k-step count then works modulo 32,768, which ends every block at the
       same k-step for ``KSTEPS`` up to 32,769. The bench's deepest job has
       260 k-steps.
     - A job with ``KSTEPS`` 32,770 or more: run ``deep_ksteps`` below fails
       the mutant. The bench keeps at most 4,096 A beats, so the operands must
       be made while streaming.

Release 104 of the top (the same lost reset as tile 101, in
``u_tile_r3_c2``) was set aside by the check itself.

Formal checks
-------------

Each check puts the RTL as written beside a copy with the mutant's edit and
asserts that their outputs agree. They ran with SymbiYosys (Yosys with
``read_slang``) and are kept with the copies in ``build/mutants_h/formal``.
The clock gate cell is modelled as a latch and an AND gate.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Mutants
     - What was checked
     - Engine, time
     - Result
   * - tile 21
     - ``mte_sum_normalize``, the addend register and both accumulators, from
       zeros, with any inputs: ``result`` equal in every cycle
     - PDR, 18 s
     - proved
   * - tile 90, 98 and 101; held-out 98 and 103
     - One tile column (rows 3 to 0, columns cut out, their results free and
       shared), the top's reset and stall registers and the drain collector.
       Core resets of 16 cycles or more, free slot control and stall.
       Asserted after the first reset: beats and the data of each beat equal
       (bit 0, as the 64 bits move under shared selects), slot control and
       links equal outside a reset's first 16 cycles, and a tile's reset seen
       only with ``stall_in`` at 0
     - k-induction, 2 to 4 s each
     - proved
   * - top 20
     - Both buffers with any inputs, pops only of a valid head: ``in_ready``
       and ``head_valid`` equal, head data equal while valid
     - PDR, 1 s
     - proved
   * - top 91 and 98
     - ``mte_apb_regs`` and ``mte_job_sync``, with a second ``mte_job_sync``
       fed by registers that follow ``KSTEPS`` and ``BLOCKS`` at every
       ``apb_clk`` edge, from zeros, any APB traffic and resets.
       ``core_clk`` 12 times as fast as ``apb_clk`` at any phase:
       ``job_ksteps`` and ``job_blocks`` equal
     - PDR, 6 s
     - proved; also at 3, 4 and 6 times; fails at 1 and 2 times
   * - held-out top 94
     - One tile and its copy, free row-bus control and drain input, quiet for
       8 and 15 cycles after a reset
     - PDR, 5 s
     - fails with a stall that holds a slot back past the 15 cycles, which a
       model of the whole column would rule out; not proved

Each check was seen to fail on a bad input: the accumulator with bit 20 in
place of bit 1 (fails in 5 cycles), the tile column with resets of 4 and 2
cycles, the buffers with head data compared while not valid, and the hold
register with the clocks 1 and 2 to 1. Cover traces showed beats reaching the
collector after the power-up reset and the buffer taking and popping beats.

Simulations
-----------

The simulator ran a copy of the top testbench with four more runs, room for
65,600 A beats and a longer watchdog, on copies of the RTL with each mutant's
edit, in ``build/mutants_h/sim``:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Result
   * - ``stall_release``
     - ``fwd_k8``, a core reset of 60 cycles released with stall high for
       40 cycles, then ``fwd_k8`` and ``wg_k32``, with a trace of every port
       in every cycle
     - Both pass. Release top 8 takes beats and sends results one cycle apart
       from the original from cycle 1,312 on, with the same data.
   * - ``deep_ksteps``
     - ``KSTEPS`` 32,770, one block, every operand 1.0
     - Original: all 65,540 A and 32,770 B beats taken, ``BUSY`` down at cycle
       66,193. Release top 106: ``BUSY`` down at cycle 683 with 7 A and 4 B
       beats taken.
   * - ``hold_write``
     - ``fwd_k8`` with ``KSTEPS`` rewritten to 5 in the access after its
       ``START``, at ``core_clk`` periods of 0.833, 10, 15 and 20 ns
     - Original passes at all four. Release top 91 passes at 0.833 and 10 ns
       and gives wrong results at 15 and 20 ns.
   * - ``stall_at_reset``
     - Stall high for 100 cycles from just before a core reset in mid-traffic
       of ``fwd_k64``, then ``fwd_k8`` and ``wg_k32``
     - Held-out top 94's old slot drains in ``u_tile_r0_c1`` at cycle 817
       while column 0 shows no beat. Port traces are identical over 2,023
       cycles.

Not checked
-----------

Held-out tile 98 and top 94 are argued for the tile columns, which the formal
checks cut out, and top 94 is not proved. Release top 8 was only simulated.
The tile mutants were proved on one tile column of the top, and the other
columns rest on their sharing the rows' slot control. The formal checks start
from zeros where noted, and the simulations used the RTL copies, not
sign-off's mutated netlist. Only one more seed was drawn at each level.
