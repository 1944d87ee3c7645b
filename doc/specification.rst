=========================
Kayes-MTE specification
=========================

Kayes-MTE is the FP8 training matrix engine of the learning cluster, built in
ASAP7 for ``core_clk`` at 1.2 GHz. It computes 8 x 8 blocks of FP32 results
from two FP8 operand streams, with ``32 x LANES`` multiply-accumulates a
cycle (256 at ``LANES`` = 8, 128 at ``LANES`` = 4), in a 4 x 4 array of
identical tiles. The same multiplier trees serve the forward pass and the
weight-gradient pass, because a crossbar in the top level swaps the roles of
the two operand streams. A weight-update pipe applies momentum to the
gradients as they drain.

You find the ports, the stream protocol and the registers in the interface
description, and the findings of the design review in its table.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
   * - Tile
     - ``mte_tile``
     - 16, ``u_tile_r{R}_c{C}`` with R = 0 (south) to 3 and C = 0 (west) to 3
     - 11,800
     - 10,392
   * - Top
     - ``mte_top``
     - 1
     - 32,000 of its own
     - 31,704 of its own

The first synthesis (run record ``runs/synthesis.rst``) gave 10,369 cells for
the tile at ``LANES`` = 8 and 7,615 at ``LANES`` = 4, against the early
estimate of 17,000. ``LANES`` = 8 comes nearest to the planned size, so it is
the size that is built. The engine is therefore smaller than the first
estimate of 300,000 cells. It has about 200,000 synthesized cells. Once
routed, the 16 tiles hold 191,072 cells (11,942 each, 22 of them spares) and
the top 49,785 of its own, hold buffers and 848 spares included (run
``release_2_0``). The synthesized counts are those of release 2.0, whose
tile synthesizes against the port budgets taken from the top and whose top
holds the crossing fix ``eco1`` (release 1.1 had 10,398 and 32,104, release
1.0 10,369 and 32,167). The planned
cells above are the routed tile and the synthesized top. The locked ``cells``
limits (34,000 and 60,000) were set from the early estimate and are not
changed.

The tile is hardened once and placed 16 times. The top holds the stream ports,
the swap crossbar, the broadcast and stall pipelines, the drain collector and
results buffer, the weight-update pipe and the APB registers.

The sizing constant ``LANES`` (multiplier lanes per output column) is set in
package ``mte_pkg`` and read by both levels. Only 4 and 8 are built, because
they are the sizes in the accepted range of 4 to 8 that divide a k-step of 8
reduction indices. At ``LANES`` = 4 the ports keep their widths and each
k-step takes two passes.

Function
========

Each tile has two output columns. A column has ``LANES`` FP8 multipliers, a
product tree and two interleaved FP32 accumulators (``acc0`` and ``acc1``),
each with a drain shadow. The 32 columns of the array cover one 8 x 8 output
block. Tile row R holds output rows R (in ``acc0``) and R + 4 (in ``acc1``),
and tile column C holds output columns 2C and 2C + 1.

A tile reads a 64-bit row bus (8 lanes of one row operand), shared by its two
columns, and a 128-bit column bus (8 lanes for each of its two columns). Row
bus R reaches the four tiles of tile row R and column bus C the four tiles of
tile column C. A k-step covers 8 reduction indices and takes two cycles at
``LANES`` = 8. In its first cycle the row buses carry the operands for
``acc0``, in the second those for ``acc1``, and the column buses hold one
value for both cycles. At ``LANES`` = 4 a k-step takes four cycles.

The top fills the buses from the two streams. In forward passes operand A
feeds the row buses and operand B the column buses. In weight-gradient passes
the crossbar swaps them, so operand B feeds the row buses (bits 255:0 in the
``acc0`` cycle, bits 511:256 in the ``acc1`` cycle) and operand A fills the
column buses in two beats (the first on buses 0 and 1, the second on buses 2
and 3). Either way the A stream runs at one beat a cycle and the B stream at
one beat a k-step. Sharing one set of multipliers and trees between the two
passes follows *Caffeinated FPGAs: FPGA Framework for Training and Inference
of Convolutional Neural Networks With Reduced Precision Floating-Point
Arithmetic*, section 4.2.

When a block's last k-step has been accumulated, each accumulator moves its
result into its drain shadow and the next block starts without a bubble. The
shadows drain down each tile column, two FP32 words a cycle per tile column,
so the top collects one 256-bit beat (8 FP32) a cycle and a block drains in 8
cycles. In forward passes, and in weight-gradient passes without the update,
the beats leave on the results port. In weight-gradient passes with the
update enabled, the 64 gradients of a block go one a cycle to the
weight-update pipe, which reads one weight and momentum pair a gradient and
writes back the new pair.

Numerics
========

This section is exact. The reference model implements it bit for bit and the
testbench compares every result word.

FP8 inputs
----------

Each operand stream has its own format bit in the ``MODE`` register
(``FMT_A``, ``FMT_B``). A code is read as ``(-1)^s x M x 2^(u - 3)`` with the
4-bit significand M in 8 to 15.

.. list-table::
   :header-rows: 1

   * - Format
     - Bias
     - Zero
     - Saturated codes
     - M
     - u
   * - E4M3 (0)
     - 7
     - exponent field 0, any mantissa and sign
     - ``s.1111.111`` (NaN) reads as ``s.1111.110`` (448)
     - 8 + m
     - e - 7
   * - E5M2 (1)
     - 15
     - exponent field 0, any mantissa and sign
     - every code with e = 31 (Inf and NaN) reads as ``s.11110.11`` (57,344)
     - 2 x (4 + m)
     - e - 15

Subnormal codes therefore flush to zero, and every other E4M3 code with e =
15 is a normal value.

Products and the column sum
---------------------------

A lane product is zero when either operand is zero. Otherwise its sign is
``sa xor sb``, its integer significand is ``P = Ma x Mb`` (64 to 225, exact)
and its exponent is ``E = ua + ub``, so the product is ``+-P x 2^(E - 6)``.

For each column and each cycle (one accumulator slot) the products of the
lanes in that slot are summed as follows.

#. ``Emax`` is the largest E over the non-zero products. If every product is
   zero the sum is 0.
#. Each magnitude is placed in a 28-bit window aligned to ``Emax``:
   ``aligned = floor(P x 2^20 / 2^(Emax - E))``. Bits below the window are
   dropped from the magnitude before the sign is applied, so a product 28 or
   more exponents below ``Emax`` contributes nothing.
#. The signed values are summed exactly,
   ``S = sum(+-aligned)``. S fits a 32-bit two's complement word
   (``|S| < 8 x 225 x 2^20 < 2^31``).
#. The sum is worth ``S x 2^(Emax - 26)``.

Accumulation
------------

The accumulator takes ``acc' = RNE(acc + S x 2^(Emax - 26))``. The addition is
exact and is rounded once to FP32, nearest-even. An exact zero result is +0,
so an accumulator never holds -0. In the first slot of a block (the first
k-step, and its first pass at ``LANES`` = 4) ``acc`` is taken as +0.

Overflow and subnormal results cannot occur, and the accumulator has no logic
for either. The smallest exponent of a non-zero product is -28 (two E5M2
operands), so every window sum and every accumulator value is a multiple of
2^-54. A non-zero multiple of 2^-54 is far above 2^-126, and rounding it to 24
bits keeps it a multiple of 2^-54, so no value is ever subnormal. The largest
product is ``57,344^2 < 2^32`` and a block has at most ``8 x 65,535 < 2^19``
reduction indices, so every accumulator value stays below 2^51, rounding
included. The reference model asserts both bounds.

At ``LANES`` = 4 each k-step is accumulated in two passes, lanes 0 to 3 and
then lanes 4 to 7. Each pass has its own window and its own rounding, so
``acc' = RNE(RNE(acc + pass0) + pass1)``. Results therefore depend on
``LANES``, and the testbench reads ``LANES`` from the ``ID`` register to pick
its expected results.

Weight update
-------------

For each gradient g with its weight w and momentum m, and the FP32 registers
``BETA`` and ``ETA``, the pipe computes

* ``m' = fma(BETA, m, g)``
* ``w' = fma(-ETA, m', w)``, where ``-ETA`` is ``ETA`` with its sign bit
  flipped,

with ``fma(a, b, c) = RNE(a x b + c)`` rounded once to FP32, nearest-even, as
IEEE 754 binary32 fusedMultiplyAdd with these exceptions and choices:

* A subnormal input (exponent field 0, mantissa non-zero) reads as a zero of
  its sign.
* A result whose rounded magnitude, with the exponent unbounded, is below
  2^-126 becomes a zero with the sign of the result.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* Every NaN result (a NaN input, ``inf x 0``, ``inf - inf``) is the quiet NaN
  ``0x7FC00000``.
* An exact zero takes the IEEE 754 sign for nearest-even. When ``a x b`` and
  ``c`` are both zero the result is +0 unless both are -0. When ``a x b + c``
  cancels exactly the result is +0. A flushed subnormal input counts as a zero
  of its sign in these rules.

Data layout
===========

An operand A beat holds four slices of 64 bits and an operand B beat eight.
A slice is one operand of 8 lanes, and lane l of a k-step is its reduction
index l (0 to 7). A results beat holds one output row of 8 FP32 words, and a
weight-read or write-back beat one weight and its momentum. The bit positions
of every beat are in the interface description.

A k-step consumes two A beats (A1 then A2) and one B beat. The pass bit
``MODE.PASS`` sets which operands feed the rows and columns of the output
block ``out[i][j]`` (i, j = 0 to 7).

.. list-table::
   :header-rows: 1

   * - Pass
     - Row operand i
     - Column operand j
   * - Forward (``PASS`` = 0)
     - A1 slice i for i < 4, A2 slice i - 4 for i >= 4, format ``FMT_A``
     - B slice j, format ``FMT_B``
   * - Weight gradient (``PASS`` = 1)
     - B slice i, format ``FMT_B``
     - A1 slice j for j < 4, A2 slice j - 4 for j >= 4, format ``FMT_A``

``out[i][j]`` accumulates, k-step by k-step, the column sum of
``row_i[l] x col_j[l]`` over the lanes. For the same beats the
weight-gradient block is exactly the transpose of the forward block.

Inside the array, row bus R carries row operand R in the ``acc0`` cycle and
row operand R + 4 in the ``acc1`` cycle. Column bus C carries column operands
2C (bits 63:0) and 2C + 1 (bits 127:64).

A block leaves as 8 results beats. Beat n of a block carries output row
``rho[n]`` with ``rho = [4, 0, 5, 1, 6, 2, 7, 3]`` (the drain order derived
below), and blocks leave in the order they were issued. In update mode the 64
gradients of a block are taken beat by beat in this order, word 0 to 7 within
a beat. The n-th gradient of a job is paired with the n-th weight-read beat
of the job and gives its n-th write-back beat.

Jobs
====

You start a job by writing ``START`` after setting ``MODE``, ``KSTEPS``,
``BLOCKS``, ``BETA`` and ``ETA`` (see the interface description for the
register map). A job is ``BLOCKS`` blocks of ``KSTEPS`` k-steps each, so the
reduction depth is ``K = 8 x KSTEPS``.

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats in a job
   * - Operand A
     - ``2 x BLOCKS x KSTEPS``
   * - Operand B
     - ``BLOCKS x KSTEPS``
   * - Results (forward, or ``PASS`` = 1 without ``UPDATE``)
     - ``8 x BLOCKS``
   * - Weight read and write-back (``PASS`` = 1 with ``UPDATE``)
     - ``64 x BLOCKS`` each

``UPDATE`` is ignored while ``PASS`` is 0, and the job is then a forward job
on the results port. The job ends when its last result
beat (results or write-back) has left the engine. Stream beats are accepted
into the input buffers whenever the core is out of reset and a buffer has
room, before ``START`` as well, but k-steps issue only during a job.

A block takes ``K / 4`` cycles at ``LANES`` = 8 and ``K / 2`` at ``LANES`` =
4 when the array runs at full rate. The utilization figure of the workload run
is the MACs of the job over ``32 x LANES x C``, where C counts the
``core_clk`` cycles from the first operand transfer of the job to the last,
both included, in a run without stalls. The target is 95% or more in forward
passes at K = 64 or more.

Pipeline and latency
====================

Operand ports
-------------

Each operand stream enters through an input buffer at its pins, whose ready
is registered (ready for the next cycle is 1 when the entries after this
cycle are fewer than the depth). The A buffer has three entries and the B
buffer two. The weight-read buffer has two entries, with its ready
registered in the same way as the operand buffers'. The A buffer needs the third entry because the port registers
take two A beats in one cycle, and with two entries and a registered ready
the stream would deliver only two beats in three cycles (67%).

The k-step port registers (``kstep_a1_q``, ``kstep_a2_q``, ``kstep_b_q``)
load in one cycle (``kstep_load``) when all of the following hold:

* a job is running and has k-steps left (a job runs from the second
  ``core_clk`` edge after the core copies the configuration, so its first
  k-step loads at the third edge after the copy at the earliest),
* two A beats and one B beat are at the heads of the input buffers,
* the pipeline is not frozen,
* the slot phase is 0 (every 2 cycles at ``LANES`` = 8, every 4 at
  ``LANES`` = 4),
* for a block's last k-step, the reservation rule holds (see below).

The elastic part of each stream ends at the input buffer. A beat that waits
for its partner or behind a stall waits there, and every operand leaves the
port registers on a fixed schedule. With both streams always valid the port
registers load every 2 cycles (every 4 at ``LANES`` = 4).

Slots
-----

A k-step is a sequence of slots, one a cycle, each with the control
``{valid, acc, first, last, pass}``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Slots of one k-step
   * - 8
     - ``acc0``, ``acc1``
   * - 4
     - ``acc0`` pass 0, ``acc1`` pass 0, ``acc0`` pass 1, ``acc1`` pass 1

``first`` marks the slots of the first k-step in pass 0. ``last`` marks the
slots of the last k-step in the last pass.

Broadcast and stall paths
-------------------------

Latency is counted in unfrozen cycles from the edge that loads the port
registers (operand path) or the stall port register (stall path).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operand path (first slot)
     - Stall path
   * - 0
     - k-step port registers (top)
     - ``stall_q``, stall port register (top)
   * - 1
     - crossbar slice register under each tile column (top)
     - replica per tile column (top)
   * - 2
     - broadcast launch register per tile row and tile column (top)
     - ``stall_q``, tile input register (tile)
   * - 3
     - tile input register (tile)
     - ``array_enable_q``, enable register beside each clock gate (tile)
   * - 4
     - ``row_operand_q``, ``col_operand_q``, multiplier operand registers
       (tile)
     - array registers hold from this edge on

The column operand and the ``acc0`` row operand reach the multiplier operand
registers at cycle 4 in every tile, and the ``acc1`` row operand at cycle 5.
The bound is 5 cycles, equal in all 16 tiles. The multiplier operand registers
stay 8 lanes wide at ``LANES`` = 4, the multiply stage selects the lane half
of each pass, and the column bus holds one value for four cycles, so the
bound holds at both sizes.

Every hop of the broadcast is a register, because an operand fans out to four
tiles from pins packed on one edge, and wide fanned-out operand paths cost
clock rate (*Caffeinated FPGAs*, section 6.2). Each crossbar slice sits under
its tile column, so operand B reaches the eastern columns from its west-end
pins in one registered hop.

Stall
-----

When ``stall_q`` is 1 after edge E, every frozen register holds at edge E +
4. A stall of n cycles at the pin therefore freezes exactly n edges, 4 cycles
later, in every tile and in the top at once. The frozen registers are every
tile register behind the array clock gates and, in the top, the port
registers, the crossbar and launch registers, the issue state, the drain
collector and the write side of the results buffer. The top freezes through a
pipeline of the same length as the tiles. The input buffers, the read side of
the results buffer, the update pipe and the APB block keep running, and the
input buffers drop ready when full. No operand in flight is lost, and results
are bit-identical with any pattern of stalls.

``stall_q`` is held at 0 while the core is in reset, so a stall sampled during
a core reset does not count. The pin is first sampled at edge 1 after the
reset (the edges are numbered in Reset of one domain), and a stall held high
across the release freezes the registers from edge 5 on, after four unfrozen
edges. The slot phase is 0 after the reset and advances at every unfrozen
edge. A k-step therefore loads only at an unfrozen edge that brings the count
of unfrozen edges since the reset to a multiple of 2 (of 4 at ``LANES`` = 4).
For example, if the stall is held from before the release until it is last
sampled high at edge F, and a job and its first operands wait in the input
buffers, the first k-step loads at edge F + 6 (F + 8 at ``LANES`` = 4). The
input buffers take their next beats at the edge after the load, and the
results of a one k-step block leave from the load edge plus L + 1 on, as
Depth and the full-rate threshold gives them. The bench run ``resets`` checks
these edges.

Tile pipeline
-------------

Inside the tile each column runs multiply, exponent maximum, align, sum tree
(one or two registers) and then the two-cycle accumulate loop (compare, align
and add, then normalize and round). The loop runs every cycle and alternates
between the ``acc0`` and ``acc1`` slots, and an invalid slot adds zero. The
loop cannot be split further, because the next slot of the same accumulator
needs the rounded value.

.. list-table::
   :header-rows: 1

   * - Event (unfrozen cycles after the last k-step load)
     - ``LANES`` = 8
     - ``LANES`` = 4
   * - Multiplier operand registers, first slot
     - 4
     - 4
   * - First pair of the block valid on ``drain_out`` of tile row 0
     - 14
     - 16
   * - First beat of the block written into the results buffer (L)
     - 16
     - 18

Drain and results buffer
========================

Drain link
----------

Each tile has two 64-bit drain registers, ``d0`` at the south end (driving
``drain_out``) and ``d1``, with valid bits ``v0`` and ``v1``. Each unfrozen
cycle does one of the following.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``d1``, ``v1``
     - ``d0``, ``v0``
   * - ``load0`` (the last ``acc0`` slot has been rounded)
     - ``acc0`` pair, 1
     - ``d1``, ``v1``
   * - ``load1`` (the cycle after ``load0``)
     - hold
     - ``acc1`` pair, 1
   * - Otherwise (shift)
     - ``drain_in``, ``drain_in_valid``
     - ``d1``, ``v1``

A pair holds column 0 of the tile in bits 31:0 and column 1 in bits 63:32.
The top ties ``drain_in`` of tile row 3 to 0 and chains tile row r + 1 into
tile row r. The four tile columns drain in the same cycles, and the collector
registers the four pairs (tile column C at bits ``[64C +: 64]``) and writes
them into the results buffer as one beat.

The order follows from the link. After ``load1`` the chain of a tile column
holds, from tile row 0 northward, ``acc1`` and ``acc0`` of tile row 0, then of
tile row 1, and so on. It then shifts one position a cycle towards the top,
which sees output rows 4, 0, 5, 1, 6, 2, 7, 3 on 8 consecutive cycles. This is
``rho``.

Spacing rule
------------

At ``load0`` every tile ignores its ``drain_in``, and at ``load1`` every tile
overwrites ``d0``. A previous block's data is therefore lost unless, just
before the next ``load0``, only ``d0`` and ``d1`` of tile row 0 still hold it,
because the top takes those two at ``load0`` and ``load1``. n cycles after
``load1`` the remaining 8 - n pairs sit in the first 8 - n positions of the
chain, so the next ``load0`` may come at the earliest 8 cycles after the
previous one. The issue logic enforces this by letting a block's last k-step
load only when at least 8 unfrozen cycles have passed since the previous last
k-step loaded. The offset from the load to ``load0`` is fixed, and stalls
freeze the link and the issue logic together, so the rule holds in unfrozen
cycles.

Results buffer and reservation
------------------------------

The results buffer holds 16 beats in flip-flops. The collector writes it from
the frozen side, and the results port or the update pipe reads it. Its head
drives the results port, so a beat written at one edge can leave at the next.

The issue logic keeps a count of free entries (credits), 16 after reset. A
block's last k-step may load into the port registers only when

* at least 8 credits are free, and
* at least 8 unfrozen cycles have passed since the previous last k-step
  loaded (the spacing rule).

That load takes 8 credits. A credit returns when a beat leaves the buffer (a
results transfer, or in update mode when the pipe has taken the beat's eighth
word) and counts for loads from the next cycle on. Back-pressure on the
results or write-back port therefore holds the issue of a last k-step and
never overwrites a shadow. Earlier k-steps of a block do not need credits,
because they produce no results.

Depth and the full-rate threshold
---------------------------------

Let L be the unfrozen cycles from the edge that loads a block's last k-step to
the edge that writes the block's first beat into the results buffer, and let
B be the cycles a block takes at full rate (``2 x KSTEPS`` at ``LANES`` = 8,
``4 x KSTEPS`` at ``LANES`` = 4). Take ``res_ready`` as held at 1. Beat i of a
block loaded at edge T is written at ``T + L + i``, leaves at ``T + L + i +
1``, and its credit counts for a load at ``T + L + i + 2``. The block's last
credit is back for a load at ``T + L + 9``.

Any depth of 8 or more is safe, because the reservation never lets the
buffer overflow. The depth sets the rate. With a depth of ``8n``, n blocks
can hold credits, so block m's last k-step waits for block ``m - n`` to have
left completely. The period of the last k-steps is then
``max(B, 8, (L + 9) / n)`` and the array runs at full rate when

* ``B >= 8`` (spacing rule), and
* ``n x B >= L + 9`` (credits).

With n = 1 the target of full rate at K = 64 and ``LANES`` = 8 (B = 16) would
need L of 7 or less, which no pipeline meets, because the 4 cycles to the
multipliers, the two-cycle accumulate loop and the drain into the buffer
already exceed it. With n = 2 (16 beats) it holds for any L up
to 23 at ``LANES`` = 8 and up to 55 at ``LANES`` = 4. The buffer therefore has
16 entries, and the full-rate threshold is

* ``K >= 8 x max(4, ceil((L8 + 9) / 4))`` at ``LANES`` = 8,
* ``K >= 8 x max(2, ceil((L4 + 9) / 8))`` at ``LANES`` = 4.

Below the threshold the array runs at ``B / max(B, 8, (L + 9) / 2)``. With
the measured L of 16 and 18 cycles, full rate needs K of 56 or more at
``LANES`` = 8 and K of 32 or more at ``LANES`` = 4. The bench run ``short``
sweeps K from 16 to 64 and shows the step at K = 56 (K = 48 gives 92.8%).

In update mode the pipe takes one gradient a cycle, so a beat's credit
returns 8 cycles after the previous one and the block's last credit counts
at ``T + L + 65``. Full rate then needs ``B >= 64`` (K of 256 or more at
``LANES`` = 8, 128 or more at ``LANES`` = 4) and ``2B >= L + 65``, which holds
for L up to 63.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.833 ns in ``func``, 10 ns in ``shift``
     - array, streams, issue, drain, update pipe
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - APB registers and the configuration hold register

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the top's
ports. Each goes through a two-flop reset synchronizer (``mte_reset_sync``)
and is then a synchronous reset of its domain, because the ASAP7 scan
flip-flops have no asynchronous reset. Both clocks must run during reset.
Assertion and release each take effect two or three edges of the domain's
clock after the pin changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 40 ns (4 ``apb_clk`` cycles) and 16 ``core_clk`` cycles
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles

The 40 ns let ``CORE_RESET`` show on the APB side before the core leaves
reset, and the 16 ``core_clk`` cycles let the reset reach every tile.
At power-up, release ``apb_rst_n`` no earlier than ``core_rst_n``. The core's
reset synchronizer and its ``core_in_reset`` flop can power up released, so
at a slow ``core_clk`` ``CORE_RESET`` reads 1 only from one ``core_clk``
cycle and two or three ``apb_clk`` cycles after the core's internal reset
first holds. An APB reset that ends before that can end its flush on an
acknowledge left from power-up, and a ``START`` accepted then is lost in the
core reset.

For bring-up, ``core_clk`` can run with a longer period, also slower than
``apb_clk``. From a period of 2.5 ns on, the 16 ``core_clk`` cycles are the
longer of the two minimum times and cover the 40 ns. The crossing described
next holds at every ``core_clk`` period and phase against ``apb_clk``.

Configuration and status crossing
---------------------------------

A ``START`` copies ``MODE`` to ``ETA`` into a hold register and raises a
request. The core synchronizes the request, copies the configuration on its
rising edge, starts the job and raises its busy level. Its acknowledge is the
synchronized request, registered once more and with no reset. The APB side
drops the request when it sees the acknowledge, and the acknowledge falls
once the core has seen the request low. The core copies at its third
``core_clk`` edge after the request rises, or at its fourth when the first
synchronizer stage settles late. It takes a request only while no job runs.

``STATUS.BUSY`` is the request, the synchronized acknowledge, the synchronized
busy level or the flush described below, and reads 0 while ``CORE_RESET``
reads 1. A ``START`` is refused while ``BUSY`` or ``CORE_RESET`` reads 1. The
request is set at the edge that ends the access phase of an accepted
``START``, so the next access already reads ``BUSY`` = 1. The core raises the
acknowledge and its busy level in the same cycle, and the acknowledge falls
only after the request's fall has crossed to the core, by which time the busy
level has crossed as well. The hold register loads only at an accepted
``START``, so it keeps the copied configuration until the core has taken it,
however soon after the ``START`` you rewrite the registers. The bench run
``slow_core`` runs at a 20 ns ``core_clk`` and rewrites ``KSTEPS``,
``BLOCKS``, ``MODE``, ``BETA`` and ``ETA`` in the accesses right after a
``START``.

An APB reset clears the request, even one that the core has not yet taken.
It also starts a flush, a handshake on a line of its own (``cfg_flush``, with
the core's ``core_flush_ack`` back). After the reset the APB side waits for
the synchronized flush acknowledge to read 0, raises the flush, waits for the
acknowledge to read 1, drops the flush and waits for the acknowledge to read
0 again. Until then ``BUSY`` reads 1 and every ``START`` is refused. The core
registers its synchronized flush as the acknowledge, so the acknowledge rises
no earlier than the core's capture of any request that was in its
synchronizer when the flush arrived, and it falls at least two ``core_clk``
edges after that capture. When the flush has ended, a job that the core took
from the cleared request therefore shows through the busy synchronizer. The
first wait keeps an acknowledge that is still high when the reset ends from
ending this flush.

The outcome of a ``START`` accepted shortly before an APB reset depends on
whether the core sampled the request before the reset cleared it:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The core sampled the request
     - The job runs once, with the configuration of that ``START``. ``BUSY``
       reads 1 from the reset until the job has ended.
   * - The core did not sample it (only at ``core_clk`` periods of 15 ns or
       more, where no core edge may fall between the ``START`` and the reset)
     - The job is lost and no result leaves. ``BUSY`` reads 0 once the flush
       has ended, and you write ``START`` again.
   * - A second ``START`` in either case, in any access after the reset
     - Refused with ``pslverr`` while ``BUSY`` reads 1. It is never taken by
       a running job.

The flush ends at the latest 12 ``core_clk`` periods and 12 ``apb_clk``
cycles after the internal APB reset ends, which is three rounds of four
``core_clk`` edges followed by four ``apb_clk`` edges, one round for each step
of the handshake. Counted from the rise of ``apb_rst_n``, that is 12
``core_clk`` periods and 15 ``apb_clk`` cycles.

If the reset came while the flush of an earlier APB reset was still running,
the acknowledge of the flush that the reset cut short can still be in the
core's synchronizers and end the new flush early. That is harmless, since
``make formal`` proves that no job is lost or disturbed, but the new flush's
own acknowledge can then arrive after the flush has ended. The APB side
therefore holds the end of the flush in a register of its own
(``flush_done``), set when the flush ends and cleared only by the next APB
reset, and ignores the flush acknowledge while it is set. Once the flush of
the last APB reset has ended, ``BUSY`` reads 1 only while a request is
pending or a job runs, and a ``START`` written while ``STATUS`` reads 0
(``BUSY`` and ``CORE_RESET`` both 0) is accepted if ``KSTEPS`` and ``BLOCKS``
are not 0. A driver can thus poll ``STATUS`` until it reads 0 and then write
``START``.

A core reset does not clear the request. The core acknowledges a request in
reset as well, without taking it, since its previous-request flag is held at
1 there. A ``START`` accepted before ``CORE_RESET`` reads 1 therefore runs if
its request reaches the core after the internal reset ends, and is lost if it
reaches the core in reset. ``BUSY`` reads 0 while ``CORE_RESET`` reads 1 and
then shows which, and after a lost ``START`` ``BLOCKS_DONE`` reads 0 until the
next job starts.

``make formal`` proves these rules on ``mte_apb_regs`` and ``mte_job_sync``
at every ratio of the two clocks, with one or two ``core_clk`` edges an
``apb_clk`` period, with ``core_clk`` slower than ``apb_clk`` and with both
clocks free, with free APB traffic and resets of both domains at any point,
and with a first synchronizer stage that may take a change one edge late. It
proves that the core takes a request only while idle and only one that the
APB side accepted, that a ``START`` is accepted only while the core is idle
and no request is on its way, that the hold register does not change while
the core can copy it, that ``BUSY`` reads 1 whenever the core is busy, and
that the flush ends within the three rounds and, once ended, stays ended
until the next APB reset, so that ``BUSY`` rises only with a request or a
job. The bench runs ``resets`` and ``slow_core`` assert an APB reset right
after a ``START``, and a second one during the flush, at 14.5, 20 and 40 ns,
and check every access and every result. They also cut the flush of a first
APB reset with a second, and a third, at every ``apb_clk`` step of the
flush, at 0.833, 14.5, 20 and 40 ns, then poll ``STATUS`` and write
``START`` after its first 0, which must be accepted and run its job.

Status returns as levels, each through its own two-flop synchronizer
(``mte_sync``): busy, acknowledge, flush acknowledge and core-in-reset. The
count of finished blocks crosses as a 16-bit Gray code with a synchronizer on
each bit. The count has no reset, so that a reset cannot tear it. The core
clears it at every new request that it acknowledges, in reset as well as out
of it, so a ``START`` that a core reset made lost leaves a count of 0. The
count takes every block whose last beat transferred up to the first edge at
which the internal reset is asserted, the third after ``core_rst_n`` falls or
the fourth when the first synchronizer stage settles late, because the end
of a block is registered without a reset and the count takes it at every
edge.

A read of ``BLOCKS_DONE`` cannot return a count that never existed:

* The count grows by one block at a time, which changes one bit of its Gray
  code. Two changes are at least 8 ``core_clk`` cycles (6.7 ns) apart, because
  a block leaves as 8 result beats, one a cycle, or as 64 write-back beats.
  The maximum delay of one ``core_clk`` period (833 ps) on the paths between
  the clocks keeps the bits of one change within about a cycle of each other.
  At an ``apb_clk`` edge at most one bit is therefore changing, and the
  synchronizers take either the old count or the new one. At a slower
  ``core_clk`` the changes lie further apart, while the bits of one change
  stay within the same 833 ps, so this holds at every longer period.
* The clear at a new request changes several bits at once, and is hidden.
  ``BLOCKS_DONE`` reads 0 from the edge that accepts the ``START`` until the
  synchronized acknowledge is low again. The core clears the count in the
  cycle in which it raises the acknowledge, in reset too. The acknowledge falls only after
  the request has dropped and crossed to the core, and its fall takes two more
  ``apb_clk`` cycles to cross back, so the cleared count has passed the
  synchronizers before the reads show it. This order does not depend on the
  ratio of the clocks.

The bench run ``crossing`` checks both. The simulator runs it with a model of
``mte_sync`` that takes a bit's change one edge late at random when the change
comes less than 1,666 ps (twice the bound) before the edge. Every
``BLOCKS_DONE`` read before and after 40 ``START`` commands and through their
jobs returned the last job's count, 0 or a count that the job had reached. In
trial runs the count tore once the window was 7 ns or more, longer than the
time between two changes, and it tore at 1,666 ps with a binary count in place
of the Gray code. Verilator, which sign-off uses, keeps the RTL synchronizer,
so there the run checks the same reads without late bits.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset alone
     - APB reset alone
   * - Job in flight
     - Lost. Input buffers, port registers, array, drain chains, results
       buffer and update pipe are emptied.
     - Runs to completion with the configuration it copied.
   * - Stream ports
     - Every ready and valid output is 0 during the reset and ready stays 0
       for 8 more ``core_clk`` cycles after the internal reset ends, so no
       transfer happens in the first 10 ``core_clk`` edges after
       ``core_rst_n`` rises.
     - Unaffected.
   * - APB port
     - Keeps working. Registers keep their values.
     - ``pready`` is 0 while the APB domain is in reset, so no access
       completes. Registers return to their reset values.
   * - Handshake in progress
     - The request stays until acknowledged. The core acknowledges it in
       reset without taking it, and takes a request that reaches it after
       the internal reset ends. A job that started is lost with the rest.
     - The request drops and the flush runs. A job that the core took, before
       or after the reset, runs to completion (see Configuration and status
       crossing).
   * - ``STATUS``
     - ``CORE_RESET`` reads 1 and ``BUSY`` 0.
     - ``BUSY`` reads 1 until the flush has ended, and then shows a running
       job through the busy synchronizer, which has no reset and keeps
       sampling.
   * - ``BLOCKS_DONE``
     - Reads the count as it stood, with every block whose last beat
       transferred up to the first edge at which the internal reset is
       asserted. After an accepted
       ``START`` that the reset made lost, reads 0 until the next job
       starts.
     - Reads 0 until a ``START`` is accepted or the core is seen busy,
       because before that the core's count may never have been cleared.

Stream beats accepted in the two or three ``core_clk`` cycles between the
fall of ``core_rst_n`` and the internal reset are lost with the job. Result
and write-back beats go on leaving in those cycles, up to and including the
first edge at which the internal reset is asserted, and a block whose last
beat is among them has left the engine and is counted. A first synchronizer
stage that settles late acts as a later fall of the pin.

The bench run ``resets`` puts the last beat of a forward and of an update
block at each of those edges at 0.833, 2.5 and 20 ns, and writes a ``START``
that a core reset makes lost after a job of three blocks at 0.833, 1.25 and
2.5 ns, 0 to 4 ns into the write. The runs ``resets``, ``apb`` and ``short``
begin with a power-up that releases ``core_rst_n`` first and a ``START``
lost in this way, at 0.833, 1.25 and 2.5 ns, and ``make reset-count`` runs
all three at both sizes.

Edges after a core reset are numbered from edge 0, the last ``core_clk`` edge
at which the internal reset is asserted, which comes two or three edges after
``core_rst_n`` rises. The core runs from edge 1 on. The stream readies rise at
edge 9, so the first transfer can come at edge 10, and you can find edge 0 at
the ports from it.

Scan
====

The design is fully scanned, and every array register is clock gated through
``mte_clock_gate``, a wrapper around the ASAP7 ICG cell whose test enable is
``scan_en``. Scan shift runs at 100 MHz on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - Tile
     - 2
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - Top
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``

Top chain k passes through tiles 2k and 2k + 1, with tile index 4R + C, in
this order: ``scan_in[k]``, tile 2k chain 0, tile 2k chain 1, tile 2k + 1
chain 0, tile 2k + 1 chain 1, ``scan_out[k]``. Chain 0 therefore serves
``u_tile_r0_c0`` and ``u_tile_r0_c1``, and chain 7 ``u_tile_r3_c2`` and
``u_tile_r3_c3``. The RTL holds this topology with each tile's ``scan_out``
tied to 0, so the top's ``scan_out`` is 0 in RTL. The flip-flops are stitched
in layout. Chain lengths, and the position of the top's own flip-flops in the
eight chains, are set when the chains are stitched and are reported from the
first scan-inserted layout.

Floorplan and clocking
======================

Tile
----

Utilization is the area of standard cells and taps over the core area, the
measure that sign-off and the router use. The tile core is sized for 68% of
the routed design:

``core area = (synthesized cell area x 1.073 + tap area) / 0.68``

The synthesized cell area counts every flip-flop at the size of its scan twin,
because the scan flip-flops are swapped in after the floorplan. The factor
1.073 allows for the cells that the clock tree, timing repair and hold repair
add. It was measured on run ``tile_route_1``, whose core was sized on the
netlist alone: its cells grew from 1,583.7 um2 to 1,699.6 um2, and the routed
tile filled 72.4% of its core. Note that 74% has been seen not to route. The
taps are estimated on the safe side, at two end caps a row and one for every
50 um of row. A core margin of 20 sites (1.08 um) on each side gives the
outline, and the die ratio (below) sets its shape. The floorplan script
computes the outline from the synthesized netlist and snaps the core to the
site grid and an even number of rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 10,392 cells, 1,585.5 um2 with scan flip-flops
   * - Expected once routed
     - 1,701.2 um2
   * - Taps
     - 551 estimated, 548 placed
   * - Core
     - 51.462 x 49.140 um (182 rows), 2,528.8 um2
   * - Tile
     - 53.622 x 51.300 um, 2,750.8 um2 (locked at 2,751 um2 or less)
   * - Utilization
     - 63.3% at the floorplan, 65.4% placed, 69.0% routed (68.9% without the
       spare cells)

These figures come from run ``release_2_0`` (see the run table), in which
the routed tile holds 11,942 cells. The routed tile fills a point more than
the 68% that the core is sized for, because the tile's port budgets from the
top (see *Tile port budgets*) call for hold padding on the column inputs and
the drain outputs, 215 cells more than in release 1.3 (run ``respin_2_0``),
and the spare cells take 0.1 point. The outline is frozen with the top's
floorplan, so the floorplan script stops if a netlist no longer fits it.

Tile pins are placed by data flow. The column bus, control, ``stall_in``,
``drain_out``, clock, reset and scan pins are on the south edge,
``drain_in`` is on the north edge, and the row bus and its control are on the
west edge.

Die
---

The 4 x 4 array stands above a strip on the south edge that holds the top's
cells. The channels between tile columns are 8 um and those between tile
rows, and between tile row 0 and the strip, 6.5 um (the limit is 10 um).
They hold repeaters and the drain links. The floorplan script derives every
size from the synthesized netlist and the tile's LEF, and prints it:

1. The top's cell area is that of its own cells with every flip-flop counted
   at the size of its scan twin, times 1.36, the growth from that netlist to
   the routed design with its taps. The routed top of run ``release_build``
   held 8,768.0 um2 of its own cells and taps against 6,446.5 um2 in its
   netlist.
2. The strip is as high as rows across the core's width need to hold those
   cells at 65% utilization.
3. The die height is the strip, one row channel, the array and a 4 um margin
   at the north edge. The die width is the height divided by 1.1, so the die
   is wider than the array, and the array is centred with equal margins west
   and east, which hold repeaters and cells like the channels.

The strip and the width depend on each other, so the script iterates, then
snaps the die to whole sites and an even number of rows and steps the tiles on
the 0.048 um track pitch. Where snapping would take the die past its locked
area of 75,615 um2, the strip gives up two rows at a time.

The row channels set the height left for the strip. The die's area is locked
and its ratio is 1:1.1, so its height is at most 288.4 um, of which the tiles
take 205.2 um and the north margin 4.0 um. With 8 um row channels the strip
would be 47.0 um high, and the routed top would fill 73.5% of its rows. With
6.5 um it is 53.0 um high. The row channels in ``release_build`` held only
9.1% of their rows in cells, and the channel above the strip 63.4%, so routing
rather than cells sets their width. Global and detailed routing of the 6.5 um
channels found no overflow and no violation (runs ``top_recovery_5`` and
``release_1_1``). The column channels keep 8 um, since a narrower array would
only widen the side margins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Tile (LEF)
     - 53.622 x 51.300 um
   * - Tile pitch
     - 61.632 x 57.840 um (channels 8.010 and 6.540 um)
   * - Top's cells in the netlist
     - 31,704 cells, 6,453.1 um2 with scan flip-flops
   * - Top's cells and taps expected once routed
     - 8,776.2 um2
   * - South strip
     - 52.980 um high, 13,497.3 um2 of rows, 65.0% utilization
   * - Margins beside the array
     - 11.808 um west, 11.898 um east, 4.020 um north
   * - Die
     - 262.224 x 288.360 um (W:H 1:1.100), 75,614.9 um2 (locked at 75,615
       um2 or less)
   * - Core
     - 260.064 x 286.200 um, 74,430.3 um2

These figures come from the floorplan of run ``release_2_0`` (see
*Kayes-MTE integration notes*, section *Runs behind the figures*), on the
synthesized top and the LEF of its tile. Every size equals that of release
1.1, since the top's netlist comes within 0.1% of release 1.1's area and the
die stands at its locked area. The routed DEF gives the same die,
core and tile origins. The placer puts the port registers along their pins,
the APB registers in the western 100 um of the strip from their pins on the
west edge, and the weight-update pipe in the east end under its ports. The
crossbar slices and launch registers are not fenced, and land between the
operand pins and the west half of the array.

The floorplan check divides all of the top's cells and taps, wherever they
stand, by the strip's rows, and holds the result within 5 points of 65% both
placed and routed. In ``release_2_0`` the top fills 61.5% of the strip's rows
placed and 64.2% routed, spare cells included (60.6% and 64.6% in
``release_1_1``). Hold repair builds its buffers mostly from the kit's
delay cells (``HB1xp67`` to ``HB4xp67``), which give more delay for their area
than plain buffers.

Pins
----

The south edge carries 1,163 pins in the memory partition's order, west to
east: operand B, operand A, results, weight read, write-back, and ``stall``
east of the write-back group. Each group has its data bits in ascending order,
with its valid and ready pins between the two halves. Pins on the south
edge are on M5, whose track pitch is 0.048 um. Four tracks (0.192 um) a pin
spread the group over ``1,163 x 0.192 = 223 um`` of the 262.2 um edge, with
three free tracks between pins for the wires into the strip. Five tracks
(0.240 um) would need 279 um, more than the die is wide. The pin pitch is
therefore 0.192 um, and the abutting memory partition uses the same pitch. The
pin order file is generated from the bus order and is a hand-off view.

The APB, clock, reset and scan pins are on the west edge beside the strip, on
M4. The input and output of each scan chain sit next to each other, at the
height of the band of the strip that the chain sweeps.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Tile
     - M1 to M5
     - M1 rails, M5 straps (the tile's supply pins)
   * - Top
     - M1 to M7, column buses on M7 over the tile columns, row buses on M6
       over the tile rows
     - M8 and M9

Power grid and IR drop
----------------------

The top's M8 straps cross every tile at most 15 um apart, with a via stack
down to the tile's M5 straps at each crossing, and M9 straps carry the supply
across the die. The static IR drop limit of 3% per rail is shared out between
the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - Tile, fed at the top's landing points on its M5 straps
     - 1.0%
     - 7.0 mV
   * - Top, to the landing points
     - 2.0%
     - 14.0 mV
   * - Total per rail
     - 3.0%
     - 21.0 mV

The drop is measured at the typical corner's 0.7 V supply with the power of
the workload run, as the sign-off command measures it.

The tile's sign-off takes its supply sources at exactly those landing points,
so the drop along the M5 straps between M8 crossings counts in the tile's
share. With a uniform load that drop grows with the square of the crossing
spacing, so halving the spacing from 30 um (about 1% by estimate) to 15 um
leaves about a quarter of it and keeps most of the tile's 1.0% for the rails
and vias.

Clock tree and skew
-------------------

``core_clk`` is balanced from one tree at the top to the 16 tile clock pins and
the top's own registers. Skew across the hierarchy is at most 120 ps, checked
on flat timing of all ``core_clk`` registers at every corner. It is shared
out so that each level can be closed alone.

.. list-table::
   :header-rows: 1

   * - Scope
     - Skew limit
   * - Across one tile's registers, gated and free
     - 50 ps
   * - Between the top's registers and each tile's clock pin arrival plus
       its mean internal latency
     - 70 ps
   * - Flat, all ``core_clk`` registers
     - 120 ps

``scan_en`` is held at 0 by case analysis in ``func`` only. In ``shift`` it is
a timed input with a 5 ns budget and its own buffer tree, so the
shift-to-capture transition at every scan enable and clock-gate test enable is
timed and repaired.

Slew, load and fanout limits
----------------------------

The kit's SS libraries (the platform's SS NLDM Liberty, at 0.63 V and 100 C)
limit every pin to a transition of 320 ps (``default_max_transition``) and
every output to its own ``max_capacitance`` (23.04 fF on the smallest
cells, 184.32 fF on ``BUFx4``). Sign-off holds the design to these at every
corner. The libraries set no fanout limit, so the constraints of both levels
set one of 44 loads on the design (``set_max_fanout 44 [current_design]``).
Synthesis buffers against it, the layout's repair splits every net over it,
and sign-off's electrical check lists every driver over it in each mode and
at each corner. The check judges the propagated clock nets too, but not
nets that case analysis holds constant, so the ``scan_en`` tree is judged in
``shift`` only. The repair leaves the clock nets to the clock tree builder,
whose leaves in ``release_build`` drive at most 41 sinks at the top and 31 in
the tile. Note that the top's leaves come within 3 sinks of the limit, so a
tree built from larger sink clusters will fail the check.

The limit is the number of loads that one ``BUFx4`` can drive at SS while its
output transition stays within 80% of the slew limit. The other 20% is left
for the resistance of the wire to the farthest load, which a lumped load
leaves out. The buffer is the RVT one, the weakest of the three threshold
voltages in the layout, and its input transition is taken at the limit. Each
load is the heaviest common input, the scan enable of ``SDFHx1``, with the
wire that it adds.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Slew limit
     - 320 ps
     - ``default_max_transition``, SS libraries
   * - Output transition allowed at the driver
     - 256 ps
     - 80% of the slew limit
   * - ``BUFx4_ASAP7_75t_R`` output transition at 320 ps input
     - 176.3 ps at 46.08 fF, 338.6 ps at 92.16 fF (rising, the slower edge)
     - RVT INVBUF SS library
   * - Load at 256 ps
     - 68.7 fF
     - linear between the two table points
   * - Input capacitance of one load
     - 1.05 fF (``SDFHx1`` ``SE``, 1.02 to 1.08 fF across the threshold
       voltages), against 0.55 fF for a flip-flop's ``D`` and 0.96 fF for
       ``NAND2x1``
     - LVT SEQ and SIMPLE SS libraries
   * - Wire per load
     - 0.5 fF, about 2.9 um at the platform's 0.173 fF/um
     - nets of 9 to 32 loads in ``release_build`` carry 0.12 to 0.25 fF a
       load on average, and nine in ten of the top's less than 0.47 fF
   * - Fanout limit
     - 68.7 / (1.05 + 0.5) = 44.3, taken as 44
     -

A ``BUFx8_ASAP7_75t_R`` reaches 256 ps at 133.2 fF, so a net at the limit
loads it to about half of that, and the LVT and SLVT buffers drive more
still.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. The placement stage adds them right after global placement and
scan stitching (``flow/spares.tcl``), in clusters that it places by querying
the registers by name. Each level has a plan (``flow/tile/spares.txt`` and
``flow/top/spares.txt``) that gives the cells of each kind of cluster, the
regions and the reach, and the floorplan check reads the same plan.

A region cluster holds the cells of one change the size of ``eco1``, which
took 21 cells (see *Kayes-MTE integration notes*, section *Functional ECO
eco1*), four general gates and two more delay cells. A small cluster holds two
flip-flops and seven gates. Every spare is RVT, because most spares stay idle
in most dies and RVT leaks less than LVT. An RVT cell has the footprint of its
LVT twin, but a change of threshold voltage changes the base layers, so a
metal-only fix takes each spare as it is. Note that ``eco1`` took its
flip-flops, inverter and delay cells in LVT (``SDFHx1_L``, ``INVx1_L``,
``HB1xp67_L``) and only its four gates in RVT, so a change of that kind made
from spares is slower and must be timed with the RVT cells.

.. list-table::
   :header-rows: 1

   * - Cell (``*_ASAP7_75t_R``)
     - Region cluster
     - Small cluster
     - Use
   * - ``SDFHx1``
     - 7
     - 2
     - register
   * - ``INVx1``
     - 8
     - 2
     - the D input of a flip-flop that gives only QN, and polarity
   * - ``AOI21x1``, ``OA211x2``, ``AND2x2``, ``AND4x1``
     - 1 each
     - 1 ``AOI21x1``
     - the gates of ``eco1``
   * - ``NAND2x1``, ``NOR2x1``, ``OAI21x1``
     - 1 each
     - 1 each
     - any small function
   * - ``XOR2x1``
     - 1
     - 1
     - compares, parity and sign, which take three or four other gates
   * - ``HB1xp67``
     - 4
     - 1
     - hold delay on a new short path
   * - ``TIELOx1``
     - 2
     - 1
     - ties the inputs
   * - Cells
     - 29
     - 11
     -

Clusters are placed as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Kind
     - Placed at the registers of
     - Flip-flops on
   * - Top
     - ``apb_0``, ``apb_1``
     - region
     - ``u_apb_regs`` (278 registers)
     - ``apb_clk``
   * - Top
     - ``sync_0``, ``sync_1``
     - region
     - ``u_job_sync`` and the synchronizers of ``u_apb_regs`` (182)
     - 4 ``apb_clk``, 3 ``core_clk``
   * - Top
     - ``update_0``, ``update_1``
     - region
     - ``u_update_pipe`` (3,057)
     - ``core_clk``
   * - Top
     - ``crossbar_0``, ``crossbar_1``
     - region
     - ``run_enable_q`` and ``ctl_*_q`` of the four crossbar slices (24)
     - ``core_clk``
   * - Top
     - ``strip_00`` and on
     - small
     - a grid over the south strip
     - ``core_clk``
   * - Top
     - ``channel_00`` and on
     - small
     - registers that the grid leaves beyond the reach
     - ``core_clk``
   * - Tile
     - ``control_0``
     - small
     - ``array_enable_q``, ``load_acc*_pipe_q``, ``start_pipe_q``,
       ``ctl_*_q``, ``stall_q`` and ``fmt_*_q`` (48)
     - ``clk``
   * - Tile
     - ``accumulate_0``
     - small
     - the accumulators of both columns (152)
     - ``clk``

The registers of a region with two clusters are cut at their median along the
longer side of their spread, and each half gets a cluster at its centroid, so
that each cluster can take one change near its half. The crossbar's control
registers stand in the channel between tile columns 0 and 1, from the strip up
to tile row 3, so both crossbar clusters stand in that channel. The job
synchronizer is taken with both ends of its crossing, because a change there
needs flip-flops on both clocks, as ``eco1`` did, and its clusters carry them
in ``eco1``'s proportion. A new crossing between the two clocks gets no credit
for a common clock path, so it can start below the hold margin of 10 ps. The
flush crossing of ``eco1`` read -13.8 ps in ``shift`` at global route (run
``eco1``). An ``HB1xp67`` adds about 12.5 ps at FF in front of a flip-flop
input (RVT FF library), so such a crossing takes two and then keeps about 11
ps. The four delay cells of a region cluster cover two crossings. Each spare
is named ``spare_<cluster>_<cell>_<n>`` (for example
``spare_sync_1_SDFHx1_4``), and each tie net ``spare_<cluster>_tie_<n>``. In
the routed layouts that run ``spare_reach`` read, the top holds 848 spares in
64 clusters (8 region, 42 grid and 14 channel clusters, 168 flip-flops) and
the tile 22 in 2.

Every register of the top has a cluster within the reach D = 20 um, measured
along the routing grid from the register's centre to the mean of the
cluster's cells. D bounds the wire from a register to its nearest cluster.
It is the length at which one wire driven by an x1 spare costs what nearly
every register of the top keeps in setup slack.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Driver
     - ``INVx1_ASAP7_75t_R`` at SS, 40 ps input transition, rising output
       (the slower edge)
     - RVT INVBUF SS library
   * - Load
     - one ``INVx1`` input, 0.58 fF
     - same
   * - Wire
     - 32.3 ohm/um and 0.173 fF/um
     - the platform's signal wire
   * - Delay added at 20 um
     - 25.4 ps at the driver for 3.47 fF, 1.5 ps in the wire (Elmore), 11.8
       ps in the load for its transition of 64.7 ps against 21.9 ps, 38.8 ps
       in all (21.2 ps at 10 um, 56.1 ps at 30 um)
     - the same tables, linear between points
   * - Setup slack of the top's registers at SS
     - at least 40 ps at every register input but 36 of 12,379, which are 33
       in the update pipe's two FMAs and 3 in the first entry of the operand
       B buffer
     - run ``spare_cells_base``, routed top without spares
   * - Reach D
     - 20 um
     -

D bounds that wire and nothing else. A change puts a spare gate into a path,
so the path gains a wire to the spare driven by the existing cell, the gate's
own delay and a wire back to the register, and the gate's input adds its load
to the existing net. Run ``spare_reach`` put the ``XOR2x1`` of the nearest
cluster in front of the D pins of 30 registers of the routed top, 0.3 to 19.5
um away, and timed them at SS. It cost 37.5 to 82.7 ps within 10 um and 67.6
to 107.2 ps beyond, against 38.8 ps for the wire alone, and even an ``INVx1``
cost up to 70.9 ps. In the same top 656 of the 12,375 registers keep less than
100 ps of setup slack. The reach therefore does not tell whether a change
meets timing, and every change is timed with its spares at their places before
a cluster is chosen (see *Kayes-MTE integration notes*, section *Taking spares
in a metal-only ECO*).

The strip gets a grid of small clusters planned for 18 um, so that
legalization has 2 um of the reach. Rows and columns are chosen so that half
the row pitch and half the column pitch add up to 18 um with the fewest
clusters, 14 x 3 over the strip's 260.1 x 51.9 um. Registers beyond 18 um of
every cluster, which all stand in the channels, then get a small cluster at
the centroid of the largest group of them within 18 um of one, until none is
left. Global placement can leave a register or a centroid over a tile, so both
are taken at the nearest point of a row, where legalization puts them. The
tile has no reach of its own, and in run ``spare_cells_2`` every register of
the tile is within 53.0 um of one of its two clusters.

The inputs of every spare are tied low by the cluster's own ``TIELOx1`` cells,
with at most 44 inputs on a tie cell (the fanout limit), so a region cluster
with 55 inputs has two and a small cluster with 21 has one. A tied input never
floats, so no spare draws short-circuit current and none reads unknown in
simulation. The outputs are left open. A fix then cuts a spare's inputs off
the tie net and draws new wires, and no output connection has to be cut.

The clock pins of the spare flip-flops are on the root net of their clock
(``core_clk``, ``apb_clk`` or the tile's ``clk``) before the clock tree is
built, so the tree builder balances them with the other registers. A fix in
the metal layers cannot add clock buffers, so a flip-flop that it takes must
already have its balanced clock. The root is not gated, while many registers
that a spare flip-flop would extend stop on stall behind a clock gate: in the
tile the ``g_gate[k]`` gates of ``load_acc*_pipe_q``, ``start_pipe_q``,
``fmt_*_q`` and the accumulators, and at the top the crossbar's ``ctl_*_q``. A
spare flip-flop that must stop with such registers has its clock pin moved
onto their gated clock net, or holds its value through a feedback built from
spare gates. Moving the clock is preferred, because it costs no gate and stops
the flip-flop on the same enable as its neighbours. The integration notes give
both ways. In run ``spare_cells_2`` the top's spare flip-flops on ``core_clk``
see the clock 319.7 to 345.4 ps after the pin at SS, within the 197.8 to 347.1
ps of the top's registers (mean 327.1 ps), and the tile's at 135.7 ps, within
its 134.5 to 149.5 ps.

The spare flip-flops are not in the scan chains, since the stitcher runs
before they exist. A flip-flop whose D is tied captures a constant, so in a
chain it would add a shift cycle and cover no fault. Its SE is tied low too. A
fix that takes one connects SE to ``scan_en`` and stitches it into the nearest
chain, as ``eco1`` stitched its new flip-flops.

The gates, delay cells, tie cells and tie nets are set ``dont_touch``, so that
the repair steps never resize, buffer or remove them. A fix must clear it on
each cell and tie net that it takes. The flip-flops stay free, because a
``dont_touch`` flip-flop stops the clock tree builder. With constant inputs
and an open output a spare flip-flop lies on no path that repair works on, and
the floorplan check finds every one still ``SDFHx1_ASAP7_75t_R`` in the routed
layouts.

The tile's core is sized from the netlist, which does not hold the spares, and
its outline is frozen. The spares take 3.0 um2 of it, 0.1 point. The routed
tile of run ``spare_cells_2`` fills 68.6% of its core, 68.5% without the
spares, and 68.6% in run ``spare_cells_base_2`` from the same netlist without
spares. The repair after the clock tree and at global route varies by a few
tenths of a point from one placement to another, and in the first pair of
runs it added 0.5 point more with the spares (runs ``spare_cells`` and
``spare_cells_base``). At the top the spares take 117.6 um2, 0.9 point of the
strip's rows, which are filled 61.6% placed and 64.9% routed in run
``spare_cells_2``, against 60.6% and 64.1% without them.

The floorplan check counts every cluster's cells by type against its kind,
requires every region cluster, checks that each input is tied within its
cluster with at most 44 on a tie and that no output drives anything, traces
each spare flip-flop's clock to its port, keeps each spare within 10 um of its
cluster's mean, and measures the reach from every register of the top. It
runs on the placed and the routed layouts of both levels, and ``make
floorplan-check-nospares`` and ``make floorplan-check-bad-spares`` see it
fail. The equivalence check takes the spares off its copy of a routed netlist
once it has shown that they drive nothing.

Tile interface
==============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` synchronous, active low
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
   * - ``stall_in``
     - in
     - 1
     - from the top's replica for the tile column (cycle 1)
   * - ``row_data``
     - in
     - 64
     - row bus
   * - ``col_data``
     - in
     - 128
     - column bus
   * - ``ctl_valid``, ``ctl_acc``, ``ctl_first``, ``ctl_last``, ``ctl_pass``
     - in
     - 1 each
     - travel with ``row_data``
   * - ``fmt_row``, ``fmt_col``
     - in
     - 1 each
     - constant during a job
   * - ``drain_in``, ``drain_in_valid``
     - in
     - 64, 1
     - from the tile to the north
   * - ``drain_out``, ``drain_out_valid``
     - out
     - 64, 1
     - registered (``d0``, ``v0``)

The tile takes the slot at its inputs at every unfrozen edge of ``clk`` out of
reset. An edge is frozen when the tile sampled ``stall_in`` = 1 two edges
before it (cycles 2 and 4 of the stall path table). The pair of a slot with
``ctl_valid`` and ``ctl_last`` loads into the drain link at the 10th unfrozen
edge after the slot was taken, as ``load0`` for ``acc0`` and ``load1`` for
``acc1``. ``drain_out`` is undefined while ``drain_out_valid`` is 0, because
``d0`` has no reset and changes in every unfrozen cycle.

Tile reset
----------

``rst_n`` is sampled at the rising edge of ``clk`` like every other input. The
edges of a reset are counted from the first one at which ``rst_n`` is 0. The
top holds its tiles in reset far longer than this minimum (see Clocks and
resets). The rules hold at every reset length and stall pattern, and you need
them when you drive a tile alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - Low time
     - At least 2 edges. By the end of the second edge every register with a
       reset has taken it, from any state, power-up included.
   * - ``drain_out_valid``
     - 0 after the first edge of the reset, or after the second when the
       first is frozen, and 0 until the reset ends.
   * - Slots and ``drain_in`` beats
     - Dropped when presented at an edge of the reset. Every slot and pair
       that the tile held is lost.
   * - ``stall_in``
     - A value sampled at an edge of the reset counts as 0. The first two
       edges after the reset are therefore never frozen, and a 1 sampled at
       the first of them freezes the third.
   * - After the reset
     - The first edge with ``rst_n`` at 1 takes a slot and a ``drain_in``
       beat. ``drain_out_valid`` stays 0 until a ``drain_in`` beat or the
       pair of a last slot, taken after the reset, reaches ``drain_out``. A
       block whose slots all come after the reset drains its own values.

Tile port budgets
-----------------

The tile is closed alone, against a budget at each port that stands for the
top's side of the path. Like the top's own budgets, each one counts from the
mean clock arrival at the tile's registers. An input's maximum is the latest
arrival that the tile must still capture, and an output's maximum is the part
of the period that the top takes after the port. The minimums bound the
earliest arrival and the latest capture for hold.

Every budget is taken from what the top delivers in flat timing of the
release 1.3 layout, which is the routed tile in all 16 positions of the routed
top with ``eco1``. For each port, mode and corner, ``make flat-paths`` finds
the worst path through the port in each tile and keeps the worst tile. The
delivered figure is the external delay at which the tile alone would see
exactly that flat slack. A maximum is the delivered figure plus the setup
margin, rounded up to 5 ps, and a minimum is the delivered figure less the
hold margin, rounded down to 5 ps. Sign-off holds every input maximum to at
least half the period, every output maximum to at least 70% of it and every
minimum to at most 0, and those limits stand wherever the derived figure is
easier. Note that they keep the two budgets of a drain link 166.6 ps above
the period in ``func``, so a link between two tiles closes when each tile
meets its own budget and the channel between them takes less than that.

The margin is the sum of what a new layout of either level can move the
delivered figures by. Each term is measured on this design.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup, SS
     - Hold, SS and FF
     - Measured as
   * - The top's clock tree
     - 16.6 ps
     - 27.3 ps, 12.8 ps
     - for setup, spread of the clock arrival at the 16 tile clock pins, flat,
       release 1.3; for hold, largest move of a top register's clock against
       the mean clock arrival of the tile that it drives or captures, between
       the release 1.3 top and the first release 2.0 top (run
       ``tile_budgets_f1``)
   * - The tile's own layout
     - 4.8 ps
     - 5.6 ps, 4.1 ps
     - largest move of the delivered figure of a group that the top drives
       or captures, when the trial tile of run ``tile_budgets`` replaces the
       release 1.3 tile in the same top
   * - The top's routes
     - 48.7 ps
     - none
     - median repeater stage on the latest operand route (``col_data[12]``
       into tile r3_c2, seven repeaters of 41.8 to 73.1 ps)
   * - Margin
     - 70.1 ps
     - 32.9 ps, 16.9 ps
     -

The top's clock tree balances each tile clock pin against the latency in the
tile's timing view, but a new tree can put any tile anywhere within the spread
that the present one leaves. A new tile layout moves its own tree and the
load at its pins. Its mean clock arrival at SS was 1.9 ps earlier in the
trial than in release 1.3, and 4.0 ps later in a control layout with the
release 1.3 budgets. ``drain_in`` moved further, by 61.3 ps, because the
tile to the north changed too, and it stays 205 ps inside its share. A new
top keeps the die, the tile positions, the pins and the bus layers, so each
route keeps its length, and placement and repair change where its repeaters
stand and add or drop about one of them. The routed tops of releases 1.2 and
1.3 deliver the same figures within 0.1 ps, because ``eco1`` touched no path
to a tile.

The hold margin's clock term is not the spread among the tile clock pins,
because a hold path to or from the top has a top register at its other end.
The top's tree balances that register against each tile clock pin plus the
tile's latency, and a new tree can put it elsewhere within its bound. The
drain collector's ``beat_data_q[93]`` came to clock 20.7 ps after the mean
arrival of tile r0_c1 at SS, where in release 1.3 the worst drain path ended
at ``beat_data_q[92]``, 4.7 ps before it. That moved the delivered ``drain_out`` minimum from -12.6 ps to
-41.0 ps, beyond the first margin of 22.2 ps. In the same new top the
launch registers of every input group moved later against their tiles, which
helps hold, so the largest move of a top register against a tile came from
the collector: 27.3 ps at SS and 12.8 ps at FF.

The top's tree is built to a skew bound of 50 ps, so a register can in
principle move up to 50 ps less its present offset. For ``drain_out`` that
asks for -75 ps. A trial tile laid out with -75 ps missed hold by 25.1 ps on
``drain_out``, because the repair gives back the hold buffers that the
output's 70% share cannot pay for, and it kept only 10.8 ps of setup at
69.5% utilization. The margin therefore takes the move measured on a whole
new top, which is under the bound, and the check below measures it again on
every new top. Inputs and outputs take the same term. A top whose tree puts
the collector more than 31.8 ps later against the tiles of row 0 than
release 1.3 does must pad the drain routes itself, and ``make flat-paths``
shows it.

The setup margin keeps its terms. In the same new top the largest move of a
maximum was 40.9 ps (``stall_in``), which left it 32.3 ps, and it came from
the route, since the stall replica's clock moved 1.6 ps earlier against its
tile.

The hold margin has no route term. The top's hold repair times every route
into a tile through the tile's timing view and pads the top's side, so a
route that comes out faster in a new top is the top's to fix. A route term
would make each of the 16 tiles pad for it as well, and that padding lengthens
the setup path of the same port. With the minimums below, the tile of run
``tile_budgets_f1`` holds 720 hold buffers, against 586 with the first
minimums, at 69.0% utilization.

The margin does not cover a change of the floorplan, the pin order, the bus
layers or the clock tree's structure (such as the lead of the operand
branch). It does not cover a route that is buffered afresh with many more,
smaller repeaters either: ``row_data[41]`` and ``row_data[42]`` run the same
length into tile r2_c3 with 7 and 13 repeaters and arrive 130 ps apart.
Crosstalk is not timed, and the check uses the router's timer on the flow's
parasitics, not sign-off's.

Ports share a budget where they share a source and a route. The delivered
figures below are those of ``func``, the maximum at SS and the minimum at its
worst corner. ``ctl_pass`` is read by nothing at ``LANES`` = 8 and is not
timed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Source
     - Latest, delivered
     - Maximum
     - Earliest, delivered
     - Minimum
   * - ``row_data``, ``col_data``
     - launch registers in the strip
     - 493.5 ps, ``col_data[12]`` of r3_c2 (``row_data[42]`` of r2_c3
       488.9 ps)
     - 580 ps
     - 11.4 ps at FF, ``col_data`` of r0_c1 (``row_data`` 30.1 ps)
     - -10 ps (``row_data`` 0)
   * - ``ctl_*``
     - beside the row launch registers
     - 386.8 ps, ``ctl_first`` of r3_c3
     - 460 ps
     - 13.4 ps at FF, ``ctl_first`` of r0_c1
     - -5 ps
   * - ``fmt_row``, ``fmt_col``
     - the top's registers for the tile column
     - 437.5 ps, ``fmt_col`` of r3_c2
     - 510 ps
     - 42.4 ps at FF, ``fmt_row`` of r0_c2
     - 0
   * - ``stall_in``
     - stall replica of the tile column
     - 376.8 ps, r3_c0
     - 450 ps
     - 37.8 ps at FF, r0_c3
     - 0
   * - ``rst_n``
     - the top's reset register for the tile column
     - 349.1 ps, r3_c2
     - 420 ps
     - 48.4 ps at FF, r0_c1
     - 0
   * - ``drain_in``, ``drain_in_valid``
     - drain register of the tile to the north
     - 149.8 ps, ``drain_in[54]`` of r1_c1
     - 416.5 ps (50%)
     - 35.3 ps at FF, r0_c1
     - 0
   * - ``scan_in``
     - scan chain, a top flop or another tile
     - 528.2 ps, ``scan_in[0]`` of r3_c2
     - 600 ps
     - 67.5 ps at FF, r1_c3
     - 0
   * - ``drain_out``, ``drain_out_valid``
     - drain collector, or the tile to the south
     - 236.7 ps, ``drain_out_valid`` of r0_c0
     - 583.1 ps (70%)
     - -12.6 ps at SS, ``drain_out[28]`` of r0_c1
     - -50 ps
   * - ``scan_out``
     - scan chain, a top flop or another tile
     - 502.5 ps, ``scan_out[1]`` of r0_c3
     - 583.1 ps (70%)
     - 47.0 ps at FF, r1_c2
     - 0

The operand buses take 580 ps rather than the 565 ps derived, because
synthesis at 565 and 570 ps sized the tile to 1,454.7 um2, beyond its frozen
outline. The drain collector clocks late against the tiles of row 0, so
``drain_out`` needs the only large negative minimum. ``scan_en`` is held at 0
in ``func``, where its 416.5 ps only steers the layout's repair.

In ``shift`` every delivered figure but that of ``scan_en`` equals its
``func`` figure, and every maximum but that of ``scan_en`` is its share of
the 10 ns: 5 ns for inputs and 7 ns for outputs. ``scan_en`` arrives through
the top's own buffer tree behind the top's 5 ns budget, at 6,038.5 ps in tile
r2_c0 at SS, and gets 7 ns. The minimums are those of ``func``, and
``scan_en``'s is 0 (delivered 218.5 ps at FF).

``make flat-paths`` measures all of this again on any layout and any tile
constraints (``TILE_SDC``, ``TILE_FINAL_NETLIST``, ``TILE_FINAL_SPEF``,
``TOP_FINAL_NETLIST``, ``TOP_FINAL_SPEF``), prints the table of groups for
each mode and corner, and fails where a budget is easier than what flat
timing gives, on a port that cannot be timed, on a missing file and on an
unparsed line. Run it on every new layout of either level. It is part of
``make checks`` and takes about 25 s.
