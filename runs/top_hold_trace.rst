top_hold_trace: hold of the operand A ports through the top's layout stages
===========================================================================

The routed top of release 2.0 keeps +1.9 ps of hold at FF in sign-off, on the
paths from the operand A ports (``opa_data``, ``opa_valid``) into the operand
A entry registers ``u_opa_buffer.g_entry[*].value_q``. The re-spin record
(``runs/respin_2_0.rst``) notes that the flow's func hold repair at global
route ended at +10.1 ps and the same stage at +2.9 ps, and leaves the step
between untraced. This run
reads the saved stage databases of the working build, which equals run
``release_2_0`` of commit ``fb543fd``, and changes none of them.

``make hold-trace`` copies each stage's database to
``build/checks/hold_trace/db/``, times the copy with
``scripts/hold_trace.tcl`` in the router's timer, and deletes it again. Each
stage is timed at FF in ``func`` and ``shift``, once with both corners loaded,
as the flow's repairs load them, and once with FF alone, as sign-off reads it.
The wires are placement estimates at ``3_place`` and ``4_cts``, global-route
estimates at ``5_1_grt``, an extraction of the routed ``5_route`` in the
session, and the flow's ``6_final.spef`` at ``6_final``. The committed
constraints are read after the wires are priced, so that the reference pin of
the port budgets is chosen on the same parasitics as the paths. The global
route is also timed with ``4_cts.sdc``, the written constraints that the global
route stage loads and its func repair ran on. The 21 sessions took about
two minutes, on one thread each. For comparison, ``signoff run
signoff/mte_top.toml --only slack`` ran on the same layout, with its output
under ``build/hold_h/``.

Figures
-------

Worst hold slack of the operand A port paths at FF, in ps. ``shift`` gave the
same figure as ``func`` in every session, so one column serves both modes.

===========================  ==================  ============  =========  ============================
stage                        parasitics          both corners  FF alone   worst endpoint, FF alone
===========================  ==================  ============  =========  ============================
``3_place``                  placement, ideal    +17.1         +17.1      ``g_entry[2].value_q[7]``
``4_cts``                    placement           +10.1         +7.6       ``g_entry[2].value_q[52]``
``5_1_grt``, ``4_cts.sdc``   global route        +14.9                    ``g_entry[1].value_q[55]``
``5_1_grt``                  global route        +2.8          +5.9       ``g_entry[1].value_q[55]``
``5_route``                  extracted here      +3.6          +2.3       ``g_entry[1].value_q[43]``
``6_final``                  ``6_final.spef``    +3.6          +2.3       ``g_entry[1].value_q[43]``
flow's final report          ``6_final.spef``    +2.2                     ``g_entry[1].value_q[43]``
sign-off                     own extraction                    +1.9       ``g_entry[1].value_q[37]``
===========================  ==================  ============  =========  ============================

The reference pin of the port budgets, as each session chose it, and its clock
arrival at FF against the mean over the top's registers (midway between early
and late, as the constraints count it):

===========================  ==================================================  =======  =======  =======
stage and session            reference pin                                       early    midway   FF mean
===========================  ==================================================  =======  =======  =======
``4_cts``, both              ``g_slice[3].u_crossbar_slice.ctl_valid_q``         207.1    221.7    219.6
``4_cts``, FF                ``g_slice[3].u_crossbar_slice.row_data_q[53]``      204.6    219.6    219.6
``5_1_grt``, ``4_cts.sdc``   ``g_slice[3].u_crossbar_slice.ctl_valid_q``         213.7    229.2    219.4
``5_1_grt``, both            ``u_results_buffer.read_data[98]``                  201.6    216.6    219.4
``5_1_grt``, FF              ``u_update_pipe.u_weight_fma.s3_forward_sum[11]``   204.7    219.4    219.4
``6_final``, both            ``spare_channel_11_SDFHx1_0``                       183.9    196.4    196.4
``6_final``, FF              ``u_results_buffer.read_data[151]``                 182.6    196.4    196.4
sign-off, FF                 ``u_results_buffer.g_entry[1].value_q[169]``        182.7
===========================  ==================================================  =======  =======  =======

The path from ``opa_data[43]`` into ``g_entry[1].value_q[43]``, at FF alone.
Its slack is the port's drive plus the path from port to D, less the capture
clock's late arrival after the reference's early one and less the hold time
with the uncertainty.

=====================  ========  =========  ============  =============  ================
stage                  slack     drive      port to D     capture after  hold time and
                                            (wires)       reference      uncertainty
=====================  ========  =========  ============  =============  ================
``4_cts``              +8.65     1.72       38.84 (9.18)  20.04          11.87
``5_1_grt``            +8.04     2.10       39.11 (9.82)  20.92          12.25
``6_final``            +2.30     2.05       34.91 (4.84)  21.80          12.86
=====================  ========  =========  ============  =============  ================

Cause
-----

No cell on the worst operand A paths changed after the clock tree. Each has
its input buffer (``BUFx2_ASAP7_75t_R``) and one repeater (``rebuffer3609``,
``3615`` and ``3628``), which placement put in as ``BUFx3_ASAP7_75t_R`` and the
setup repair behind the tree sized up to ``BUFx10_ASAP7_75t_R``, and no hold
cell. The func repair at global route gave 19 more operand A paths a hold
cell (``hold19016`` to ``hold19674``), and the worst paths into 69 of the 774
endpoints pass one in both ``5_1_grt`` and ``6_final``. The cell lists of the
two stages are the same but for three paths whose worst startpoint moved.
The shift repair, whose hold repair leaves the input ports alone, and the
incremental global route did not touch these paths.

The port budgets count from one register clock pin, which the constraints
choose when they are read, on the parasitics and corners of that session. The
written SDC of a stage keeps that pin for the next one. The global route
stage loads ``4_cts.sdc``, whose pin (``ctl_valid_q`` of crossbar slice 3) was
chosen on placement estimates. On the global routes that pin arrives 9.8 ps
after the FF mean, so the func repair read the operand A paths 9.0 ps better
than FF alone does (+14.9 against +5.9 ps), left none of them under its
margin, and ended at +10.1 ps over the top. After the shift repair the hook
read the constraints again, and they chose ``read_data[98]`` of the results
buffer, 2.8 ps before the FF mean. Its early arrival lies 12.1 ps before that of
``ctl_valid_q`` (201.6 against 213.7 ps), and on the same database and
parasitics the operand A paths fell by exactly that, from +14.9 to +2.8 ps,
which the log rounds to +2.9 ps:

.. code-block:: text

   hold trace: 5_1_grt func cts_sdc global_route whole top worst 10.14 ps at fast, on u_update_pipe.u_momentum_fma.s3_forward_sum[67]$_DFF_P_/SI
   hold trace: 5_1_grt func cts_sdc global_route worst 14.89 ps on u_opa_buffer.g_entry[1].value_q[55]$_DFF_P_/D of 774 endpoints, port budgets from g_slice[3].u_crossbar_slice.ctl_valid_q$_DFF_P_/CLK
   hold trace: 5_1_grt func slow_fast global_route worst 2.80 ps on u_opa_buffer.g_entry[1].value_q[55]$_DFF_P_/D of 774 endpoints, port budgets from u_results_buffer.read_data[98]$_DFF_P_/CLK
   hold trace: 5_1_grt func fast global_route worst 5.87 ps on u_opa_buffer.g_entry[1].value_q[55]$_DFF_P_/D of 774 endpoints, port budgets from u_update_pipe.u_weight_fma.s3_forward_sum[11]$_DFF_P_/CLK

So the step that lost the margin is the second reading of the constraints,
and the +10.1 ps had never been held against the mean at FF. With FF alone
the operand A paths had +7.6 ps after the clock tree, where the pin of the
both-corner session lay 2.1 ps late at FF, and +5.9 ps at global route.

Routing took the rest. On the path of ``opa_data[43]`` the global routes gave
the wires 9.82 ps and the extraction 4.84 ps, the capture clock came 0.9 ps
later against the reference, and the hold time grew 0.6 ps, which took
5.7 ps off it. Over the 774 endpoints the change from global route to the
routed extraction at FF ran from -7.9 to +8.9 ps (median 0.0). FF alone then
reads +2.3 ps, and the flow's final report, with ``read_data[98]`` still in
its constraints, +2.2 ps. Sign-off reads +1.9 ps on ``opa_data[37]`` and
+2.0 ps on ``opa_data[43]``. Its reference arrives within 0.1 ps of the
router's, and its own extraction clocks ``g_entry[1]`` 1.6 ps later (206.6
against 205.0 ps at ``value_q[37]``).

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.017701 hold_slack_ns=0.001879

Fix for the next base-layer release
-----------------------------------

The global route hook should set ``::clock_tree_built 1`` and read the
constraints right after its first ``estimate_parasitics -global_routing``,
before the func repair, and again after each incremental route that comes
before a repair. The port budgets then count from the mean on the wires that
the repair works on, as ``post_cts.tcl`` already does after the tree. On
this database that reading gives +2.8 ps and puts 162 operand A endpoints
under the repair's 10 ps margin (28 under 5 ps), which the repair would pad.
The margin of 10 ps should stay, because routing moved single paths by up to
7.9 ps and the pin of a both-corner session lay from 2.8 ps early to 2.1 ps
late against the FF mean. Padded to +10 ps in the both-corner reading, an
operand A path holds about +13.1 ps with FF alone at global route, so even
the largest drop seen here would leave it about +5 ps once routed. That is an
estimate, since the fix was not tried.

Not checked
-----------

The global route stage saves no database between its func repair and its
end, so that state was not read. That the operand A paths did not change
inside the stage rests on their cells and on the step of 12.1 ps, which
equals the reference's move. The stage was not replayed, and the fix was not
tried on any database. Only hold at FF was traced, not setup or the slow
corner. ``5_2_route.odb`` was not read, since ``5_route.odb`` holds its routes
with the fill cells added. Crosstalk was not timed. Sign-off ran with
``--only slack`` alone (SIGNOFF PARTIAL, 244 s).

While this run was under way, the top's layout flow ran again in the working
build and wrote the stage databases anew. It wrote the same layout:
``4_cts.odb`` kept its checksum, the logs of ``4_1_cts`` and ``5_1_grt`` give
the same database checksums as before, and ``6_final.spef`` and ``6_final.v``
equal the copies in ``build/mte_top/layout/`` of the release build. The trace
gave the same figures before and after.
