top_recovery: area and clock recovery at the top
================================================

Release 1.0 signed off both levels, but the floorplan check on the routed top
failed: the top's cells and taps came to 73.5% of the south strip's rows
against a bound of 70% (68.5% placed). This run finds the growth by class and
region on the layout of ``release_build``, fixes each part at its cause, and
ends on the layout that ``release_1_1`` builds from a clean checkout. The RTL,
the tile's outline and LEF, the period, the uncertainty, the derates, the
hold repair margin, the port budgets, the skew budgets, the pin order and the
routing layers are as in release 1.0.

Cause
-----

``make growth-report GROWTH_BUILD=<build root>`` (``scripts/growth_report.tcl``
and ``scripts/growth_report.py``) compares the placed and routed DEFs of the
top by instance, times both levels' clock trees and the top's port paths at SS
and FF with the extracted parasitics, and splits each port path's hold
requirement into its parts. ``make power-classes POWER_BUILD=<build root>``
(``scripts/power_classes.tcl``) splits the workload power at TT by cell class,
with the sign-off's own activity and TT parasitics. On ``release_build``
(power on ``release_signoff``, whose DEFs are the same) they gave these
results.

The strip's own rows were not full. The check divides every cell of the top,
wherever it stands, by the strip's rows. The strip's rows held 52.3% placed
and 56.0% routed. A further 2,087.5 um2 stood in the channel above the strip
(63.4% of its rows), the channels between tiles (9.1% and 12.6%) and the
margins (2% to 4%). The floorplan had sized the strip for the placed design,
1.20 times the netlist, where the routed design with its taps is 1.36 times
the netlist (8,768.0 um2 against 6,446.5 um2).

.. code-block:: text

   class (release_build)        added after placement   of it in the strip
   hold repair                  265.0 um2, 4,236 cells  231.7 um2
   clock tree                   163.9 um2,   699 cells  129.2 um2
   resizing                     150.2 um2                63.9 um2
   setup and design repair       31.7 um2,   329 cells   30.1 um2
   removed by repair            -23.2 um2               -23.0 um2

The top's registers sit 8 to 10 clock buffers deep, 319.3 ps at SS and
190.4 ps at FF on average. Their distance from the clock pin needs two
buffers at most. The rest of the depth is the fanout of 12,096 registers
(467 leaf buffers) and the balance against the tiles, whose pins the tree
reaches at 192.9 ps through five buffers and whose registers sit a further
146.8 ps deep (3.9 buffers and a clock gate, all for fanout, none for
distance). Of the top's 677 clock buffers, 25 lie on the way to the tile
pins.

At FF, an operand B input needs 30.9 ps of data delay to meet hold, and the
repair aims 10 ps higher. The two 5% derates on about 180 ps of insertion
delay take 18.0 ps of it, the uncertainty 10 ps and the library's hold time
6.3 ps, less 3.5 ps of skew. The path brings 18.4 ps, so the repair adds
about 35 ps to each of them. The hold buffers fall into these classes:
register to register inside the top 1,611, operand B ports 1,351, scan chains
521, tile outputs to top registers 369, weight read ports 219, and 165 others.

Power at TT on the workload came to 107.29 mW against the sign-off's
107.31 mW. The top's own cells took 17.28 mW, of which the clock tree took
4.90 mW, its clock gates 0.06 mW, registers 8.83 mW, logic 0.45 mW, hold
buffers 0.09 mW and the buffers that placement adds on long wires 2.84 mW.
One tile took 5.63 mW, of which its clock tree took 1.22 mW and registers
3.20 mW. The hold buffers, though many, draw little: the clock tree and the
register clock pins draw most of the power.

Fixes
-----

1. The strip is sized for the routed design. The floorplan multiplies the
   netlist by the measured 1.36 and sizes the strip for 65% of that. The die
   is already at its locked area at 1:1.1, so the height comes from the row
   channels, which narrow from 8.028 to 6.540 um. The row channels held 9.1%
   of their rows in cells, and the router needs less than their width for
   its wires. The column channels stay at 8.010 um, since a narrower array
   would only widen the side margins. The strip grows from 47.028 to
   52.980 um, 13,481.7 um2 of rows against 11,936.9 um2. Where snapping to
   rows would take the die over its locked area, the floorplan now gives up
   two strip rows. The tile's supply landing rows follow the new row pitch
   of 57.840 um, and the tile's floorplan stops if its netlist no longer fits
   the frozen outline.
2. The operand branch of the clock tree steps its lead in smaller steps.
   ``flow/top/post_cts.tcl`` delays the branch until the registers at the
   operand ports lead the mean arrival by no more than 31.2 ps, 75% of the
   sign-off bound. With a ``BUFx4`` as the delay cell one step moved the lead
   by about 33 ps, from 39.4 ps to 6.5 ps in the first attempt, and the port
   paths then missed hold by 20 ps. ``BUFx12f`` delay cells on three
   threshold voltages step by 2 to 7 ps. Where the last inserted step leaves
   the lead more than 3 ps short of the bound, the branch's roots go to the
   faster threshold voltage, which gives back 2 to 3 ps.
3. The constraints of both levels limit fanout to 44 loads (see the
   specification, section *Slew, load and fanout limits*). Synthesis, the
   repair and the clock tree builder hold to it.
4. Two of the project's checks were corrected on the new layout, without
   easing any bound. The strip check now counts rows up to the row channel
   below the array, not the widest channel, now that the two kinds differ;
   on the release 1.0 layout it gives the same 73.5%. The scan chain tracer
   follows inverters as well as buffers, since the repair put an inverter
   pair on a scan net that the function shares; the scan simulation of the
   routed netlist shifts through every chain. The scan stitch starts each
   chain with the run whose sweep begins nearest its input pin, since chain
   4's first flop had come 114.7 um from its pin against the check's 80 um.

Attempts
--------

Each attempt was judged at global route on the tile of ``release_build``,
then the chosen set ran to the routed top. Figures from the flow's own
reports; hold buffers counted at global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Strip, routed or at global route
     - Hold buffers
     - Clock buffers
     - Kept
   * - ``release_build``
     - none
     - 73.5%
     - 4,236
     - 675
     - (release 1.0)
   * - 1
     - strip for 1.36 times the netlist, 6.5 um row channels
     - 65.2% (global route)
     - 5,202
     - 1,012
     - yes
   * - 2
     - as 1, ``BUFx12f`` delay steps
     - 64.0% (global route)
     - 3,628
     - 719
     - yes
   * - 3
     - as 2, ``BUFx16f`` root and 100 um between tree buffers
     - 64.2% (global route)
     - 4,417
     - 583
     - no: latency 216 to 376 ps, as before
   * - tile
     - tile tree aimed at 50 ps slew, leaves of 44 sinks
     - (tile only)
     - 557 in the tile (505)
     - 91 (102)
     - no: latency 149 to 164 ps, skew 15.6 ps against 9.3
   * - 4
     - as 2 with the fanout limit and the new scan heads
     - 65.1%
     - 4,702
     - 594
     - no: the last step left the lead at 25.2 ps
   * - 5
     - as 4, the roots on the faster threshold voltage
     - 64.6%
     - 4,002
     - 594
     - yes

The hold buffers vary from one layout to the next by some hundreds, because
the branch's lead ends wherever the first step within the bound lands. A
deeper cut needs a shallower tree, and the figures above bound what that can
give: the derates take 18 ps of the 35 ps that each operand path gets, and
they scale with the whole insertion delay, which the fanout and the tiles'
own latency set. Neither of the two tree trials shortened it.

Before and after
----------------

Release 1.0 figures come from ``release_build`` and ``release_signoff``, and
release 1.1 figures from ``release_1_1`` (sign-off, own checks and power
classes of that run) and ``top_recovery_5``, whose routed layout is the same
(growth report).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Strip rows
     - 11,936.9 um2, 47.028 um high
     - 13,481.7 um2, 52.980 um high
   * - Top's cells and taps against the strip's rows, placed and routed
     - 68.5%, 73.5%
     - 60.6%, 64.6%
   * - The strip's own rows, placed and routed
     - 52.3%, 56.0%
     - 48.4%, 51.5%
   * - Top's own cells as routed
     - 51,116, 8,480.6 um2
     - 50,719, 8,422.3 um2
   * - Hold buffers
     - 4,236, 265.0 um2
     - 3,935, 243.7 um2
   * - Clock tree cells added after placement
     - 699, 163.9 um2
     - 620, 145.9 um2
   * - Top registers' insertion delay, mean, SS and FF
     - 319.3 ps, 190.4 ps
     - 322.1 ps, 191.8 ps
   * - Tile clock pins, mean, SS and FF
     - 192.9 ps, 118.9 ps
     - 198.9 ps, 122.1 ps
   * - Tile registers from the tile's pin, mean, SS and FF
     - 146.8 ps, 85.6 ps
     - 146.0 ps, 85.4 ps
   * - Skew, tile, top and flat, SS
     - 12.3, 56.0, 53.3 ps
     - 9.6, 55.3, 52.2 ps
   * - Operand port registers ahead of the mean, ``func`` at SS
     - 21.8 ps
     - 24.4 ps
   * - Setup slack at sign-off, tile and top, SS
     - +29.4 ps, +27.5 ps
     - +28.6 ps, +19.9 ps
   * - Hold slack at sign-off, tile and top, FF
     - +7.3 ps, +7.2 ps
     - +6.8 ps, +8.5 ps
   * - Flat timing, setup at SS and hold at FF
     - +20.6 ps, +7.2 ps
     - +6.2 ps, +5.3 ps
   * - IR drop, tile and top, worst rail
     - 0.62%, 1.80%
     - 0.65%, 1.79%
   * - Power on the workload, TT, in all
     - 107.3 mW
     - 107.9 mW
   * - Top's own cells, of it clock tree and hold buffers
     - 17.28 mW, 4.90 mW, 0.09 mW
     - 16.85 mW, 4.51 mW, 0.08 mW
   * - One tile, of it clock tree
     - 5.63 mW, 1.22 mW
     - 5.69 mW, 1.28 mW

The strip now passes the floorplan check with 5.4 points to spare routed, and
its row is closed. The top's own cells draw 0.43 mW less, 0.39 mW of it in
the clock tree, whose cells fell from 699 to 620. Each tile draws 0.06 mW
more: its tree, rebuilt with the new landing rows and the fanout limit, has
102 clock buffers against 95, while its hold buffers stay at 505 (506).
Sixteen tiles outweigh the top's saving, so the whole engine draws 0.6 mW
(0.5%) more on the workload. The top's setup slack at sign-off fell to
+19.9 ps, on a scan input's path with a 70% port budget, and flat timing at
SS to +6.2 ps. Both meet the specification's period with its 25 ps
uncertainty, but the margin is smaller than in release 1.0.

Not done
--------

- The top's tree keeps its depth. The tile's internal latency (146 ps at SS)
  and the fanout set it, and neither trial above shortened it.
- The hold buffers are counted by instance name (``hold*``) and classed by
  the worst hold path through each, so a buffer that serves two classes
  counts once.
- The power split averages the workload run over its 845 ns, reset and set-up
  included.
