release_1_1: clean make signoff of the release 1.1 commit
=========================================================

Commit ``86fa9e8`` was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there once, with the layout flow on 8 threads and the
sign-off command on 6. It synthesized both levels, ran the layout flow of
each to GDS, wrote the hand-off views, ran the whole sign-off of ``mte_tile``
and then of ``mte_top``, and then the project's own checks. The whole command
took 5,004 s (83 min) and ended with exit status 0. Its routed DEFs equal
those of ``top_recovery_5`` byte for byte, and its top GDS has the same
shapes (KLayout's layout comparison), so the figures of the growth report
and the DRC draws on that build are figures of this layout.

Verdicts
--------

.. code-block:: text

   sign-off: mte_tile, whole run
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        30 of 30 items passed, 116 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   sign-off: mte_top, whole run
   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      5 of 5 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  electrical   19 of 19 items passed, 468 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 509 s
   PASS  power        4 of 4 items passed, 676 s
           note: each mte_tile counts with the 5.688 mW of its own run
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  clocks       16 of 16 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 3357 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
           note: 74110 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3409 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 31 passed; not applicable: frozen, antenna, faults

Both levels are signed off, and every own check passes, the floorplan check
on the routed top included. ``lock`` now counts the locked testbench too.
``electrical`` judges fanout against the limit of 44 in both levels (tile
worst 44, top worst 41, a clock leaf). ``rebuilt`` compared the committed
views with the rebuilt ones, and ``record`` held the main figures to
``runs/signoff.csv``.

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
mutants caught, all and control     96.7%, 85%       93.3%, 85%
==================================  ===============  ===============

The top's worst setup path in ``func`` runs from ``scan_in[7]``, whose port
budget is 70% of the period, to a crossbar flop's scan input. The worst
path between registers has more slack.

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

Flat timing at SS, with both levels' netlists and parasitics read as one,
leaves +6.2 ps of setup, against +20.6 ps in release 1.0. The levels' own
runs leave +28.6 ps and +19.9 ps.

DRC draws
---------

Outside this run, the top's ``drc`` ran twice more on the same layout, each
with another draw of windows (``signoff run signoff/mte_top.toml --only drc
--seed 2`` and ``--seed 3``, each with its own ``--out``). Each ran the deck on 157
windows, like the whole run, in 3,106 s and 3,145 s, and each
passed with no marker in a judged rule.

=============  =======  ============================  =================================
draw           windows  windows no earlier draw ran   markers not judged (stock rules)
=============  =======  ============================  =================================
whole run      157      157                           74,110 in 16 rules
``--seed 2``   157      48                            75,956 in 15 rules
``--seed 3``   157      46                            74,826 in 15 rules
=============  =======  ============================  =================================

The draws overlap: 109 of the second draw's windows and 99 of the third's were
in the whole run's draw. Together the three judged 251 of the die's 783
windows, about a third of it, and found nothing. The windows were told apart
by the position of each clip on a 27 by 29 grid over the die, read from the
window files that sign-off kept (a KLayout script in a scratch folder, not
part of the project). The other two thirds of the die were not judged by
the deck in these three draws. Thirteen later draws on the same layout
(``runs/top_drc_draws.rst``) bring the count to 466 of the 783 windows.

ECO
---

The whole runs left no local violation: no setup or hold endpoint, slew,
capacitance, fanout, DRC or antenna marker to repair. No ECO stage was
written.

Not checked
-----------

ASAP7 has no LVS deck here, so LVS traced the GDS's metal and vias to the
cells' pins without extracting devices. Crosstalk is not timed by sign-off,
and the router's noise repair is off at the top's global route.
