handoff_views: hand-off views of both levels
============================================

``make handoff`` wrote the 31 hand-off views of both levels into
``build/handoff/`` from the routed tile of ``tile_route_2`` and the routed top
of ``top_drc_m6``, with the manifest. The layout stages were held as built
(``make -o`` on both final databases, both GDS files and the pin order),
because the tile's GDS is older than its database and make would otherwise
have written it again. With 2 threads and one session at a time the target
took 188 s, and 167 s on a second run that left the GDS copies in place. The
second run gave every LEF and Liberty file byte for byte as the first, and
those are the files committed under ``views/``. ``signoff run --only rebuilt``
then passed 5 of 5 items at each level.

The tile's models equal the flow's own tile views after their first line
(``mte_tile_func_ss.lib`` against ``mte_tile_slow.lib``, ``mte_tile_func_ff.lib``
against ``mte_tile_fast.lib``), and the tile's LEF equals the flow's. The
platform's extraction rules hold one model, and the router extracts one model
whatever ``-corner_cnt`` says, so one SPEF a level serves max and min RC, as in
sign-off. The database already holds the platform's via resistance (17.2 ohm
on V1 to V3 down to 6.3 ohm on V8), and the SPEF was the same with and without
setting it again before extraction.

Models against flat timing
--------------------------

Each model was timed in a harness with the level's own ports and compared
with the routed level, flat, under the same constraints (the view's SDC
without driving cells, clocks propagated). For the top, the flat side is the
top's netlist with the 16 tiles' routed netlists and parasitics. Every data
port with a timed path was compared by its worst slack, setup at SS and hold
at FF, so the difference is that of the model's setup, hold or clock-to-output
arc. The slacks below count the port delays from the clock edge at the pin,
so they are no port budget's slack.

.. list-table::
   :header-rows: 1

   * - Level, corner (func)
     - Port
     - Flat
     - Model
   * - tile, SS
     - ``row_data[0]`` in
     - 386.3 ps
     - 386.3 ps
   * - tile, SS
     - ``drain_out[0]`` out
     - -36.0 ps
     - -36.3 ps
   * - tile, FF
     - ``stall_in`` in
     - -52.4 ps
     - -52.4 ps
   * - tile, FF
     - ``drain_out[0]`` out
     - 115.8 ps
     - 115.7 ps
   * - top, SS
     - ``opb_data[511]`` in
     - 550.8 ps
     - 550.8 ps
   * - top, SS
     - ``res_data[0]`` out
     - -31.5 ps
     - -32.0 ps
   * - top, FF
     - ``stall`` in
     - -160.7 ps
     - -160.7 ps
   * - top, FF
     - ``apb_prdata[0]`` out
     - 259.1 ps
     - 259.1 ps

Over all ports, the tile's models differ by at most 0.4 ps at SS and 0.1 ps at
FF (334 ports in func, 335 in shift), and the top's by at most 0.6 ps and
0.3 ps (1,260 ports in func, 1,261 in shift), the worst at an output each time.
The check allows 1 ps::

    handoff: 1260 ports compared, worst difference 0.6 ps at res_data[18], 0 timed flat only, 0 in the model only
    handoff: apb_rst_n excused, model 1118.5 ps against flat 788.4 ps
    handoff: core_rst_n excused, model 1052.3 ps against flat 742.3 ps

The two reset pins are left out of the verdict. Their bound is a
``set_max_delay -ignore_clock_latency``, which a Liberty arc can't express, so
the top's model gives them 330 ps and 310 ps more slack at SS, about the clock
latency at their synchronizers. The router also warned that the top's models leave out the
exceptions with ``-to``, which are the bounds between ``core_clk`` and
``apb_clk``. No port path differs for it.

Timing reports
--------------

The reports time each level with its own SDC and the router's extraction.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
   * - tile, func
     - +25.2 ps
     - +22.9 ps
     - +140.1 ps
     - +7.2 ps
   * - tile, shift
     - +2,812.9 ps
     - +22.9 ps
     - +2,890.2 ps
     - +7.2 ps
   * - top, func
     - +8.1 ps
     - +26.5 ps
     - +115.7 ps
     - +5.6 ps
   * - top, shift
     - +734.7 ps
     - +26.5 ps
     - +782.4 ps
     - +5.6 ps

TNS is 0 in all eight reports. Sign-off, which extracts afresh, gave the tile
+29.4 ps setup and +7.3 ps hold, and the top +18.8 ps and +7.2 ps. The top's
worst setup path (``s3_negative[7]`` to ``s4_trailing_zeros[1]`` in the
momentum multiply-add) is the same in both, 8.1 ps here and 15.8 ps in
sign-off's func report at SS on this layout. The difference of the two extractions was not
examined.

GDS merge
---------

The top's GDS holds the tile's cell exactly as the tile's own GDS, cell by
cell, and no cell below the top is empty. Every standard cell, though, holds
each of its shapes twice (22,777 shapes in 199 cells), because the tile's GDS
brings its own copies of the cells and the merge adds them to the kit's. The
copies lie exactly on each other and change no geometry. The GDS was handed
off as the flow wrote it, since it is the one that sign-off reads. Merging the
tile's GDS without its standard cells would remove the copies.

Not run or not checked
----------------------

``make handoff`` was not run from a clean checkout, so the layout flow ahead
of it was not timed. Typical-corner models were not written. The views were
not read by the SoC's own tools, and the LEF abstracts were checked only
against the flow's tile LEF and by the top's pins and layers, not by sign-off.
