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

These notes describe release 1.3. Its top is ``mte_top_eco1``: the routed top
of releases 1.1 and 1.2 (``mte_top``, frozen) with the functional ECO
``eco1``, which changes the configuration crossing between ``apb_clk`` and
``core_clk``. The tile is that of release 1.1. All three configurations are
signed off in the clean ``make signoff`` of run ``release_1_3``, which builds
the frozen levels from an empty build, applies the ECO to the routed top and
writes the hand-off views from the ECO's database. Most layout figures below
come from run ``release_1_1``, whose layout the frozen top still is, and hold
for the ECO's layout unless a section says otherwise. Every figure that comes
from a layout names the run that gave it, and the last section says what each
run is.

Functional ECO eco1
===================

In release 1.2, at a bring-up ``core_clk`` of 13.4 ns or slower, an APB reset
right after a ``START`` could leave ``BUSY`` at 0 while the job ran, and a
second ``START`` could then restart the core in the middle of the job. The
ECO fixes this. The core takes a request only while no job runs, and after an
APB reset the APB side holds ``BUSY`` at 1 and refuses ``START`` until a flush
handshake has crossed to the core and back. The bring-up rule of release 1.2
(wait three ``core_clk`` periods and two ``apb_clk`` cycles after an APB reset)
is no longer needed. The specification, *Configuration and status crossing*,
gives the behaviour, and the interface description gives the outcome of each
access.

What changes for you:

* ``BUSY`` reads 1 for a short time after every APB reset, at the latest 12
  ``core_clk`` periods and 15 ``apb_clk`` cycles after ``apb_rst_n`` rises, and a
  ``START`` in that time is refused. Software that writes ``START`` right after
  an APB reset must poll ``BUSY`` first.
* A core reset no longer drops a pending request. A ``START`` accepted just
  before ``CORE_RESET`` reads 1 runs if its request reaches the core after the
  reset.
* The top's LEF and pin order are unchanged. Its netlist, parasitics, GDS and
  Liberty views are written from the ECO's database, and the SDC is unchanged.

The ECO adds 21 cells to the routed top and moves or removes none. The base
layers therefore change, and a metal-only form of the same change would need
spare cells, which the frozen layout does not have. It would have taken these
cells from spares:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1`` scan flip-flop
     - 7
     - flush and its handshake state, the flush synchronizer in the core, the
       core's flush acknowledge and its synchronizer on the APB side
   * - ``INVx1``
     - 8
     - the D inputs of those flip-flops and of ``core_ack``, whose scan cells
       give only QN, and the true levels of the flush state
   * - ``AOI21x1``
     - 1
     - next state of the handshake state
   * - ``OA211x2``
     - 1
     - next state of the flush
   * - ``AND2x2``
     - 1
     - no request taken while busy
   * - ``AND4x1``
     - 1
     - the flush in ``BUSY`` and the ``START`` decision
   * - ``HB1xp67`` delay cell
     - 2
     - hold in ``shift`` on the flush's and the flush acknowledge's crossings

Release 1.1 changed the layout of both levels but not the RTL. If you
integrated release 1.0, note that the tile origins, the west pins and the
lower ends of some M9 straps have moved, and that the top's LEF and every
Liberty view have changed. The die, the south pins and the tile's LEF are as
before.

Outline
=======

The outline of both levels is fixed. The die and core below are read from
the routed DEFs of ``release_1_1``. The core is the die less a margin of
1.08 um on every side, in rows of 0.27 um on a site of 0.054 um.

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
Written for this die, it gives the position of every pin in the routed DEF
of ``release_1_1``. The memory partition must use the same order and
pitch, so that every bus wire runs straight across the boundary.

West edge
---------

The 102 west pins are on M4, at a pitch of 0.480 um, each 0.192 um long from
the die edge and 0.024 um wide. They sit beside the strip, from y = 2.796 um
to 51.276 um, south to north in this order. The positions are those of the
routed DEF of ``release_1_1``.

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
skew check (``make check-skew``) timed the routed netlists and parasitics of
``release_1_1`` in one session for each corner: the top with the tiles as
their timing views, the tile alone, and both levels flat. The row of the tile
clock pins comes from the growth report of ``top_recovery_5``, whose routed
DEF equals that of ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - Count
     - SS min, mean, max
     - FF min, mean, max
     - Run
   * - ``core_clk``, the top's own
     - 12,096
     - 296.7, 322.1, 347.2 ps
     - 173.1, 191.8, 207.0 ps
     - ``release_1_1``
   * - ``core_clk``, tile clock pins
     - 16
     - 190.6, 198.9, 206.0 ps
     - 115.3, 122.1, 126.5 ps
     - ``top_recovery_5``
   * - ``core_clk``, tile pin to the tile's registers
     - 1,914
     - 141.3, 146.0, 150.9 ps
     - 82.2, 85.4, 88.7 ps
     - ``release_1_1``
   * - ``core_clk``, every register, flat
     - 42,720
     - 296.7, 332.6, 348.9 ps
     - 173.1, 200.2, 211.0 ps
     - ``release_1_1``

The earliest of the top's registers are those of the operand branch of the
tree, which is led ahead of the others (see Skew below).

Sign-off counts the port budgets from the mean arrival at the top's own
registers, taken midway between the early and late arrival with the derates.
In ``release_1_1`` sign-off's clocks check put that mean at 314.8 ps at SS
and 188.9 ps at FF for ``core_clk``, and at 335.0 ps and 195.2 ps for
``apb_clk``. The 276 ``apb_clk`` registers lie within 3.6 ps of their mean
at SS and 3.0 ps at FF. Balance your clock at the registers on the other side
of each stream, and at the APB master, against these means.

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
     - 9.6 ps
     - 6.6 ps
     - ``release_1_1``
   * - Top's registers against each tile's pin arrival plus its mean internal
       delay
     - 70 ps
     - 55.3 ps
     - 38.8 ps
     - ``release_1_1``
   * - Every ``core_clk`` register, flat
     - 120 ps
     - 52.2 ps
     - 37.9 ps
     - ``release_1_1``

The specification shares the 120 ps across the hierarchy out between the
levels. At TT the top's skew is 44.0 ps and the flat skew 42.5 ps.

The tree gives the registers on the operand path, from the operand ports to
the tile inputs, a branch of their own, led ahead of the other registers.
The hold checks of the operand port paths pay the 5% derates on the whole
insertion delay, and with the lead the top needed 3,701 hold buffers in place
of 7,077 (run ``top_clock_gates``). Release 1.1 builds the lead from finer
delay steps, and its top holds 3,935 hold buffers (run ``top_recovery_5``).
The lead is why the top's skew is about twice that of earlier layouts, within
its 70 ps.

Sign-off also holds every ``core_clk`` register on a port path within
41.65 ps (5% of the period) of the mean arrival in ``func``. In
``release_1_1`` the largest distance from the mean was 5.6 ps at SS over the
tile's 371 port registers, and 24.4 ps at SS and 19.1 ps at FF over the top's
2,327 port registers, at an operand B entry register.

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
and FF in ``release_1_1``. Its worst setup slack was +19.9 ps (``func`` at
SS, from ``scan_in[7]`` to the scan input of a crossbar register) and its
worst hold slack +8.5 ps (FF, from ``apb_pwdata[24]``). Flat timing of both
levels together gave +6.2 ps setup at SS, on the same path from
``scan_in[7]``, and +5.3 ps hold at FF, to ``scan_out[3]``.

Both flat figures are port paths, and the flat check counts their budgets
from another clock arrival than the one above. Read flat, the constraints
take the mean over all 42,720 ``core_clk`` registers, the tiles' included,
which is 324.2 ps at SS in the flat check's timer against 313.7 ps over the
top's own registers. Each input budget therefore starts 13.1 ps later in the
flat check and each output budget ends 8.5 ps later, so ``scan_in[7]`` has
+6.2 ps there and +19.4 ps in the top alone in the same timer. Your side of
every port is counted from the top's own mean, as above. Counted so, flat
timing gives +14.8 ps setup at SS, inside the weight-update pipe, and +6.8 ps
hold at FF, inside a tile, the same as each level alone in that timer. Note
that the flat check times in the router's timer with the layout flow's
parasitics, which together put the worst paths 10.0 ps below sign-off inside
the tile and 5.8 ps below inside the top (run ``flat_timing``).

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each goes through a two-flop synchronizer and is then a synchronous reset of
its domain, because the ASAP7 scan flip-flops have no asynchronous reset. Both
clocks must therefore run while a reset is low. Assertion and release each
take effect two or three edges of the domain's clock after the pin changes.
The two resets need no order between them.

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
       ``CORE_RESET`` reads 1 for two or three more ``apb_clk`` cycles, and a
       ``START`` in that time is refused.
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
height, as in the routed DEF of ``release_1_1``. Land your grid on every one
of them.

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
pad (0.624 um) stays within rule M6.W.2, and ``release_1_1`` holds no
taller stack. Sign-off's DRC in ``release_1_1`` found no M6.W.2 marker and no
rule beyond a stock block's. Note that in that run the deck covered
sign-off's sample of 157 of the top's 783 windows. Fifteen further draws on
the same layout (``runs/top_drc_draws.rst``) brought the count to 466 windows,
with no marker. The other 317 windows, 192 of them wholly inside a tile, were
not judged at the top. The tile's DRC covered the whole tile.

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
     - 0.53% (3.73 mV)
     - 0.65% (4.58 mV)
     - ``release_1_1``
   * - ``mte_top``
     - 2.0%
     - 1.44% (10.1 mV)
     - 1.79% (12.6 mV)
     - ``release_1_1``
   * - Sum
     - 3.0%
     - 1.97%
     - 2.45%
     - ``release_1_1``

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
``release_1_1`` (the scan simulation and the floorplan check on the routed
DEF), with the seven flops that ``eco1`` stitches into chains 0 and 2 (run
``release_1_3``). Each tile chain holds 957 flops.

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
     - 1,385, 164
     - 5,377
     - 1
   * - 1
     - 11.436, 11.916 um
     - ``u_tile_r0_c2``, ``u_tile_r0_c3``
     - 773, 774
     - 5,375
     - 1
   * - 2
     - 17.196, 17.676 um
     - ``u_tile_r1_c0``, ``u_tile_r1_c1``
     - 1,242, 307
     - 5,377
     - 1
   * - 3
     - 23.436, 23.916 um
     - ``u_tile_r1_c2``, ``u_tile_r1_c3``
     - 772, 775
     - 5,375
     - 1
   * - 4
     - 29.676, 30.156 um
     - ``u_tile_r2_c0``, ``u_tile_r2_c1``
     - 1,244, 303
     - 5,375
     - 1
   * - 5
     - 35.916, 36.396 um
     - ``u_tile_r2_c2``, ``u_tile_r2_c3``
     - 772, 774
     - 5,374
     - 0
   * - 6
     - 41.676, 42.156 um
     - ``u_tile_r3_c0``, ``u_tile_r3_c1``
     - 1,244, 303
     - 5,375
     - 1
   * - 7
     - 47.916, 48.396 um
     - ``u_tile_r3_c2``, ``u_tile_r3_c3``
     - 770, 777
     - 5,375
     - 1

The chains hold 43,003 flops in all, every flop of the partition, so a load
takes 5,377 shift cycles (53.77 us at 100 MHz). A bit that you shift in at
``scan_in[k]`` leaves ``scan_out[k]`` complemented on the chains with one
inversion and unchanged on chain 5. Note that this differs from release 1.2,
in which chain 2 did not invert either, and from release 1.0, in which every
chain inverted once (run ``release_build``).
Chain 0 also holds the ``apb_clk`` registers, which is why both clock pins
take the scan clock in ``shift``. The ``shift`` mode times shift and capture
at 10 ns, including the change of ``scan_en`` at every flop and clock gate.

The project's scan simulation shifts a flush pattern through all 8 chains of
the routed netlists, captures and unloads, and passed on the netlists of
``release_1_1`` and on the ECO's netlist in run ``release_1_3``.

Hand-off views
==============

``make handoff`` writes the 31 views of both levels from the routed databases
into ``build/handoff/``, with a manifest of the views and the commit that they
were built from. The LEF and Liberty views are also committed under
``views/``, so that you can read them without a build. The views there are
those that ``make handoff`` wrote in ``release_1_1``, byte for byte. Against
release 1.0 the tile's LEF is unchanged, while the top's LEF and every
Liberty view of both levels differ. In the file names, ``LEVEL`` is
``mte_tile`` or ``mte_top``.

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

In ``release_1_1`` the models differed from flat timing by at most 0.9 ps
at any port of the top and 0.4 ps at any port of the tile, against the 1 ps
that the comparison allows. Each model keeps its own corner's delays: the
tile's ``drain_out_valid``, for one, follows the clock pin by 128.4 ps in
the FF model and 226.2 ps in the SS model, at the smallest input slew and
load of the committed views' tables. The two reset pins are the exception. Their bound
of 833 ps can't be expressed in a Liberty arc, so the top's models gave them
279.5 ps (``core_rst_n``) and 309.1 ps (``apb_rst_n``) more slack at SS than
the routed top has. The models also leave out the bounds between ``core_clk``
and ``apb_clk``, on which no port path depends.

The tile's SS model also agrees with flat timing of both levels. Every path
that crosses a tile pin, the worst through each group of tile ports
included, had the same setup slack at SS within 1.1 ps with the top timed
through the model as with both levels flat (run ``flat_timing``). The model
carries the tile's own clock arrival in its arcs (the ``drain_out_valid``
figures above), and the top times each tile from the arrival at its own clock
pin, which spreads from 201.4 to 217.9 ps (late) over the 16 tiles at SS.

The top's GDS holds the tile without a second copy of its standard cells'
shapes (run ``top_gds_merge``), and the merge check passed on both levels'
GDS in ``release_1_1``.

To rebuild the views, run ``make handoff`` in a checkout. It first builds
each level from synthesis through routing and GDS where its database is
missing or older than its inputs, so from a clean checkout it runs the whole
layout flow of both levels. From a clean checkout of release 1.0 (commit
``775cd45``) the layout flow took 632 s with 8 threads (run
``release_build``). The time of the release 1.1 layout flow alone was not
measured.

Sign-off status
===============

Release 1.3 is signed off in the clean ``make signoff`` of commit
``4db5804`` (run ``release_1_3``): SIGNOFF PASS for ``mte_tile`` (29 checks),
for the frozen ``mte_top`` (30 checks) and for the released
``mte_top_eco1`` (33 checks, with its frozen table and goals), and the
project's own checks passed on both tops. The ECO changed none of the
figures in the table below. Its own figures are 21 cells added, none moved
or removed, 41 nets rerouted, 50,740 of the top's own cells and 8,425.7 um2
of cell area, and 107.9 mW of power (run ``release_1_3``).

The layout of the frozen levels is that of release 1.1. The clean ``make signoff`` of commit ``86fa9e8``
(run ``release_1_1``) rebuilt both levels from an empty build and gave
SIGNOFF PASS for ``mte_tile`` (29 checks) and for ``mte_top`` (31 checks),
among them DRC, LVS, IR drop, equivalence with the RTL, gate-level
simulation, crossings, timing in both modes at SS and FF, and the committed
views against the rebuilt ones. The project's own checks passed in the same
run, the floorplan check on the routed top included. Every figure in the
table comes from ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``mte_tile``
     - ``mte_top``
   * - Setup slack, ``func``, SS
     - 0
     - +28.6 ps
     - +19.9 ps, flat +6.2 ps
   * - Hold slack, FF
     - 0
     - +6.8 ps
     - +8.5 ps, flat +5.3 ps
   * - Static IR drop, worst rail
     - 1.0%, 2.0%
     - 0.65%
     - 1.79%
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0, on 157 of 783 windows (466 with the further draws)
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
     - 68.0%
     - strip 60.6% placed, 64.6% routed
   * - Power, workload, TT
     -
     - 5.7 mW
     - 107.9 mW, of which 16.9 mW in the top's own cells

Sign-off counts each tile at the 5.688 mW of its own run, so 91.0 mW of the
top's power is in the tiles. The strip's utilization counts every cell and
tap of the top against the strip's rows, and in release 1.0 it had reached
73.5% after routing (run ``release_build``). No item of the layout is open.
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
   * - ``release_1_1``
     - both
     - The clean ``make signoff`` of commit ``86fa9e8`` from an empty build.
       Both levels gave SIGNOFF PASS and the project's own checks passed.
       Its build holds both levels' routed databases, DEFs, netlists, SPEF
       and hand-off views, and most figures in these notes were measured on
       it.
   * - ``release_1_3``
     - both
     - The clean ``make signoff`` of commit ``4db5804`` from an empty build:
       both frozen levels, the ECO ``eco1`` on the routed top and the views
       from its database. All three configurations gave SIGNOFF PASS and the
       project's own checks passed on both tops.
   * - ``eco1``
     - ``mte_top``
     - The ECO on the routed top in the working build, with its review, its
       proof and the failing test on release 1.2.
   * - ``release_1_2``
     - both
     - The clean ``make signoff`` of commit ``a03ef87`` from an empty build.
       Both levels gave SIGNOFF PASS on the same layout as ``release_1_1``.
   * - ``flat_timing``
     - both
     - Flat timing at SS broken down by path group and tile port, against
       each level alone, on a rebuild of the release 1.1 design files.
   * - ``top_recovery_5``
     - ``mte_top``
     - The top of release 1.1, with the strip sized for the routed design
       and the operand clock branch led in finer steps. Its routed DEF equals
       that of ``release_1_1``, and its growth report gives the tile clock
       pins' arrival and the hold buffer count.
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
