top_gds_merge: the top's GDS without doubled cell shapes
========================================================

The top's GDS stage reads its routed DEF, the platform's standard-cell GDS
files and the tile's GDS into one layout. KLayout adds the shapes of cells that
carry the same name into one cell, and the tile's GDS brings its own copy of
every standard cell and of the vias it uses. In the GDS of ``top_drc_m6``
each of those cells therefore held its shapes twice, lying exactly on each
other (see the run ``handoff_views``).

Fix
---

``make gds-top`` now merges ``mte_tile_macro.gds``, which
``scripts/strip_gds_cells.py`` writes from the tile's GDS into the tile's
``layout`` folder. The script empties the tile's standard cells, which the
merge takes from the platform, after checking that each equals its platform
copy. It keeps every instance and the tile cell's own shapes. The tile's
eight via cells are kept with their shapes and renamed with the prefix
``mte_tile_``, because seven of them have the name of a via cell that the
top's DEF also writes. Emptying them would have relied on the top using the
same vias, and the eighth (``VIA_via1_2_51462_18_1_1429_36_36``, 1,429 cuts of
the tile's grid) exists only in the tile, so the merge would have reported it
empty. The tile's own hand-off GDS still holds its standard cells.

``scripts/check_gds_merge.py`` now counts every shape. Each standard cell
must equal its copy in the platform's GDS, every cell of the tile must equal
the tile's own GDS (under its own name or with the tile's prefix), and every
other cell below the top must hold no shape twice. Note that the platform's
GDS repeats some shapes inside its own cells (58 of 212 cells in the LVT file),
so a cell is compared with its source rather than held to distinct shapes.

Run
---

The GDS stage of ``top_drc_m6`` was run again in a separate build root with
the top's database held as built::

    make BUILD=build/gds_h TILE_MERGE_GDS=$PWD/build/gds_h/mte_tile_macro.gds PNR_THREADS=2 \
      -o build/gds_h/mte_top/pnr/results/asap7/mte_top/base/6_final.odb \
      -o build/gds_h/mte_tile/pnr/results/asap7/mte_tile/base/6_final.gds \
      -o build/gds_h/mte_tile/pnr/results/asap7/mte_tile/base/6_final.odb gds-top

It wrote the stripped tile and merged the top in 31 s, the merge itself in
21.8 s and 720 MB. The merge accepted the stripped tile::

    gds strip: 192 library cells emptied, 22290 shapes removed
    gds strip: 8 cells of the block's own renamed with the prefix mte_tile_
    [INFO] All LEF cells have matching GDS/OAS cells
    [INFO] No orphan cells in the final layout

The check fails on the GDS of ``top_drc_m6`` and passes on the new one, both
against the platform's LVT, RVT and SLVT files and the tile's own GDS::

    gds merge: 192 cells hold 22290 shapes more often than in the libraries, such as AND2x2_ASAP7_75t_L, ...
    gds merge: 199 cells hold 22315 shapes more often than in .../mte_tile/base/6_final.gds, such as ...
    gds merge: FAIL, build/mte_top/pnr/results/asap7/mte_top/base/6_final.gds holds shapes twice

    gds merge: no cell holds a shape more often than in the libraries
    gds merge: mte_tile placed 16 times, its 201 cells as in .../mte_tile/base/6_final.gds, 8 of them renamed
    gds merge: no cell holds a shape more often than in .../mte_tile/base/6_final.gds
    gds merge: 32 further cells, none holding a shape twice
    gds merge: PASS

The 199 cells of the old count are the 192 standard cells and seven via cells
(25 shapes). The old record's 22,777 counted distinct shapes and so took in the
platform's own repeats.

A KLayout XOR of the whole new top against the old one, layer by layer on the
hierarchy with 2 threads, found no differing polygon on any of the 42 layers,
and the same texts at the same places on each (as distinct strings and
positions, 1,778,013 on layer 19/251 alone). It took 8 min 34 s.

``make handoff-check-bad``, run with ``HANDOFF`` and ``HANDOFF_SCRATCH`` in
``build/gds_h``, passed the tile and the new top through the check and saw
every check fail on its bad input in 56 s, among them a new case: the new
top with the platform's files read into it once more, so that all its
standard cells hold their shapes twice (238 cells, 28,861 shapes). The strip
script was seen to fail on a tile GDS with one box added to
``AND2x2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_drc_m6``
     - This run
   * - Cells below ``mte_top``
     - 272
     - 279
   * - Cells with doubled shapes
     - 199
     - 0
   * - Shapes beyond the tile's own GDS
     - 22,315
     - 0
   * - Top GDS size
     - 89,367,402 bytes
     - 88,746,720 bytes
   * - Tile GDS read by the merge
     - 13,839,884 bytes
     - 13,218,850 bytes
   * - XOR differences
     - (reference)
     - 0 on 42 layers

Not run or not checked
----------------------

The top in ``build/mte_top`` was not rebuilt, so sign-off still reads the old
GDS until ``make gds-top`` runs there. Sign-off's DRC and LVS were not run on
the new GDS. The XOR compares texts by string and position and does not count
repeated texts, which the check does. The tile's own GDS and the stripped copy
were not compared by XOR beyond the check's cell-by-cell comparison.
