===========================
Kayes-MTE integration notes
===========================

Kayes-MTE is delivered as one hard partition, ``mte_top``, which you place
beside the memory partition of the learning cluster with its south edge
facing that partition's bus pins. It contains 16 instances of the hardened
tile ``mte_tile`` in a 4 x 4 array above a strip of the top's own cells. You
instantiate only ``mte_top``. Its function, registers and stream protocol are
in the specification and the interface description. These notes give what
the floorplan, timing, power and test owners of the SoC need.

These notes describe release 3.0. Its top is laid out anew from ``rtl/``,
which now holds the register ``flush_done`` that release 2.1 had added as
the metal-only ECO ``eco2``, and a mend of the block count through a core
reset. The tile is that of release 2.0, rebuilt byte for byte. Run
``respin_3_0`` built both levels in the working build, wrote the hand-off
views and ran the project's own checks, and run ``release_3_0``, the clean
``make signoff`` of the release, rebuilt the same layouts byte for byte and
signed both levels off. The tile's figures are those of run ``release_2_0``, since the
tile has not changed. Every figure that comes from a layout names the run
that gave it, and the last section says what each run is. The release notes
of each earlier release (``doc/release-*.rst``) give what it changed.

Changes in release 3.0
======================

What changes for you against release 2.1:

* The top's GDS, routed netlist, parasitics, SDC, timing reports and its
  four Liberty models are new, written from the new layout. Read the top's
  timing models again (see *Hand-off views*).
* Nothing changes at the top's boundary. The top's LEF and pin order file
  are byte for byte those of releases 2.1 and 2.0, and the top's
  constraints have not changed, so every port budget stands. The clock
  comes earlier at the top's registers, by 15.2 ps at SS and 10.6 ps at FF
  on the mean (see *Clocks*). Balance your side of each port against the
  new mean arrival.
* The tile and its views are those of release 2.0.
* The spare cells are all free again, 848 at the top in 64 clusters and 22
  in each tile (see *Spare cells*).
* The scan chains are stitched anew. Their lengths, ends and inversions
  have changed, and chains 2 and 5 are now the chains without an inversion
  (see *Scan*). Generate the test patterns again.
* ``flush_done`` is part of the RTL, with the function of release 2.1.
  After the flush of the last APB reset has ended, ``BUSY`` reads 1 only
  while a request is pending or a job runs.
* ``BLOCKS_DONE`` counts every block whose last beat transferred up to the
  first ``core_clk`` edge at which the internal reset is asserted, which is
  the third edge after ``core_rst_n`` falls, or the fourth when the first
  synchronizer stage settles late. After a ``START`` that a core reset made
  lost, it reads 0 until the next job starts. Before, it could show an
  earlier job's count or the contents it powered up with (finding E2 of the
  design review).

Nothing else changes in the function.

Outline
=======

The outline of both levels is fixed. The top's die and core below are read
from the routed DEF of ``respin_3_0`` and the tile's from that of
``release_2_0``, and neither has changed since release 1.1. The core is the
die less a margin of 1.08 um on every side, in rows of 0.27 um on a site of
0.054 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (W x H)
     - Die area
     - Locked limit
     - Core
   * - ``mte_top``
     - 262.224 x 288.360 um
     - 75,614.9 um2
     - 75,615 um2
     - 260.064 x 286.200 um, 74,430.3 um2
   * - ``mte_tile``
     - 53.622 x 51.300 um
     - 2,750.8 um2
     - 2,751 um2
     - 51.462 x 49.140 um (182 rows), 2,528.8 um2

The tiles are placed unmirrored (R0). Tile ``u_tile_r{R}_c{C}`` has its
origin at x = 11.808 + 61.632 C um and y = 59.520 + 57.840 R um, with row
R = 0 in the south and column C = 0 in the west. The channels between tiles
are 8.010 um across and 6.540 um up, and the array leaves 11.808 um in the
west, 11.898 um in the east and 4.020 um in the north. The strip holds the
top's own rows from the core's south edge up to y = 52.980 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - ``mte_top``
     - M2 to M7, clocks from M4 up
     - M1 and M2 rails, M5 straps in the strip and channels, M8 and M9
       straps over the whole die
   * - ``mte_tile``
     - M2 to M5
     - M1 and M2 rails, M5 straps (the tile's supply pins)

Treat the whole area of the partition as blocked from M1 to M9, because its
signals use M2 to M7 and its grid covers it on M8 and M9.

Pins
====

The streams and ``stall`` are on the south edge and everything else is on the
west edge. No pin is on the north or east edge.

South edge
----------

The 1,163 south pins are on M5, at a pitch of 0.192 um (every fourth
0.048 um track), each 0.024 um wide and 0.192 um long from the die edge. They
follow the memory partition's bus order from west to east: operand B,
operand A, results, weight read, write-back, then ``stall``. Within each group
the data bits ascend, and the valid and ready pins sit between the two halves
of the data, because they enable every data bit's input register and the
farthest bit is then half the group away. The table gives the centre of each
pin from the die's west edge, read from the routed DEF of ``release_1_1``.
The routed DEFs of ``release_2_0`` and ``respin_3_0`` place every pin at the
same centre.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - First pin
     - Last pin
     - Valid, ready
   * - Operand B
     - 514
     - ``opb_data[0]`` at 19.596 um
     - ``opb_data[511]`` at 118.092 um
     - 68.748, 68.940 um
   * - Operand A
     - 258
     - ``opa_data[0]`` at 118.284 um
     - ``opa_data[255]`` at 167.628 um
     - 142.860, 143.052 um
   * - Results
     - 258
     - ``res_data[0]`` at 167.820 um
     - ``res_data[255]`` at 217.164 um
     - 192.396, 192.588 um
   * - Weight read
     - 66
     - ``wmr_data[0]`` at 217.356 um
     - ``wmr_data[63]`` at 229.836 um
     - 223.500, 223.692 um
   * - Write-back
     - 66
     - ``wmw_data[0]`` at 230.028 um
     - ``wmw_data[63]`` at 242.508 um
     - 236.172, 236.364 um
   * - Stall
     - 1
     - ``stall`` at 242.700 um
     -
     -

The pin order file lists the same 1,163 pins from west to east, one a line
with its edge, layer and centre. The top's floorplan writes it from the
memory partition's bus order into ``build/mte_top/pin_order.txt`` (``make
pin-order``) and places the pins from it, and it is part of the hand-off.
Written for this die, it gives the position of every pin in the routed DEF,
and the file of ``respin_3_0`` is that of releases 2.1, 2.0 and 1.3 byte for
byte. The
memory partition must use the same order and pitch, so that every bus wire
runs straight across the boundary.

West edge
---------

The 102 west pins are on M4, at a pitch of 0.480 um, each 0.192 um long from
the die edge and 0.024 um wide. They sit beside the strip, from y = 2.796 um
to 51.276 um, south to north in this order. The positions are those of the
routed DEFs of ``release_1_1``, ``release_2_0`` and ``respin_3_0``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Centre (y)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 2.796, 3.276, 3.756 um
   * - ``apb_paddr[11:0]``, ascending
     - 4.236 to 10.476 um
   * - ``apb_pwdata[31:0]``, ascending
     - 10.956 to 28.716 um
   * - ``apb_prdata[31:0]``, ascending
     - 29.196 to 46.956 um
   * - ``apb_pready``, ``apb_pslverr``
     - 47.436, 48.876 um
   * - ``apb_rst_n``, ``apb_clk``, ``core_clk``, ``core_rst_n``, ``scan_en``
     - 49.356, 49.836, 50.316, 50.796, 51.276 um

Each scan chain's ``scan_in[k]`` and ``scan_out[k]`` are inserted next to each
other among the APB pins, at the height of the band of the strip that the
chain sweeps. The scan section gives their positions.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Drives
   * - ``core_clk``
     - 0.833 ns (1.2 GHz) in ``func``, 10 ns in ``shift``
     - the array, the streams, issue, drain and the update pipe, with one tree
       to the top's registers and the 16 tile clock pins
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk`` in ``func``
     - the APB registers and the configuration hold register

The timing of the partition assumes that a ``BUFx4_ASAP7_75t_L`` drives
each clock pin, as it does every other input. In ``shift`` the tester's scan
clock must drive both clock pins, because chain 0 passes through the
``apb_clk`` registers.

Insertion delay
---------------

The table gives the clock arrival at the register clock pins, from a rising
edge at the pin, as the latest arrival without the 5% derates. The project's
skew check (``make check-skew``) timed the routed netlists and parasitics in
one session for each corner: the top with the tiles as their timing views,
the tile alone, and both levels flat. The tile's own figures are those of
``release_2_0``, and the others those of ``respin_3_0``. The tile clock pins
are the top's session's arrival at each tile less the tile's mean internal
delay. The counts include the spare flip-flops on ``core_clk``, 146 at the
top and 4 in each tile.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - Count
     - SS min, mean, max
     - FF min, mean, max
     - Run
   * - ``core_clk``, the top's own
     - 12,245
     - 284.0, 318.2, 337.2 ps
     - 162.0, 188.1, 202.2 ps
     - ``respin_3_0``
   * - ``core_clk``, tile clock pins
     - 16
     - 170.7, 190.8, 198.8 ps
     - 102.4, 114.7, 120.8 ps
     - ``respin_3_0``
   * - ``core_clk``, tile pin to the tile's registers
     - 1,918
     - 134.0, 144.7, 150.0 ps
     - 79.5, 84.7, 88.6 ps
     - ``release_2_0``
   * - ``core_clk``, every register, flat
     - 42,933
     - 284.0, 323.7, 340.5 ps
     - 162.0, 192.9, 205.0 ps
     - ``respin_3_0``

The earliest of the top's registers are those of the operand branch of the
tree, which is led ahead of the others (see Skew below).

Sign-off counts the port budgets from the mean arrival at the top's own
registers, taken midway between the early and late arrival with the derates.
In ``respin_3_0`` sign-off's clocks check put that mean at 313.4 ps at SS
and 186.6 ps at FF for ``core_clk``, and at 333.3 ps and 193.9 ps for
``apb_clk`` (release 2.1: 328.6, 197.2, 358.7 and 208.6 ps). The 281
``apb_clk`` registers that the check counts lie within 3.9 ps of their mean
at SS and 4.2 ps at FF. Balance your clock at the registers on the other
side of each stream, and at the APB master, against these means.

Skew
----

The partition closes its skew on its own. Toward your side it assumes that
your registers at the other end of each port see the clock edge at the mean
arrival above. The partition times its own registers at their real arrival
and keeps its clock uncertainty of 25 ps for setup and 10 ps for hold as its
margin, so any skew between your registers and that mean must come out of
your side of the port budget.

.. list-table::
   :header-rows: 1

   * - Scope
     - Limit
     - SS
     - FF
     - Run
   * - Across one tile's registers
     - 50 ps
     - 16.0 ps
     - 9.1 ps
     - ``release_2_0``
   * - Top's registers against each tile's pin arrival plus its mean internal
       delay
     - 70 ps
     - 59.4 ps
     - 43.5 ps
     - ``respin_3_0``
   * - Every ``core_clk`` register, flat
     - 120 ps
     - 56.4 ps
     - 43.0 ps
     - ``respin_3_0``

The specification shares the 120 ps across the hierarchy out between the
levels. At TT the tile's skew is 10.8 ps (``release_2_0``), the top's
49.1 ps and the flat skew 46.6 ps (``respin_3_0``). At SS the top's skew runs
from the row launch registers of row 3 at 284.0 ps to tile ``u_tile_r0_c1``
at 343.5 ps (its pin's arrival plus the tile's mean of 144.7 ps), and the
tile's from ``array_enable_q`` and ``stall_q`` at 134.0 ps to 150.0 ps.

The tree gives the registers on the operand path, from the operand ports to
the tile inputs, a branch of their own, led ahead of the other registers.
The hold checks of the operand port paths pay the 5% derates on the whole
insertion delay, and with the lead the top needed 3,701 hold buffers in place
of 7,077 (run ``top_clock_gates``). The layout step that builds the branch
moves it up the tree until the median operand port path meets hold with the
repair's margin of 10 ps, and adds delay steps while that median still meets
the margin. It then adds more while the port registers lead the mean by
more than three quarters of the bound below (31.2 ps) or the top's registers
spread over more than 60 ps. In ``respin_3_0`` it moved the branch 2 levels
up with 9 delay steps, where the port registers led the mean by up to
28.7 ps at SS, and the top holds 3,163 hold buffers (release 2.1: 2 levels,
4 steps and 2,828 buffers). The lead is why the top's skew is about twice
that of layouts without it, within its 70 ps.

Sign-off also holds every ``core_clk`` register on a port path within
41.65 ps (5% of the period) of the mean arrival in ``func``. The largest
distance from the mean was 9.2 ps at SS over the tile's 370 port registers,
at ``array_enable_q[10]`` (``release_2_0``). Over the top's 2,331 port
registers it was 22.6 ps at SS, at the register that drives
``scan_out[5]``, and 20.5 ps at FF, at an operand B entry register
(``respin_3_0``).

Port budgets
============

Each external delay is the time that your side takes, counted from the mean
clock arrival at the partition's registers (above) and not from the edge at
the pin. The constraints of ``mte_top`` set them, and the sign-off
configuration holds the constraints to the same limits. The partition keeps
the rest of the period, less the setup uncertainty of 25 ps, for its path
from the pin to the first register or from the last register to the pin.
Every stream input lands in a register next to its pin, and every stream
output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock, period
     - External delay, min and max
     - Inside the partition
   * - ``opa_*``, ``opb_*``, ``res_*``, ``wmr_*``, ``wmw_*``
     - ``func``
     - ``core_clk``, 0.833 ns
     - 0, 330 ps
     - 478 ps
   * - ``stall``
     - ``func``
     - ``core_clk``, 0.833 ns
     - 0, 380 ps
     - 428 ps
   * - ``apb_*``
     - ``func``
     - ``apb_clk``, 10 ns
     - 0, 5 ns
     - 4.975 ns
   * - ``scan_in*``, ``scan_out*``
     - ``func``
     - ``core_clk``, 0.833 ns
     - 0, 583.1 ps (70% of the period)
     - 224.9 ps
   * - every port, ``scan_en`` included
     - ``shift``
     - ``core_clk`` or ``apb_clk``, 10 ns
     - 0, 5 ns
     - 4.975 ns

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives every input and that
every output drives 4 fF. ``scan_en`` is held at 0 in ``func``. In ``func``
the scan ports carry nothing that is used, but they stay timed, and their 70%
leaves most of the period to the wire to your scan multiplexer.

The reset pins have no port budget. Each reaches only the first stage of its
reset synchronizer, the path from the pin to that stage is bounded to
833 ps, and hold is not checked there. The paths between ``core_clk`` and
``apb_clk`` are bounded to 833 ps inside the partition in ``func`` and timed
together in ``shift``.

Sign-off's slack check, port paths included, passed in both modes at SS, TT
and FF in ``respin_3_0``. Its worst setup slack was +9.8 ps (``func`` at
SS, from ``scan_in[5]`` to the scan input of the first flop of chain 5 in the
job synchronizer). Its worst hold slack was +0.2 ps at SS, from
``opa_data[49]`` to an entry of the operand A buffer, and +2.0 ps at FF,
from ``scan_in[7]`` to the first flop of chain 7, with the operand A path at
+3.3 ps there. The operand A inputs thus keep the least hold margin of the
partition, with your side's minimum delay at 0. Flat timing of both levels
together gave +1.9 ps setup at SS, on the same path from ``scan_in[5]``, and
+2.9 ps hold at SS and +6.1 ps at FF.

The flat setup figure is a port path, and the flat check counts its budget
from another clock arrival than the one above. Read flat, the constraints
take the mean over all 42,933 ``core_clk`` registers, the tiles' included,
which is 315.3 ps at SS in the flat check's timer against 310.1 ps over the
top's own registers. Each input budget therefore starts 6.9 ps later in the
flat check and each output budget ends 3.6 ps later, so ``scan_in[5]`` has
+1.9 ps there and +8.8 ps in the top alone in the same timer (``make
flat-paths``). Your side of every port is counted from the top's own mean,
as above. Counted so, flat timing gives +8.8 ps setup at SS on the same
path, the same as the top alone in that timer. Note that the
flat check times in the router's timer with the layout flow's parasitics,
which in run ``flat_timing`` put the worst paths 10.0 ps below sign-off
inside the tile and 5.8 ps below inside the top.

Tile port budgets
-----------------

Inside the partition, each tile is closed alone against budgets that stand
for the top, counted from the mean clock arrival at the tile's own registers
(*Kayes-MTE specification*, section *Tile port budgets*). From release 2.0
the tile assumes that the top delivers each row and column operand bit within
580 ps of that arrival at SS, the row control within 460 ps, the format bits
within 510 ps, ``stall_in`` within 450 ps, ``rst_n`` within 420 ps and the
scan inputs within 600 ps. It assumes that no column operand bit changes
earlier than 10 ps before that arrival, no row control bit earlier than 5 ps
before it, no other input before it, and that whatever captures
``drain_out`` needs it held no more than 50 ps after it. These are what flat
timing of release 1.3 gives, with 70.1 ps of setup margin and 32.9 ps (SS)
or 16.9 ps (FF) of hold margin for a new layout. The hold margin covers a
drain collector that clocks up to 31.8 ps later against the tiles of row 0
than in release 1.3. If your top's tree puts it later than that, pad the
drain routes in the top. If you build a new top, run ``make flat-paths``
with ``TOP_FINAL_NETLIST`` and ``TOP_FINAL_SPEF`` set to it, because the
top's own sign-off sees a tile only through its timing view and will not
show a route that leaves a tile less than its budget. With the top of
``respin_3_0`` the check passed, and the least margins were +2.0 ps on the
``drain_out`` minimum into ``u_tile_r0_c0`` and +4.5 ps on the ``stall_in``
maximum into ``u_tile_r3_c0``, both at SS.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each goes through a two-flop synchronizer and is then a synchronous reset of
its domain, because the ASAP7 scan flip-flops have no asynchronous reset. Both
clocks must therefore run while a reset is low. Assertion and release each
take effect two or three edges of the domain's clock after the pin changes.
After power-up, release ``apb_rst_n`` no earlier than ``core_rst_n``. The
core's reset synchronizer can power up released, and at a slow ``core_clk``
an APB reset that ends first can then end its flush on an acknowledge left
from power-up before ``CORE_RESET`` reads 1, so that a ``START`` accepted
then is lost in the core reset (finding G4 of the design review). Later
resets need no order between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Ports during the reset
     - Ports after the reset
   * - ``core_rst_n``
     - 40 ns (4 ``apb_clk`` cycles) and 16 ``core_clk`` cycles
     - Every stream ``*_ready`` and ``*_valid`` output is 0, so no stream
       transfers. The APB port keeps working and the registers keep their
       values. ``STATUS.CORE_RESET`` reads 1 and ``STATUS.BUSY`` 0.
     - Every ready stays 0 for 8 more ``core_clk`` cycles after the internal
       reset ends, so no stream transfers in the first 10 ``core_clk`` edges
       after ``core_rst_n`` rises. A sender holds its beat until then.
       ``CORE_RESET`` reads 1 for one more ``core_clk`` cycle and two or three
       more ``apb_clk`` cycles, and a ``START`` in that time is refused.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - ``apb_pready`` is 0, so no APB access completes. The stream ports and
       a running job are not affected.
     - An access that starts in the first cycle waits, with ``apb_pready`` at
       0, until the internal reset ends two or three ``apb_clk`` edges after
       ``apb_rst_n`` rises, then completes against the reset values.

A core reset alone loses the job in flight and empties the input buffers,
the array, the drain chains, the results buffer and the update pipe. Stream
beats accepted between the fall of ``core_rst_n`` and the internal reset are
lost with it. An APB reset alone returns the registers to their reset values
and lets a running job finish with the configuration that it copied. The
specification describes both in full.

Power
=====

The partition has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. Its supply pins are vertical M9 straps over its
height, as in the top's LEF, which is that of release 1.1 byte for byte.
Land your grid on every one of them.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 pins, centre (x)
     - Extent (y)
   * - ``VSS``
     - 9 straps of 1.6 um at 8.784 + 30.816 n um, n = 0 to 8
     - 0.502 to 287.289 um
   * - ``VDD``
     - 8 straps of 1.6 um at 24.192 + 30.816 n um, n = 0 to 7
     - 1.071 to 287.289 um
   * - ``VDD``
     - 1 strap of 1.6 um at 3.476 um, and 4 of 0.8 um at 67.156, 128.836,
       190.436 and 252.516 um
     - 52.558 to 287.289 um, beside the tile array

The M9 pitch of 30.816 um is half the tile column pitch. Below M9 the
partition's own grid runs as follows. It is given for reference and needs
nothing from you.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M8, horizontal
     - 1.6 um wide, ``VSS`` at 1.302 + 11.568 n um and ``VDD`` 5.784 um above
       each
     - strip, channels and margins
   * - M8, horizontal
     - 1.6 um wide, one at each of the tile's landing rows: ``VDD`` 5.406,
       16.974, 28.542 and 40.110 um and ``VSS`` 11.190, 22.758, 34.326 and
       45.894 um above the tile's origin
     - over every tile
   * - M5, vertical
     - 0.12 um wide, in pairs every 5.184 um
     - strip and channels, and each tile's own straps
   * - M1 and M2
     - rails on every row
     - everywhere

The M8 straps over a tile are placed from that tile's own origin, so that
each lands exactly on the points where the tile's sign-off takes its supply.
The stacked via at each M5 to M8 crossing has 6 rows of cuts, so that its M6
pad (0.624 um) stays within rule M6.W.2. The grid scripts have not changed
since release 1.1, whose layout holds no taller stack, and sign-off's DRC in
``release_1_1`` found no M6.W.2 marker and no rule beyond a stock block's.
Note that sign-off's DRC judges a sample of 157 of the top's 783 windows in
each run. On the layout of release 1.1, fifteen further draws
(``runs/top_drc_draws.rst``) brought the count to 466 windows, with no
marker. On the new top, run ``respin_3_0`` judged its own sample of 157
windows and found no marker beyond a stock block's.
The tile's DRC covers the whole tile, and found no marker beyond a stock
block's in run ``respin_final``.

IR drop
-------

The specification's static IR drop limit of 3% per rail is shared between
the levels, because their drops add: 1.0% for the tile, measured from the
top's landing points, and 2.0% for the top, measured from the M9 pins taken
as ideal sources. Sign-off reports each drop as a share of the 0.7 V
nominal supply, and ``make check-ir`` checks both shares and their sum on
every rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``mte_tile``
     - 1.0%
     - 0.57% (4.01 mV)
     - 0.68% (4.73 mV)
     - ``release_2_0``
   * - ``mte_top``
     - 2.0%
     - 1.46% (10.2 mV)
     - 1.82% (12.7 mV)
     - ``release_3_0``
   * - Sum
     - 3.0%
     - 2.03%
     - 2.50%
     - ``release_3_0``

The top's figures include the tiles' current. Its worst point lies in tile
``u_tile_r0_c0`` on both rails, where the tiles' current meets the strip's.

The whole 3% belongs to the partition, so none of it is left for your grid.
The drop of your grid up to the M9 pins comes on top and must come out of the
SoC's own budget.

Scan
====

The partition is fully scanned, with 8 chains that shift at 100 MHz on
``core_clk`` while ``scan_en`` is 1. Every clock gate opens while ``scan_en``
is 1. Chain k runs from ``scan_in[k]`` through flops of the top, then both
chains of tiles 2k and 2k + 1 (tile index 4R + C), then more flops of the
top, to ``scan_out[k]``. The lengths and inversions below were counted by
tracing every scan input back to its driver in the routed netlists of
``respin_3_0`` (the scan simulation and the floorplan check on the routed
DEF). Each tile chain holds 957 flops. The spare flip-flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in``, ``scan_out`` (y)
     - Tiles
     - Top's flops before, after the tiles
     - Length
     - Inversions
   * - 0
     - 5.196, 5.676 um
     - ``u_tile_r0_c0``, ``u_tile_r0_c1``
     - 1,369, 178
     - 5,375
     - 1
   * - 1
     - 11.436, 11.916 um
     - ``u_tile_r0_c2``, ``u_tile_r0_c3``
     - 772, 775
     - 5,375
     - 1
   * - 2
     - 17.196, 17.676 um
     - ``u_tile_r1_c0``, ``u_tile_r1_c1``
     - 1,227, 321
     - 5,376
     - 0
   * - 3
     - 23.436, 23.916 um
     - ``u_tile_r1_c2``, ``u_tile_r1_c3``
     - 773, 774
     - 5,375
     - 1
   * - 4
     - 29.676, 30.156 um
     - ``u_tile_r2_c0``, ``u_tile_r2_c1``
     - 1,229, 318
     - 5,375
     - 1
   * - 5
     - 35.916, 36.396 um
     - ``u_tile_r2_c2``, ``u_tile_r2_c3``
     - 773, 775
     - 5,376
     - 0
   * - 6
     - 41.676, 42.156 um
     - ``u_tile_r3_c0``, ``u_tile_r3_c1``
     - 1,227, 320
     - 5,375
     - 1
   * - 7
     - 47.916, 48.396 um
     - ``u_tile_r3_c2``, ``u_tile_r3_c3``
     - 771, 778
     - 5,377
     - 1

The chains hold 43,004 flops in all, every flop of the partition but the
spares, so a load takes 5,377 shift cycles (53.77 us at 100 MHz). A bit that
you shift in at ``scan_in[k]`` leaves ``scan_out[k]`` complemented on the
chains with one inversion and unchanged on chains 2 and 5. Note that this
differs from release 2.1, in which chains 0 and 4 did not invert. Chain 0
also holds the ``apb_clk`` registers, which is why both clock pins take the
scan clock in ``shift``. The ``shift`` mode times shift and capture at
10 ns, including the change of ``scan_en`` at every flop and clock gate.

Each chain starts on a top flop near its ``scan_in`` that is not on the
operand branch of the clock tree, and ends on a top flop near its
``scan_out``. A chain that starts on the operand branch, which clocks ahead
of the mean, leaves little setup to the path from the scan input pin. The
floorplan check holds both ends within 80 um of their pins. The distances
below are its figures on the routed DEF of ``respin_3_0``.

.. list-table::
   :header-rows: 1

   * - Chain
     - First flop
     - From ``scan_in``
     - Last flop
     - To ``scan_out``
   * - 0
     - ``u_job_sync.blocks_done_count[7]``
     - 49.6 um
     - ``u_opb_buffer.g_entry[1].value_q[28]``
     - 31.2 um
   * - 1
     - ``u_job_sync.blocks_done_count[4]``
     - 43.2 um
     - ``u_opb_buffer.g_entry[1].value_q[165]``
     - 57.7 um
   * - 2
     - ``u_job_sync.blocks_done_count[2]``
     - 37.7 um
     - ``u_issue.kstep_b_q[38]``
     - 57.0 um
   * - 3
     - ``u_job_sync.blocks_done_gray[0]``
     - 42.3 um
     - ``u_issue.kstep_b_q[204]``
     - 73.8 um
   * - 4
     - ``u_job_sync.core_in_reset``
     - 47.9 um
     - ``u_job_sync.core_flush_ack``
     - 40.8 um
   * - 5
     - ``u_job_sync.blocks_done_gray[1]``
     - 54.5 um
     - ``g_slice[0].u_crossbar_slice.col_data_q[28]``
     - 60.7 um
   * - 6
     - ``u_job_sync.blocks_done_count[1]``
     - 60.8 um
     - ``g_slice[0].u_crossbar_slice.col_data_q[85]``
     - 49.5 um
   * - 7
     - ``u_drain_collector.beat_data_q[14]``
     - 63.9 um
     - ``g_slice[2].u_crossbar_slice.col_data_q[28]``
     - 73.0 um

The project's scan simulation shifts a flush pattern through all 8 chains of
the routed netlists, captures and unloads, and passed on the netlists of
``respin_3_0``.

Spare cells
===========

Both levels hold spare cells, so that a later fix can be made in the metal
layers alone. They stand in clusters near the control logic and on a grid
over the south strip, with their inputs tied low and their outputs open. The
specification, section *Spare cells*, gives the plan and the reasons for it.
The tables count them as the floorplan check counts them in the routed
layouts of ``respin_3_0`` (top) and ``release_2_0`` (tile). None of them is
taken, and each tile instance holds the tile's 22.

.. list-table::
   :header-rows: 1

   * - Cell (``*_ASAP7_75t_R``)
     - ``mte_top``
     - ``mte_tile``
   * - ``SDFHx1``
     - 168 (22 on ``apb_clk``, 146 on ``core_clk``)
     - 4
   * - ``INVx1``
     - 176
     - 4
   * - ``AOI21x1``, ``NAND2x1``, ``NOR2x1``, ``OAI21x1``, ``XOR2x1``
     - 64 each
     - 2 each
   * - ``OA211x2``, ``AND4x1``, ``AND2x2``
     - 8 each
     - none
   * - ``HB1xp67``
     - 88
     - 2
   * - ``TIELOx1``
     - 72
     - 2
   * - All
     - 848 in 64 clusters
     - 22 in 2 clusters

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Flip-flops
   * - APB registers
     - ``apb_0``, ``apb_1``
     - 58
     - 14 on ``apb_clk``
   * - Job synchronizer, both ends
     - ``sync_0``, ``sync_1``
     - 58
     - 8 on ``apb_clk``, 6 on ``core_clk``
   * - Weight-update pipe
     - ``update_0``, ``update_1``
     - 58
     - 14 on ``core_clk``
   * - Crossbar control
     - ``crossbar_0``, ``crossbar_1``
     - 58
     - 14 on ``core_clk``
   * - South strip
     - ``strip_00`` to ``strip_41``
     - 462
     - 84 on ``core_clk``
   * - Channels
     - ``channel_00`` to ``channel_13``
     - 154
     - 28 on ``core_clk``
   * - Tile control
     - ``control_0``
     - 11
     - 2 on ``clk``
   * - Tile accumulators
     - ``accumulate_0``
     - 11
     - 2 on ``clk``

A cell is named ``spare_<cluster>_<cell>_<n>`` and a tie net
``spare_<cluster>_tie_<n>``. The placement step lists every cluster with its
location in ``spares.rpt`` among each level's layout reports. The number of
channel clusters follows the placement. Every register of the top has a
cluster within 20 um (17.5 um at most in ``respin_3_0``). ``sync_0`` alone
can take a change of the size of ``eco1`` of release 1.3: 7 flip-flops, 4
of them on ``apb_clk``, 8 inverters, the ``AOI21x1``, ``OA211x2``,
``AND2x2`` and ``AND4x1`` and two ``HB1xp67``, with two delay cells more
for a second crossing.

Taking spares in a metal-only ECO
---------------------------------

Such an ECO changes only signal wires and vias, M1 to M7 at the top and M1 to
M5 in the tile. The cells, their places, the fill and every layer below M1
stay as they are. Take it as follows.

1. Choose the cluster by timing the change. Connect the spares of the
   nearest cluster in a scratch copy of the routed database, where they stand,
   estimate the wires from placement and time every changed path at SS in
   ``func`` and ``shift``. If a path misses setup, try the next cluster, and
   if none will do, the change needs the base layers. The reach bounds only
   the wire to the nearest cluster. A spare gate in a path costs far more,
   because the existing cell drives the wire to the spare and the spare
   drives the wire back. Run ``spare_reach`` measured 37.5 to 107.2 ps of
   setup at SS for one ``XOR2x1`` put in front of a register 0.3 to 19.5 um
   away, while 656 registers of the top keep less than 100 ps. ``make
   spare-reach`` runs that measurement on the routed top, and
   ``scripts/spare_reach.tcl`` shows the reconnection in the router's timer.
2. Clear ``dont_touch`` on each spare cell and tie net that the change takes
   (``setDoNotTouch 0`` on the database object, as ``flow/eco/eco2.tcl``
   does, the script of ``eco2``, which runs at tag ``v2.1``). The database
   holds the spare gates, delay cells, tie cells and tie nets as
   ``dont_touch``, and the router refuses to disconnect their pins otherwise
   (ODB-0370). Then, for each cell taken, cut
   its inputs off the cluster's tie net and connect them to the nets of the
   new logic, and connect its output to its loads, cutting those loads off
   their old drivers. Inputs that the new function does not use stay on the
   tie net, and so does the tie cell while any input is on it.
3. A spare flip-flop is clocked from the ungated root of its clock, which the
   tree already balances, and that suits a register that runs in every
   cycle. Many registers that a change would extend stop on stall behind a
   clock gate: in the tile the ``g_gate[k]`` gates of ``load_acc*_pipe_q``,
   ``start_pipe_q``, ``fmt_*_q`` and the accumulators, at the top the
   crossbar's ``ctl_*_q``. A spare flip-flop that extends them must stop
   with them, or a stall no longer freezes every tile in the same cycle.
   There are two ways:

   * Move its clock. Cut CLK off the root leaf net and connect it to the
     gated clock net of those registers, which is one cut and one connection
     in metal. Then check skew and hold on that leaf, since the flop now sees
     the gated leaf's arrival and the leaf's driver takes one more pin and
     its wire.
   * Hold its value. Keep CLK on the root and build a hold multiplexer in
     front of D from spare gates and the flop's own QN: ``D = OAI21(en, QN,
     NAND2(en, d))`` passes ``d`` while the clock gate's enable ``en`` is high
     and keeps the value while it is low. The flop gives only QN, so an
     ``INVx1`` on QN makes the output, and the flop takes three gates, one or
     two more with a synchronous reset. The other form, ``AOI21(en, INV(d),
     NOR2(en, INV(QN)))``, takes four gates. A small cluster (one ``NAND2x1``,
     ``OAI21x1``, ``NOR2x1`` and ``AOI21x1`` and two ``INVx1``) can thus
     hold one such flop, or two when one of them may pass its value on
     inverted.

   Move the clock wherever a gated net of those registers runs within the
   reach of the cluster. It costs no gate and no delay in front of D, and the
   flop stops on the clock gate's own enable and latch, exactly as its
   neighbours do in every mode, without clocking through the stalls. Take the
   feedback only where no such net is near, since a long clock wire adds
   skew.

   Connect its SE to ``scan_en`` and stitch it into the nearest chain of its
   clock: cut one link, and connect the previous flop's QN to its SI and its
   QN to the next flop's SI. The chain gains one flop and one inversion, so
   write them into the chain report that the scan simulation reads, as the
   script of ``eco2`` does. Keep a synchronizer's second stage right behind its
   first, and end no chain on a first stage.
4. Keep each taken cell's name, since a rename counts in the frozen table
   as a cell removed and one added. List the cells taken by role in
   ``eco/NAME/spares.txt``, which the floorplan check reads
   (``--taken``): it holds the cells left to their ties and open outputs and
   fails on a listed cell left unconnected or an unlisted one connected. The
   equivalence check keeps a spare that drives the design, and names a
   taken flip-flop after the register that it stands for from
   ``eco/NAME/registers.txt``.
5. Route the changed nets again in the router's incremental mode, extract,
   and check setup and hold through every new connection in ``func`` and
   ``shift`` at SS and FF with the flow's hold margin of 10 ps, as the script
   of ``eco2`` does. Where hold falls short, put an ``HB1xp67`` of the same
   cluster in front of the endpoint. One adds about 12.5 ps at FF, and a new
   crossing between ``apb_clk`` and ``core_clk`` can take two.

Hand-off views
==============

``make handoff`` writes the 31 views of both levels from the routed databases
into ``build/handoff/``, with a manifest of the views and the commit that they
were built from. The LEF and Liberty views are also committed under
``views/``, so that you can read them without a build. The views there are
those that ``make handoff`` wrote in ``respin_3_0``, byte for byte. Against
release 2.1 the LEF of both levels, the top's pin order and the tile's
Liberty views are unchanged, while the top's four Liberty views are written
anew from the new layout. In the file names, ``LEVEL`` is ``mte_tile`` or
``mte_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the tile, and the top with the tile merged into it
   * - LEF
     - ``LEVEL.lef``
     - outline, pins and blockages of both levels
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) for the modes
       ``func`` and ``shift``, each written in a session of its own with only
       that corner's libraries loaded (with both corners loaded, a fast model
       would take the slow clock-to-output and hide hold misses at the top),
       from the constraints without driving cells, and each compared with
       flat timing of the routed level at every port
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - routed netlists, without and with supply pins
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics for max and min RC, from one file, because the
       kit has one set of RC rules
   * - SDC
     - ``LEVEL_MODE.sdc``
     - constraints of each mode, written from the routed database
   * - Timing reports
     - ``reports/LEVEL_MODE_CORNER.rpt``
     - paths of each mode at SS and FF
   * - Pin order
     - ``mte_top_pin_order.txt``
     - the south-edge pin order, west to east
   * - Manifest
     - ``manifest.csv``
     - every view with its checksum and source commit

The top's models differed from flat timing by at most 0.8 ps at any port
(``res_data[247]`` at SS) in ``respin_3_0``, and the tile's by 0.5 ps
(``scan_out[1]`` at SS) in ``release_2_0``, against the 1 ps that the
comparison allows. Each model keeps its own corner's delays: the tile's
``drain_out_valid``, for one, follows the clock pin by 146.4 ps in the FF
model and 259.0 ps in the SS model, at the smallest input slew and load of
the committed views' tables (128.4 ps and 226.2 ps in release 1.3, before the
tile padded its drain outputs for hold). The two reset pins are the
exception. Their bound of 833 ps can't be expressed in a Liberty arc, so the
top's models gave them 267.9 ps (``core_rst_n``) and 308.4 ps
(``apb_rst_n``) more slack at SS than the routed top has (``respin_3_0``).
The models also leave out the bounds between ``core_clk`` and ``apb_clk``,
on which no port path depends.

The tile's SS model also agrees with flat timing of both levels. In
``respin_3_0`` the worst path through each group of tile ports had the same
setup slack at SS within 1.5 ps with the top timed through the model as with
both levels flat, the largest difference on ``drain_out`` (``make
flat-paths``). The model carries the tile's own clock arrival in its arcs
(the ``drain_out_valid`` figures above), and the top times each tile from
the arrival at its own clock pin, which spreads from 170.7 to 198.8 ps over
the 16 tiles at SS without the derates.

The top's GDS holds the tile without a second copy of its standard cells'
shapes (run ``top_gds_merge``). The merge check passed on the tile's GDS
in ``release_2_0`` and on the top's in ``respin_3_0``, with the tile placed
16 times and no cell holding a shape twice.

To rebuild the views, run ``make handoff`` in a checkout. It first builds
each level from synthesis through routing and GDS where its database is
missing or older than its inputs, so from a clean checkout it runs the whole
layout flow of both levels. From a clean checkout of release 1.0 (commit
``775cd45``) the layout flow took 632 s with 8 threads (run
``release_build``). The time of the later layout flows alone was not
measured.

Sign-off status
===============

Release 3.0 is signed off by run ``release_3_0``, the clean ``make signoff``
of the release commit. It builds both levels from an empty build and runs
the whole sign-off of ``mte_tile`` and ``mte_top``, among them DRC, LVS, IR
drop, equivalence with the RTL, gate-level simulation, crossings, timing in
both modes at SS, TT and FF and the committed views against the rebuilt
ones, and then the project's own checks, the floorplan check on both routed
levels included. It gave SIGNOFF PASS for both levels, and every own check
passed. Its routed DEFs and netlists equal those of run ``respin_3_0`` byte
for byte. The table gives the tile's figures of ``release_2_0`` and the
top's of ``release_3_0``, unless it names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``mte_tile``
     - ``mte_top``
   * - Setup slack, ``func``, SS
     - 0
     - +21.9 ps
     - +9.8 ps, flat +1.9 ps
   * - Hold slack, SS and FF
     - 0
     - +16.7 ps, +5.8 ps
     - +0.2 ps, +2.0 ps, flat +2.9 ps, +6.1 ps
   * - Static IR drop, worst rail
     - 1.0%, 2.0%
     - 0.68%
     - 1.82% (VSS), sum with the tile 2.50%
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0, on 157 of 783 windows
   * - LVS, opens and shorts
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization
     - 68% (tile), 60 to 70% (strip)
     - 69.0% (68.9% without spares)
     - strip 61.6% placed, 64.5% routed
   * - Spare cells
     -
     - 22 in 2 clusters
     - 848 in 64 clusters
   * - Power, workload, TT
     -
     - 5.8 mW
     - 110.1 mW with the tiles, 17.8 mW in the top's own cells
       (``respin_3_0``)

Sign-off counts each tile at the power of its own run, 5.771 mW, so the
tiles draw 92.3 mW. The strip's utilization counts every cell and
tap of the top against the strip's rows, 63.6% routed without the spares
in ``respin_3_0``. The tile's utilization is 1.0 point above its target of
68%, from the hold padding that its port minimums ask for and 0.1 point of
spare cells, within the floorplan check's 63 to 70% (``runs/respin_2_0.rst``).
The project's list of open items holds only mutants that survive the
testbench, each with its reason.

Runs behind the figures
=======================

The project's run table and run records describe each run below in more
detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What it is
   * - ``release_3_0``
     - both
     - The clean ``make signoff`` of commit ``e7789dc`` from an empty build:
       both levels laid out, the whole sign-off of ``mte_tile`` and
       ``mte_top`` (both SIGNOFF PASS), the project's own checks and the
       hand-off views.
   * - ``respin_3_0``
     - both
     - The layout of release 3.0 in the working build: the flow of both
       levels, with the tile rebuilt identical to that of release 2.0,
       ``make handoff``, the project's own checks, and the whole sign-off of
       ``mte_top`` with its figures recorded.
   * - ``release_2_0``
     - both
     - The clean ``make signoff`` of release 2.0 from an empty build: both
       levels laid out anew, the whole sign-off of ``mte_tile`` and
       ``mte_top``, the project's own checks and the hand-off views. Its
       layout is that of ``respin_final``.
   * - ``respin_final``
     - both
     - The layout of release 2.0 in the working build of commit ``5696295``,
       with the flow on 8 router threads, the design files of release 2.0,
       the tile's whole sign-off, most of the top's, the top's power with
       the tiles counted, and every own check (``runs/respin_2_0.rst``).
   * - ``spare_reach``
     - ``mte_top``
     - The setup cost of a spare gate put in front of 30 registers of a
       routed top with its spares.
   * - ``release_1_3``
     - both
     - The clean ``make signoff`` of commit ``4db5804`` from an empty build:
       both levels of release 1.2, the ECO ``eco1`` on the routed top and
       the views from its database. All three configurations gave SIGNOFF
       PASS. These notes take from it the figures of release 1.3 that they
       compare with.
   * - ``release_1_1``
     - both
     - The clean ``make signoff`` of commit ``86fa9e8`` from an empty build.
       Both levels gave SIGNOFF PASS. Its DEF gives the pin positions and its
       DRC the grid's figures, which releases 2.0 and 3.0 keep.
   * - ``flat_timing``
     - both
     - Flat timing at SS broken down by path group and tile port, against
       each level alone, on a rebuild of the release 1.1 design files.
   * - ``release_build``
     - both
     - Release 1.0 (commit ``775cd45``) built from a clean checkout by
       ``make handoff``. These notes take from it only comparisons with
       release 1.0 and the time of the layout flow.
   * - ``top_clock_gates``
     - ``mte_top``
     - The clock tree with the operand branch led ahead of the mean, which
       the release keeps.
   * - ``top_gds_merge``
     - ``mte_top``
     - The GDS merge without doubled standard-cell shapes.
