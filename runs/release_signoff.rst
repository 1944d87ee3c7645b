release_signoff: clean make signoff of the release commit
==========================================================

Commit ``42c768d`` was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there once, with the layout flow on 8 threads and the
sign-off command on 6. It synthesized both levels, ran the layout flow of
each to GDS, wrote the hand-off views (``make handoff``), ran the whole
sign-off of ``mte_tile`` and then of ``mte_top``, and then the project's own
checks. The whole command took 5,184 s (86 min), of which the top's sign-off
took about 60 min.

Verdicts
--------

.. code-block:: text

   sign-off: mte_tile, whole run
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        30 of 30 items passed, 78 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mte_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   sign-off: mte_top, whole run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  gatesim      22 of 22 items passed, 1422 s
   PASS  constrained  19 of 19 items passed, 2047 s
   PASS  clocks       16 of 16 items passed, 2047 s
   PASS  mutants      2 of 2 items passed, 3278 s
   PASS  drc          3 of 3 items passed, 3572 s
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
           note: 74068 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mte_top: 31 passed; not applicable: frozen, antenna, faults

Both levels are signed off. ``rebuilt`` compared the committed LEF and
Liberty views in ``views/`` with the ones that this run built, and
``record`` held the main figures to ``runs/signoff.csv``. ``levels`` found the
tile's whole run passing on the same GDS and RTL, and ``goals`` held both
outlines and the sustained MAC utilization.

Main figures
------------

==================================  ===============  ===============
figure                              ``mte_tile``     ``mte_top``
==================================  ===============  ===============
setup slack, func, SS               +29.4 ps         +27.5 ps
hold slack, FF                      +7.3 ps          +7.2 ps
setup slack, shift, SS              (passes)         +742.2 ps
clock skew at the registers         11.6 ps          51.7 ps
port registers from the mean        (passes)         28.4 ps (limit 41.65)
IR drop, worst rail (share)         0.62% (1.0%)     1.80% (2.0%)
power, workload                     5.63 mW          107.3 mW, tiles included
placed cells                        11,756           51,116 of its own
utilization of the core             68.2%            70.9%
router violations, DRC markers      0, 0             0, 0
mutants caught, all and control     96.7%, 85%       93.3%, 85%
==================================  ===============  ===============

Own checks
----------

==============================  ==============================================  ======
check                           figure                                          result
==============================  ==============================================  ======
SLVT share, synthesized         15.4% of 198,071 cells                          pass
skew, tile / top / flat, SS     12.3 / 56.0 / 53.3 ps (limits 50 / 70 / 120)    pass
flat timing, SS                 setup +20.6 ps, hold +22.9 ps                   pass
flat timing, FF                 setup +118.3 ps, hold +7.2 ps                   pass
IR split, VDD / VSS             1.93% / 2.42% (limit 3%)                        pass
four-state simulation           no unknown control output after reset           pass
scan shift simulation           8 chains of 5,373 to 5,375 flops                pass
latency simulation              stall 4 cycles, operands 4 and 5 cycles         pass
floorplan check, placed         both levels                                     pass
floorplan check, routed top     strip 73.5% against 65% +- 5                    fail
==============================  ==============================================  ======

The routed top's strip utilization is the one miss, and it is listed in
``signoff/pending`` with its cause. Three changes to the top's clock tree and
hold repair took it from 76.0% to 73.5% (run record
``runs/top_clock_gates.rst``). The strip routes with no violation, and the
top meets timing, so the miss is a floorplan margin. Because of that one
listed miss, ``make signoff`` ended with exit status 2 after running every
step.

ECO
---

The whole runs left no local violation: no setup or hold endpoint, slew,
capacitance, DRC or antenna marker to repair. No ECO stage was written.

Not checked
-----------

The DRC deck ran on sign-off's sample of 157 of the top's 783 windows, as in
every whole run. ASAP7 has no LVS deck here, so LVS traced the GDS's metal
and vias to the cells' pins without extracting devices. Crosstalk is not
timed by sign-off, and the router's noise repair is off at the top's global
route (run ``top_strip_3``).
