top_drc_draws: further DRC draws on the release 1.1 layout
==========================================================

Sign-off's ``drc`` check runs the deck on a sample of 157 of the top's 783
windows. The whole run of ``release_1_1`` and the draws ``--seed 2`` and
``--seed 3`` (``runs/release_1_1.rst``) judged 251 windows together. This
record adds thirteen more draws, ``--seed 4`` to ``--seed 16``. They ran on
the layout of ``release_1_1``: the working build's top GDS has the same
shapes as the clean run's, and the same byte size, and differs only in the
header's date. Each draw ran on its own, outside the clean run, with its own
output folder and 6 cores, two draws side by side:

.. code-block:: text

   signoff run signoff/mte_top.toml --only drc --seed N -j 6 --out build/signoff/drc_seedN

Every draw passed: ``gds/wires`` and ``gds/cells`` found nothing missing or
different, and the deck found no marker in a judged rule. The markers in
rules that stock blocks break too are counted by sign-off and not judged.

Windows judged
--------------

``scripts/drc_windows.py`` placed each window that a draw kept
(``windowN.gds`` in its output folder) on the 27 by 29 grid over the die.
It uses the median centre of the clip's layers, and it counts which windows
no earlier draw had judged:

.. code-block:: text

   python3 scripts/drc_windows.py --def build/mte_top/layout/6_final.def \
       WHOLE_RUN/drc build/signoff/drc_seed{2,...,16}/drc

The script stops with status 1 when a folder holds no clip. It was seen to do
so on an empty folder.

=============  ========  ===========================  =================  =====================
draw           time, s   windows no earlier draw ran  judged in all      stock markers, rules
=============  ========  ===========================  =================  =====================
whole run      3,357     157                          157                74,110 in 16
``--seed 2``   3,106     48                           205                75,956 in 15
``--seed 3``   3,145     46                           251                74,826 in 15
``--seed 4``   2,304     28                           279                74,381 in 16
``--seed 5``   2,378     26                           305                74,022 in 16
``--seed 6``   2,155     17                           322                75,714 in 16
``--seed 7``   2,103     17                           339                76,178 in 16
``--seed 8``   1,696     10                           349                74,803 in 15
``--seed 9``   2,435     23                           372                75,871 in 16
``--seed 10``  2,203     11                           383                76,341 in 15
``--seed 11``  2,046     14                           397                74,221 in 15
``--seed 12``  1,725     14                           411                75,130 in 16
``--seed 13``  1,969     8                            419                75,268 in 16
``--seed 14``  1,893     19                           438                76,158 in 16
``--seed 15``  2,006     16                           454                76,665 in 16
``--seed 16``  1,887     12                           466                75,362 in 16
=============  ========  ===========================  =================  =====================

The times of ``--seed 2`` and ``--seed 3`` are for one draw at a time; the
later draws ran two at a time. The sixteen draws together judged 466 of the
783 windows, 60% of the die, and found no marker in a judged rule. The
draws are not uniform: they favour the strip and the channels, and later
draws add fewer new windows.

============================  ======  ======  =====
region of the window          judged  of      share
============================  ======  ======  =====
wholly inside a tile          114     306     37%
across a tile's edge          202     294     69%
outside every tile            150     183     82%
die                           466     783     60%
============================  ======  ======  =====

Windows outside every tile hold the strip, the channels and the side and
north margins. No draw judged 33 of these windows. 26 lie in the columns at
the die's west and east edges (0 to 9.7 um and 252.5 to 262.2 um), which hold
the 11.8 um side margins and the ends of the strip. 6 lie in the strip's
west part, below 58 um in x, and 1 lies near its east end.

Not judged
----------

317 of the top's 783 windows have not been judged by the deck at the top.
Of these, 192 lie wholly inside a tile. In ``release_1_1`` the tile's
whole run ran the deck on 36 windows, 6 by 6 over its 53.6 by 51.3 um die,
and gave no note of a sample. It found no marker in a judged rule. Above these windows the top adds its own layers: the tile's
abstract blocks M1 to M5, the top routes up to M7, and its grid has M8 and
M9 straps. The deck has not judged those layers there.

Release 1.2 draws
-----------------

Release 1.2 has the layout of release 1.1: the routed DEFs are equal byte for
byte, and the top GDS of the working build, on which these draws ran, has the
same shapes as that of the clean run ``release_1_2`` (KLayout's layout
comparison). Four more draws ran there, one at a time with 5 cores:

.. code-block:: text

   signoff run signoff/mte_top.toml --only drc --seed N -j 5 --out DRC_FOLDER

Each passed with no marker in a judged rule. The clips of the earlier draws
were not kept, so seeds 2 to 16 were drawn again on the same layout and each
run was stopped once its 157 clips had been written, before the deck ran.
The verdicts of those draws are the ones in the table above. The re-drawn
clips give each draw the same count of new windows as the table, which
shows that a seed draws the same windows on the same layout. The whole run
of ``release_1_2`` judged the same 157 windows as that of ``release_1_1``.

=============  ========  ===========================  =================  =====================
draw           time, s   windows no earlier draw ran  judged in all      stock markers, rules
=============  ========  ===========================  =================  =====================
``--seed 18``  1,099     13                           479                74,448 in 16
``--seed 19``  1,092     10                           489                75,200 in 16
``--seed 20``  1,087     16                           505                74,253 in 15
``--seed 21``  1,208     9                            514                74,450 in 16
=============  ========  ===========================  =================  =====================

============================  ======  ======  =====
region of the window          judged  of      share
============================  ======  ======  =====
wholly inside a tile          136     306     44%
across a tile's edge          223     294     76%
outside every tile            155     183     85%
die                           514     783     66%
============================  ======  ======  =====

The twenty draws together judged 514 of the 783 windows and found no marker
in a judged rule. 269 windows, 170 of them wholly inside a tile, have not
been judged at the top.


Release 2.0 draws
-----------------

Release 2.0 has a new top layout, so its windows are judged afresh. The
draws ran on a copy of the working build's GDS and DEF, which have the same
cells and shapes as those of the clean run ``release_2_0`` (KLayout's layout
comparison) and the same DEF byte for byte. Three to five draws ran side by
side, each with 3 cores and its own output folder:

.. code-block:: text

   signoff run signoff/mte_top.toml --only drc --seed N -j 3 --out DRC_FOLDER

The whole run of ``release_2_0`` is the first row. Every draw passed:
``gds/wires`` and ``gds/cells`` found nothing missing or different, and the
deck found no marker in a judged rule. ``scripts/drc_windows.py`` counted the
windows on the same 27 by 29 grid as before.

=============  ========  ===========================  =================  =====================
draw           time, s   windows no earlier draw ran  judged in all      stock markers, rules
=============  ========  ===========================  =================  =====================
whole run         1,851  157                          157                76,380 in 15
``--seed 2``      1,790  50                           207                78,833 in 15
``--seed 3``      1,719  45                           252                77,422 in 15
``--seed 4``      1,883  26                           278                78,107 in 15
``--seed 5``      1,937  27                           305                76,839 in 15
``--seed 6``      1,954  21                           326                77,982 in 15
``--seed 7``      1,882  23                           349                78,057 in 15
``--seed 8``      1,867  13                           362                77,110 in 15
``--seed 9``      1,923  20                           382                78,376 in 15
``--seed 10``     1,852  12                           394                77,697 in 15
``--seed 11``     1,794  15                           409                76,932 in 15
``--seed 12``     1,771  16                           425                76,733 in 15
``--seed 13``     1,838  9                            434                78,364 in 15
``--seed 14``     1,931  18                           452                79,853 in 15
``--seed 15``     1,854  17                           469                77,633 in 15
``--seed 16``     1,886  14                           483                77,602 in 15
``--seed 17``     1,873  16                           499                78,491 in 15
``--seed 18``     1,828  12                           511                76,607 in 15
``--seed 19``     1,819  10                           521                77,132 in 15
``--seed 20``     1,854  14                           535                77,831 in 15
``--seed 21``     1,895  9                            544                77,412 in 15
=============  ========  ===========================  =================  =====================

============================  ======  ======  =====
region of the window          judged  of      share
============================  ======  ======  =====
wholly inside a tile          152     306     50%
across a tile's edge          234     294     80%
outside every tile            158     183     86%
die                           544     783     69%
============================  ======  ======  =====

The whole run and the twenty draws ``--seed 2`` to ``--seed 21`` judged 544
of the 783 windows of the release 2.0 top and found no marker in a judged
rule. Each found 76,380 to 79,853 markers in the 15 rules that stock blocks
break too, which sign-off counts and does not judge. Later draws add fewer
new windows, as on the earlier layout. 239 windows, 154 of them wholly
inside a tile, have not been judged at the top.

Draws on the release 2.1 top (eco2)
-----------------------------------

``eco2`` rerouted 14 nets in the strip's west corner. Their wires, as the
ECO's DEF gives them, cross three windows of the grid: (3, 2), (4, 1) and
(4, 2), counted from the die's lower left corner in windows of 9.71 by
9.94 um as ``scripts/drc_windows.py`` places them. All 14 nets run through
(3, 2), which holds the cluster ``apb_0``, 11 of them through (4, 2), and the
acknowledge's level (``_11572_``) alone reaches (4, 1). The whole run of ``mte_top_eco2`` (run
``eco2_record``; the whole run of ``release_2_1`` draws the same windows)
judged (4, 1) and (4, 2). The sample favours the strip's busy middle, and
(3, 2) came up in few draws, so further draws were started with their own
``--out`` and 3 cores, two screens side by side. Each draw writes its 157
window clips in its first two minutes, before the deck runs. A draw was
stopped once its clips were placed if it held no window of the change that
the draws kept so far had missed, and otherwise ran to the end:

.. code-block:: text

   signoff run signoff/mte_top_eco2.toml --only drc --seed N -j 3 --out build/signoff/eco2_drc_seedN

Of the seeds 2 to 37, seeds 11, 15, 26, 28 and 31 held (3, 2). Seeds 3, 11,
15 and 28 ran to the end, and the others were stopped, 26 and 31 among them
once 11, 15 and 28 had judged (3, 2). The draws ran on the working build,
whose ECO GDS has the same cells and shapes as that of run ``release_2_1``.

=============  ========  =====================  ===========================  =================  ===============
draw           time, s   windows of the change  windows no earlier draw ran  judged in all      stock markers
=============  ========  =====================  ===========================  =================  ===============
whole run      2,237     (4, 1), (4, 2)         157                          157                76,391
``--seed 3``   2,008     (4, 1), (4, 2)         61                           218                77,433
``--seed 11``  1,944     all three              34                           252                76,944
``--seed 15``  1,865     (3, 2), (4, 2)         29                           281                77,645
``--seed 28``  1,747     all three              27                           308                77,227
=============  ========  =====================  ===========================  =================  ===============

Every draw passed: ``gds/wires`` and ``gds/cells`` found nothing missing or
different, and the deck found no marker in a judged rule. Every window that
holds a rerouted net was judged, (3, 2) three times and (4, 1) and (4, 2)
four and five times, with no marker. Together the five draws judged 308 of
the 783 windows of the new top (45 of 306 inside a tile, 132 of 294 across a
tile edge, 131 of 183 outside the tiles). The other windows hold no change
against release 2.0, whose draws judged 544 of them.
