respin_3_0: block count through a core reset, and the top laid out anew
=======================================================================

Two faults of the block count that crosses from the core to ``BLOCKS_DONE``
were found on the RTL of release 2.1. A block whose last beat transferred at
the second or third ``core_clk`` edge after ``core_rst_n`` fell was not
counted, although every beat had left the engine. ``block_done`` was a flop
that the synchronous core reset cleared, and ``mte_job_sync`` counted it only
while its internal reset was 1. The internal reset is asserted from the third
edge on, so a block that ended at the second edge was seen at the third and
dropped, and one that ended at the third lost ``block_done`` to the reset at
that edge. After a ``START`` that a core reset made lost, the read showed the
count as it powered up or as an earlier job left it (finding E2), because
the count was cleared only when the core took a request.

The mend: ``block_done`` follows ``block_end`` without a reset and the count
takes it at every edge, and the count is cleared at every new request that
the core acknowledges (``req_sync`` high and ``core_ack`` low), in reset as
well as out of it. The read is held at 0 until the synchronized acknowledge
is low again, which hides that clear as it hid the clear at a job start.
``flush_done``, the register of the metal-only ECO ``eco2``, joins ``rtl/``
in the same change, so the top is laid out anew from ``rtl/``. The tile's
RTL does not change.

Failing test before the mend
----------------------------

The bench's run ``resets`` ends with the block-end trials: a one-block job
(forward, and update with ``MODE`` = 9), its sink held until every result
beat waits, then opened, and ``core_rst_n`` dropped between the edges that
leave the last beat at edge 1, 2 or 3 after the fall, at 0.833, 2.5 and
20 ns. It then runs a job of three blocks and writes a ``START`` with
``core_rst_n`` falling 0 to 4 ns into the write, at 0.833, 1.25 and 2.5 ns.
The runs ``resets``, ``apb`` and ``short`` begin with a power-up that
releases ``core_rst_n`` first and loses a ``START`` in the same way, at
0.833, 1.25 and 2.5 ns. ``make reset-count`` runs the three at both sizes on
``rtl/`` and on the block count of release 2.1
(``tests/faults/release_2_1_block_count.patch``):

.. code-block:: text

   reset count: release_2_1_lanes8: +test=resets +seed=5 +power_up_start
     caught as it must be, 28 wrong BLOCKS_DONE reads, first: ERROR at 419.100 ns: START lost in a
     core reset 1 ns after the write began, core_clk 0.833 ns, first START after power-up:
     BLOCKS_DONE reads X (0000xxxx), expected 0
   ERROR at 1799.100 ns: forward block, last beat at edge 2 of the core reset, core_clk 0.833 ns:
     BLOCKS_DONE reads 0 (00000000), expected 1
   ERROR at 49599.100 ns: START lost in a core reset 0 ns after the write began, core_clk 0.833 ns,
     after a job of 3 blocks: BLOCKS_DONE reads 3 (00000003), expected 0
   reset count: release_2_1_lanes8: +test=apb +power_up_start +power_up_period_ns=1.25
     caught as it must be, 1 wrong BLOCKS_DONE reads
   reset count: PASS

On release 2.1 every trial at edge 2 and 3 read 0 and every trial at edge 1
read 1, in forward and update jobs, at both sizes and all three periods. The
lost ``START`` read 3 after the job of three blocks and an unknown count
after power-up in the four-state simulator. On ``rtl/`` all twelve bench runs
pass in the simulator and in the Verilator build. Each trial checks that its
last beat did transfer at the edge it meant. The first form of the bench
added three runs, which took the top's bench to 15 and failed sign-off's
``design`` check (at most 12), so the trials moved into existing runs with
the flag ``+power_up_start``.

Proofs
------

``make formal`` proves every crossing task on ``rtl/`` with the checks of
the ended flush (``flush_stays_ended``, ``busy_rise_explained``) now part of
every task, and reaches its covers, ``late_flush_ack`` among them. ``make
formal-bad`` sees the release 1.2 crossing fail on a capture or ``START``
check and the flush of release 2.0 (``tests/faults/release_2_0_flush.patch``)
fail on the checks of the ended flush. The crossing check leaves
``block_done`` free, so it proves nothing about the count itself. A review
of the change before the layout found no fault (design review, *Review of
the block count in release 3.0*).

Layout
------

Synthesis gave the top 32,036 cells (31,704 in release 2.0), and the flow
laid it out in the outline, tile array and pins of release 2.0 with 848
spare cells. The tile was rebuilt from unchanged inputs, and its views equal
the committed ones. The top's LEF is byte for byte that of release 2.0, and
its four Liberty views are new.

Sign-off's whole run of ``mte_top`` on this layout (``--record``) passed 29
checks and failed ``design`` (the 15 bench runs above) and ``levels`` (no
whole run of the tile in that build). Its three faults were caught by the
bench run ``resets``, with the trials already moved. The top's power in that
run left out the tiles, because no tile run had written their figures, so
``power_mw`` was recorded again by ``--only power`` after a whole run of the
tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``release_2_1``)
     - ``respin_3_0``
   * - Top setup, SS
     - +17.7 ps
     - +9.8 ps (``scan_in[5]`` to ``blocks_done_gray[1]``)
   * - Top hold
     - +1.9 ps at FF
     - +0.2 ps at SS (``opa_data[49]`` to an operand A entry), +2.0 ps at FF
   * - Flat timing, setup and hold
     - +3.1 ps SS, +6.1 ps FF
     - +1.9 ps SS, +2.9 ps SS (+6.1 ps FF)
   * - Skew, top and flat, SS
     - 63.7, 57.7 ps
     - 59.4, 56.4 ps
   * - Top wire length
     - 526,862.8 um
     - 549,423.8 um
   * - Top cells synthesized
     - 31,704
     - 32,036
   * - Mutants caught, top
     - 96.7%, control 100%
     - 96.7%, control 100%
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0

The worst hold path is the one that run ``top_hold_trace`` traced on release
2.0: the global route stage's hold repair reads constraints whose port
budgets count from a reference pin that comes late, so the operand A port
paths look better than they are and are padded less. The fix that the trace
proposes changes the flow and was not tried in this release. The path meets
hold at SS with +0.2 ps and at FF with +3.3 ps.
