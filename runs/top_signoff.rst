Top sign-off
============

First whole run
---------------

The first whole sign-off of ``mte_top`` ran on the layout of run
``top_landing`` (M8 straps on the tiles' landing rows), with the tile's
whole run passing on the same tile GDS. Four checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 80 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[1], scan_out[6]
   FAIL  equiv        5 of 6 items passed, 648 s
           fail macros: 8 of 4320 macro inputs differ from the synthesised netlist: u_tile_r3_c2/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 914 s
           fail macros: 8 of 4320 macro inputs differ from the RTL: u_tile_r3_c2/scan_in[0], ...
   FAIL  drc          3 of 4 items passed, 4806 s
           fail rule/M6.W.2: 432 of 'Max. vertical width of M6 : 640nm' at (108.65, 12.48) in mte_top, ...; stock blocks have none
   SIGNOFF FAIL mte_top (not signed off): 25 passed; failed: equiv, rtl, structure, drc

Every other check passed, among them slack in both modes at every corner,
clocks, crossings, electrical, gatesim, LVS, IR drop and the mutants.

Causes and fixes
----------------

``structure``: the stitch found a repair buffer, not a port buffer, in
front of ``scan_out[1]`` and ``scan_out[6]``, moved the port to a new net and
left the old net, still named ``scan_out[k]``, inside the chain. The exported
netlist then reads that net as the port bit, which gives it two drivers. The
stitch now keeps the port on its own net, moves the other cells to a new net
and stops unless each ``scan_out`` port has exactly one driver (commit
``a567c9f``). ``--only structure`` on the rebuilt top passed.

``equiv`` and ``rtl``: stitching puts the top's own flops ahead of each
chain's first tile, so eight tile ``scan_in[0]`` pins differ from the RTL,
where they are wired to the scan ports. Those pins carry shift data only, so
the comparison now holds them at 0 beside ``scan_en`` under ``[[inserted]]``
(commit ``b123466``). Both checks then passed.

``drc``: the via stacks from the 1.536 um M8 straps down to M5 leave M6
pads 1.536 um tall, over the 640 nm limit of rule M6.W.2, at each of the 432
crossings. This is open and listed in ``signoff/pending``.

==============================  ==================
figure (first whole run)        value
==============================  ==================
setup slack, func, SS           +15.9 ps
hold slack, FF (both modes)     +6.4 ps
setup slack, shift, SS          +737.9 ps
clock skew at the registers     26.0 ps
IR drop, worst rail             1.54% (limit 2.0%)
power, workload                 107.3 mW
placed cells, top's own         55,234
utilization, whole die          71.3%
router violations               0
DRC violations                  432 (M6.W.2)
==============================  ==================

Second whole run
----------------

A second whole run started on the rebuilt top (commits ``a567c9f`` and
``b123466``: same floorplan and grid, fixed stitch). By the time these
records were written 20 checks had passed, ``structure``, ``equiv`` and
``rtl`` among them, and ``gatesim``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``drc``, ``mutants``, ``levels``, ``goals`` and
``record`` were still running. Its grid is unchanged, so its ``drc`` is
expected to fail on M6.W.2 as before. Its verdict is not recorded.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  slack        36 of 36 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1764 s

The project's own checks ran on this rebuilt top and the routed tile:

==============================  ===============================  ======
check                           figure                           result
==============================  ===============================  ======
skew, tile, every corner        12.3 ps at SS (limit 50)         pass
skew, top to tiles              27.0 ps at SS (limit 70)         pass
skew, flat, 42,720 registers    36.7 ps at SS (limit 120)        pass
flat timing, SS                 setup +8.1 ps, hold +22.9 ps     pass
flat timing, FF                 setup +116.3 ps, hold +5.5 ps    pass
IR split, worst rail            0.62% + 1.54% = 2.16% (limit 3%) pass
SLVT share, hierarchy           12.2% of 243,503 cells           pass
scan shift simulation           8 chains, flush, capture, unload pass
four-state simulation           0 unknown control outputs        pass
==============================  ===============================  ======

The flat timing script first read the top's constraints with the clocks
still ideal, so port budgets counted from time zero and it reported setup
-311.7 ps and hold -300.3 ps on port paths. Marking the tree built before
the constraints are read, as sign-off does, gave the figures above.

Third whole run
---------------

The third whole run (signoff 1.6d, 6 threads) ran on the top in the main
build, after the tile's whole run had passed on the same tile GDS. That top
was the one of the second run: its GDS and DEF still held the 14-row M5 to
M8 stacks (1,966 ``VIA56_14_1_114_114`` in the DEF), because the six-row grid
of run ``top_drc_m6`` had been built in a separate build folder. It ended
open on ``drc`` alone:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4632 s
           fail rule/M6.W.2: 433 of 'Max. vertical width of M6 : 640nm' at (108.65, 12.48) in mte_top, ...
           note: the deck ran on 157 of the die's 783 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mte_top (not signed off): 29 passed; open: drc

The run confirms that the rest of the top passes with the stitch and
equivalence fixes in place: structure, equiv, rtl, gatesim, crossings, LVS,
IR drop (1.54%, limit 2.0%), slack in both modes (func setup +15.2 ps at SS,
hold +5.9 ps at FF), clocks (skew 28.4 ps), both outline goals (tile
2,750.8 um2, top 75,614.9 um2) and the record. It says nothing new on
M6.W.2, which only a whole run on a top built with the six-row grid can
close.
