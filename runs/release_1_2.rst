release_1_2: clean make signoff of the release 1.2 commit
=========================================================

Commit ``a03ef87`` was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there once, with the layout flow on 8 threads and the
sign-off command on 6. It synthesized both levels, ran the layout flow of
each to GDS, wrote the hand-off views, ran the whole sign-off of ``mte_tile``
and then of ``mte_top``, and then the project's own checks. The whole command
took 2,709 s (45 min) and ended with exit status 0.

The design files of ``a03ef87`` differ from those of release 1.1 (``86fa9e8``)
in the testbench, the cases, the unit benches and the documents alone. The
RTL, the constraints, the floorplan and the layout flow are unchanged, and the
routed DEFs of both levels equal, byte for byte, those of a rebuild of the
release 1.1 design files in the working build. Sign-off's ``rebuilt`` check
found the committed views of release 1.1 equal to the rebuilt ones, and every
layout figure below equals that of ``release_1_1``, so this is the release
1.1 layout. The working build's DEFs came from commit ``272a560``, whose RTL,
constraints and flow equal those of ``86fa9e8`` but for a comment in the top's
grid script.

Verdicts
--------

.. code-block:: text

   sign-off: mte_tile, whole run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  bench        14 of 14 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  ir           2 of 2 items passed, 368 s
   PASS  drc          3 of 3 items passed, 406 s
   PASS  gatesim      22 of 22 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   sign-off: mte_top, whole run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  power        4 of 4 items passed, 446 s
           note: each mte_tile counts with the 5.688 mW of its own run
   PASS  bench        16 of 16 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 607 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1656 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
           note: 74110 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1778 s
           note: survivor 20 (all): rtl/mte_input_buffer.sv:55: ...
           note: control: set aside by rule, without proof, and redrawn: 104
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 31 passed; not applicable: frozen, antenna, faults

The excerpt leaves out the lines of the other checks, each of which passed
(29 at the tile, 31 at the top). ``bench`` now has 12 runs at the top and 11
at the tile, among them ``slow_core`` at a 20 ns ``core_clk``, and
``gatesim`` ran each of them on the synthesized and the routed netlist.
``lock`` compares the two limits files, since the testbench is no longer
locked.

Main figures
------------

==================================  ===============  ===============
figure                              ``mte_tile``     ``mte_top``
==================================  ===============  ===============
setup slack, func, SS               +28.6 ps         +19.9 ps
hold slack, FF                      +6.8 ps          +8.5 ps
clock skew at the registers         10.0 ps          52.6 ps
port registers from the mean        5.6 ps           28.2 ps (limit 41.65)
IR drop, worst rail (share)         0.65% (1.0%)     1.79% (2.0%)
power, workload                     5.69 mW          107.9 mW, tiles included
placed cells                        11,711           50,719 of its own
utilization of the core             68.0%            70.8%
router violations, DRC markers      0, 0             0, 0
bench simulation, all runs          5.5 s            6.0 s
mutants caught, all and control     96.7%, 85%       96.7%, 100%
==================================  ===============  ===============

The top's mutant scores rose from 93.3% and 85% in ``release_1_1``, since the
new checks catch mutants 8, 91, 98 and 106 of the same draw. The tile's
survivors of this draw are lost resets that the top's 16-cycle core reset
hides (``runs/mutants_1_2.rst``).

Own checks
----------

==============================  ==============================================  ======
check                           figure                                          result
==============================  ==============================================  ======
SLVT share, synthesized         15.4% of 198,472 cells                          pass
skew, tile / top / flat, SS     9.6 / 55.3 / 52.2 ps (limits 50 / 70 / 120)     pass
flat timing, SS                 setup +6.2 ps, hold +23.3 ps                    pass
flat timing, FF                 setup +110.4 ps, hold +5.3 ps                   pass
IR split, VDD / VSS             1.97% / 2.45% (limit 3%)                        pass
four-state simulation           no unknown control output after reset           pass
scan shift simulation           8 chains of 5,373 to 5,375 flops                pass
latency simulation              stall 4 cycles, operands 4 and 5 cycles         pass
floorplan check, placed         both levels, strip 60.6%                        pass
floorplan check, routed top     strip 64.6% against 65% +- 5                    pass
==============================  ==============================================  ======

The flat figure of +6.2 ps is a port path whose budget counts from the mean
clock arrival over every register, the tiles' included (``runs/flat_timing.rst``).

Not run here
------------

The unit benches, the tile reset bench among them, and the mutant draws with
seeds 17 and 41 are not part of ``make signoff``. They ran on the same
design files outside this run (``runs/mutants_1_2.rst``), and CI runs the
unit benches and their bad inputs.
