=======================
Kayes-MTE interface
=======================

The engine has five valid/ready streams on ``core_clk``, a stall input, an APB
slave on ``apb_clk``, and scan ports. The operand streams feed the array, the
results stream returns FP32 blocks, and the weight-read and write-back streams
serve the weight-update pipe. You control jobs through the APB registers and
poll ``STATUS`` for their end. The engine has no interrupt.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - west
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - APB reset, active low
   * - ``opb_valid``, ``opb_ready``, ``opb_data``
     - in, out, in
     - 1, 1, 512
     - ``core_clk``
     - south, first from the west
     - operand B
   * - ``opa_valid``, ``opa_ready``, ``opa_data``
     - in, out, in
     - 1, 1, 256
     - ``core_clk``
     - south
     - operand A
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 256
     - ``core_clk``
     - south
     - results
   * - ``wmr_valid``, ``wmr_ready``, ``wmr_data``
     - in, out, in
     - 1, 1, 64
     - ``core_clk``
     - south
     - weight and momentum read
   * - ``wmw_valid``, ``wmw_ready``, ``wmw_data``
     - out, in, out
     - 1, 1, 64
     - ``core_clk``
     - south
     - weight and momentum write-back
   * - ``stall``
     - in
     - 1
     - ``core_clk``
     - south, east of the write-back group
     - freezes the array
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - west
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``apb_clk``
     - west
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - west
     - APB response
   * - ``scan_en``
     - in
     - 1
     - ``core_clk`` in ``shift``
     - west
     - scan enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``core_clk`` in ``shift``
     - west
     - scan chains

On the south edge the groups follow the order of the table from west to
east. Each group has its data bits in ascending order, with its valid and
ready pins between the two halves (``opb_valid`` and ``opb_ready`` lie between
``opb_data[255]`` and ``opb_data[256]``).

Streams
=======

A transfer happens on a ``core_clk`` edge at which valid and ready are both 1.

* The sender must not make valid depend on ready. Once it raises valid it
  holds valid and data until the transfer.
* The engine drives every ``*_ready`` and ``*_valid`` output straight from a
  flip-flop. Its ready may rise and fall without a transfer.
* The engine holds ``res_valid``, ``res_data``, ``wmw_valid`` and
  ``wmw_data`` until the transfer, and ``res_ready`` and ``wmw_ready`` may do
  anything.
* ``res_data`` is undefined while ``res_valid`` is 0, and ``wmw_data`` while
  ``wmw_valid`` is 0.
* No stream accepts or offers a transfer while the core is in reset, and
  ready stays 0 for the first 10 ``core_clk`` edges after ``core_rst_n``
  rises.

The operand and weight-read streams are accepted into input buffers whenever
the core is out of reset and a buffer has room, with or without a job. The
beats are used in arrival order, and a beat that a job does not use stays for
the next one. You must therefore send exactly the beats that each job
consumes (see Jobs in the specification).

``stall`` is sampled on every ``core_clk`` edge out of core reset, from the
first edge after the internal reset ends, and a stall during a core reset
does not count. Four cycles later it freezes the array and the top's compute
pipeline for as many cycles as it was 1.
The streams keep handshaking during a stall.

Beat layouts
============

Element e of an operand beat occupies bits ``[8e+7:8e]``. A slice is 64 bits,
one operand of 8 lanes, and lane l of a k-step is its reduction index l.

.. list-table::
   :header-rows: 1

   * - Beat
     - Width
     - Field
     - Bits
   * - Operand A
     - 256
     - slice r (r = 0 to 3), lane l
     - ``[64r + 8l +: 8]``
   * - Operand B
     - 512
     - slice j (j = 0 to 7), lane l
     - ``[64j + 8l +: 8]``
   * - Results
     - 256
     - output column j (j = 0 to 7) of one output row, FP32
     - ``[32j +: 32]``
   * - Weight read
     - 64
     - weight w, FP32
     - ``[31:0]``
   * -
     -
     - momentum m, FP32
     - ``[63:32]``
   * - Write-back
     - 64
     - new weight w', FP32
     - ``[31:0]``
   * -
     -
     - new momentum m', FP32
     - ``[63:32]``

A k-step takes two A beats (A1, then A2) and one B beat. Beat n of each
results block carries output row ``rho[n]``, ``rho = [4, 0, 5, 1, 6, 2, 7,
3]``. In update mode the n-th write-back beat of a job comes from the n-th
gradient (blocks in order, beats in ``rho`` order, words 0 to 7) and the n-th
weight-read beat. The specification gives the mapping of slices to output rows
and columns in each pass, and the numerics.

APB
===

The APB slave has no wait states. ``apb_pready`` is 1 except while the APB
domain is in reset, when it is 0 and no access completes. ``apb_pslverr`` is
valid with ``apb_pready`` in the access phase, and ``apb_prdata`` is 0 except
in the access phase of a read. Both come from registers that are loaded at the
end of the setup phase, as is the decision on a ``START``. An access therefore
sees the registers and the status as they stood in its setup phase. An access
is refused with ``apb_pslverr`` = 1 in these cases, and a refused write changes
nothing:

* an address not in the map, or with bits 1:0 not zero (reads return 0),
* a write to a read-only register,
* a ``START`` while ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` reads 1,
* a ``START`` while ``KSTEPS`` or ``BLOCKS`` is 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - write, reads 0
     - 0x0000_0000
     - starts a job
   * - 0x004
     - ``STATUS``
     - read-only
     - 0x0000_0001, ``BUSY`` until the flush has ended
     - job and core reset status
   * - 0x008
     - ``MODE``
     - read-write
     - 0x0000_0000
     - pass, formats, update
   * - 0x00C
     - ``KSTEPS``
     - read-write
     - 0x0000_0001
     - k-steps per block
   * - 0x010
     - ``BLOCKS``
     - read-write
     - 0x0000_0001
     - blocks per job
   * - 0x014
     - ``BETA``
     - read-write
     - 0x0000_0000
     - momentum factor, FP32
   * - 0x018
     - ``ETA``
     - read-write
     - 0x0000_0000
     - learning rate, FP32
   * - 0x01C
     - ``BLOCKS_DONE``
     - read-only
     - 0x0000_0000
     - finished blocks of the current or last job
   * - 0x020
     - ``ID``
     - read-only
     - 0x4D54_0000 + ``LANES``
     - identification

Reset values are those after an APB reset. A core reset leaves every register
as it is, except the status that it reports. Bits not listed below read 0 and
ignore writes.

.. list-table:: CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``START``
     - Writing 1 copies ``MODE`` to ``ETA`` and starts a job. Writing 0 does
       nothing.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``BUSY``
     - 1 from an accepted ``START`` until the job's last result has left,
       as seen through the synchronizers, and after an APB reset until the
       flush of the crossing has ended. Reads 0 while ``CORE_RESET`` reads
       1.
   * - 1
     - ``CORE_RESET``
     - 1 while the core's internal reset is asserted, seen through a
       synchronizer (one ``core_clk`` cycle and two or three ``apb_clk``
       cycles late).

.. list-table:: MODE
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``PASS``
     - 0 forward, 1 weight gradient
   * - 1
     - ``FMT_A``
     - format of operand A, 0 E4M3, 1 E5M2
   * - 2
     - ``FMT_B``
     - format of operand B, 0 E4M3, 1 E5M2
   * - 3
     - ``UPDATE``
     - 1 sends the gradients through the update pipe to the write-back port.
       Ignored while ``PASS`` is 0.

.. list-table:: KSTEPS, BLOCKS, BLOCKS_DONE
   :header-rows: 1

   * - Register
     - Bits
     - Function
   * - ``KSTEPS``
     - 15:0
     - k-steps per block, the reduction depth over 8
   * - ``BLOCKS``
     - 15:0
     - blocks per job
   * - ``BLOCKS_DONE``
     - 15:0
     - blocks of the current or last job whose results have all left the
       engine. Reads ``BLOCKS`` in every access after ``STATUS`` has read 0 at
       the end of the job, until the next ``START`` or APB reset. Reads 0
       while a ``START`` is being transferred, after an APB reset until a
       ``START`` is accepted or the core is seen busy, and after a ``START``
       that a core reset made lost until the next job starts.

.. list-table:: BETA, ETA, ID
   :header-rows: 1

   * - Register
     - Bits
     - Function
   * - ``BETA``
     - 31:0
     - beta of the update, FP32
   * - ``ETA``
     - 31:0
     - eta of the update, FP32
   * - ``ID``
     - 31:0
     - 0x4D54_0008 at ``LANES`` = 8, 0x4D54_0004 at ``LANES`` = 4

Concurrent requests
===================

APB accesses are serial, so two accesses never meet on one register. The
table gives the outcome wherever requests can meet on one register or
resource, and says where the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``MODE``, ``KSTEPS``, ``BLOCKS``, ``BETA`` or ``ETA`` during a
       job or during the configuration transfer
     - The register takes the value and reads it back. The running job keeps
       the configuration copied at its ``START``, and the new value takes
       effect at the next ``START``.
   * - ``START`` during a configuration transfer
     - Refused (``BUSY`` reads 1).
   * - ``START`` while a job runs, including the cycles in which its end is
       still crossing to ``apb_clk``
     - Refused while ``BUSY`` reads 1. You retry after ``BUSY`` reads 0.
   * - ``START`` while the core is in reset
     - Refused once ``CORE_RESET`` reads 1. A ``START`` accepted in the two or
       three ``apb_clk`` cycles before that runs its job if the request
       reaches the core after its internal reset ends, and no job otherwise.
       ``BUSY`` reads 0 while ``CORE_RESET`` reads 1 and then shows which.
   * - Operand beats before ``START`` or between jobs
     - Accepted while the input buffers have room, and used by the next job.
   * - Operand A and B beats in either order
     - Order free within the input buffers (three A, two B and two
       weight-read beats) and the results buffer, and each stream must be
       offered without waiting for transfers on another. A k-step loads when
       two A beats and one B beat are present.
   * - ``stall`` at a block end
     - The last k-step's load, the 8-cycle spacing count and the drain all
       freeze together. Results are bit-identical and in order.
   * - ``stall`` during a drain
     - The drain chains and the collector freeze, and the results port goes
       on sending beats already in the results buffer. No beat is lost or
       reordered.
   * - ``res_ready`` low at a block end
     - Beats wait in the results buffer. The next block's last k-step waits
       until 8 buffer entries are free, its earlier k-steps go on, and the
       operand buffers fill and drop ready. No result is lost.
   * - Weight-read beats against gradients
     - Order free within the input buffers (three A, two B and two
       weight-read beats) and the results buffer, and each stream must be
       offered without waiting for transfers on another. The n-th gradient pairs with the n-th
       weight-read beat of the job, and whichever arrives first waits.
       Weight-read beats wait in their input buffer, and gradients wait in
       the results buffer, which holds the issue through the reservation.
   * - ``wmw_ready`` low
     - The update pipe holds, gradients wait in the results buffer, and the
       issue holds as for ``res_ready``.
   * - Weight-read beats in a job without ``UPDATE``
     - Accepted while their buffer has room, and used by the next update job.
   * - APB reset and core reset together
     - Each domain resets as it would alone, and the order in which they end
       is free. Afterwards the registers hold their reset values, the core is
       empty, and once the flush has ended ``BUSY`` reads 0 and
       ``BLOCKS_DONE`` reads 0.
   * - Core reset during a job or a configuration transfer
     - The job is lost. A pending request stays until the core acknowledges
       it, which it does in reset too without taking it. ``BLOCKS_DONE``
       keeps the count as it stood, with every block whose last beat
       transferred up to the first edge at which the internal reset is
       asserted, and reads 0 after a ``START`` that the reset made lost.
   * - APB reset during a job or a configuration transfer
     - A job that the core has taken, or takes from the request that the
       reset clears, runs to the end with its copied configuration. ``BUSY``
       reads 1 from the reset until the flush has ended and then while the
       job runs, and every ``START`` in that time is refused. With
       ``core_clk`` at 15 ns or slower, an APB reset within three ``apb_clk``
       cycles of the ``START`` can clear the request before the core has
       sampled it. The job is then lost, and ``BUSY`` reads 0 once the flush
       has ended.
   * - Access right after an APB reset
     - ``BUSY`` reads 1 and a ``START`` is refused until the flush has ended,
       at the latest 12 ``core_clk`` periods and 15 ``apb_clk`` cycles after
       ``apb_rst_n`` rises. A ``START`` is never taken by a running job.
   * - APB reset during the flush of an earlier APB reset
     - As above. Once the flush of the last APB reset has ended, ``BUSY``
       reads 1 only while a request is pending or a job runs, and a
       ``START`` written while ``STATUS`` reads 0 is accepted if ``KSTEPS``
       and ``BLOCKS`` are not 0, so you can poll ``STATUS`` until it reads 0
       and then write ``START``.
   * - Stream transfer in the first cycle after the core reset ends
     - Not accepted. Ready stays 0 for the first 10 ``core_clk`` edges after
       ``core_rst_n`` rises, and a sender holds its beat until then.
   * - APB access in the first cycle after the core reset ends
     - Completes. ``CORE_RESET`` reads 1 for one more ``core_clk`` cycle and
       two or three more ``apb_clk`` cycles, and a ``START`` in that time is
       refused.
   * - APB access in the first cycle after the APB reset ends
     - Held in wait states (``apb_pready`` 0) until the internal APB reset
       ends, two or three ``apb_clk`` edges after ``apb_rst_n`` rises, then
       completes against the reset values.

The specification gives the full behaviour of a reset of each domain, the
minimum reset pulse widths and the results-buffer reservation rule.
