equiv_routed: routed netlists proved equal to the RTL
=====================================================

CI used to prove only the synthesized netlists of ``mte_tile`` and ``mte_top``
equal to their RTL. The routed netlists (``build/NAME/layout/6_final.v``) hold
what layout adds: scan flops swapped in and stitched into chains (two in the
tile, eight at the top that pass through the tiles), the clock tree, buffers
from repair, and hold buffers (506 in the tile and 7,077 at the top). A first
trial of the equivalence checker on a placed top netlist gave no answer after
13.6 minutes.

Cause
-----

The checker pairs the registers of the netlist with those of the RTL through
the synthesis stages, which it takes as hints. The trial's netlist came from
an earlier RTL and synthesis than the reference and the stages it was checked
against. Its flops still carry the names of synchronous-reset cells
(``freeze_q$_SDFF_PP0_``), it has 11,935 registers against the 12,372 of the
current synthesis, and a run on it a few minutes before the trial had found
``apb_pslverr`` differing. The hints could not be followed, and the checker
looked for the register relation on its own until its budget ran out::

    hints: ladder: budget-exhausted: 52497 compare points are not decided
    diagnosis: suspect: g_row_launch[0].u_row_launch.q[68]$_DFF_P_ (SDFHx1_ASAP7_75t_R) net _00064_,
      may have to be the complement of the golden's g_row_launch[0].u_row_launch.q[68]
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same ending was reproduced on the current routed top by leaving the stages
out. It gave the same diagnosis, with 5,619 registers of the RTL left unknown,
and no answer after 363 s of a 420 s budget. With the stages of its own
synthesis the same netlist passes in 25 s. Scan order, hold buffers and the
tiles were not the cause: the routed top, with its eight stitched chains, its
hold buffers and the 16 tiles as black boxes, passed in 26 s under the old
set-up as well.

Set-up
------

Each level's routed netlist is now proved against its RTL in one step, guided
by the stages of the same build, and the tile's routed netlist is proved on
its own. Scan is held in its functional state.

============ ================================================================
Level        Held in the proof
============ ================================================================
``mte_tile`` ``scan_en`` at 0, ``scan_out`` taken off both designs
``mte_top``  ``scan_en`` at 0, ``scan_out`` taken off both designs, ``scan_in``
             of all 16 tiles tied to 0 in both designs, tiles compared at their
             pins
============ ================================================================

The tiles' scan inputs were first connected back to the top's scan inputs by
tracing each chain in the netlist. Tying them to 0 in both designs does not
depend on the stitch order, and the tile's own proof, which holds only
``scan_en``, shows that a tile ignores them while ``scan_en`` is low.

Before the checker runs, the script compares the netlist's register names with
the synthesized netlist's and stops with exit 10 when they differ, so that a
netlist of another synthesis fails at once instead of after the budget. Each
proof gets 4 threads and a 300 s budget in CI.

Registers stay free (mode ``replace``), and the stages pair them by name.
Strict one-to-one pairing (``registers: paired``) ended with no answer at both
levels, because synthesis drops RTL register bits that nothing reads
(``ctl_input_q[0]`` and ``ctl_operand_q[0]`` in the tile, and bit 74 of
``s4_magnitude`` in both FMAs of the update pipe at the top).

Results
-------

All runs below used the current builds and give the checker's own time. The
figures before are those that the tools guide listed for the synthesized
netlists. The targets were run once with 2 threads and once with 4, as CI
runs them.

================= ================================== ====================================
CI target         Before                             After, 2 and 4 threads
================= ================================== ====================================
``equiv-tile``    synthesized tile, equivalent, 10 s routed tile, equivalent, 11 s, 8 s
``equiv-top``     synthesized top, equivalent, 17 s  routed top, equivalent, 25 s, 18 s
``equiv-bad``     synthesized tile, exit 1, 22 s     routed tile, exit 1, 28 s, 23 s
``equiv-bad-top`` none                               routed top, exit 1, 106 s, 86 s
================= ================================== ====================================

With 4 threads the two proofs took 10 s and 22 s as whole make targets, and
the top's peaked at 1.0 GB of memory.

The two bad netlists are copies with their first ``AND2x2`` turned into an
``OR2x2``. The tile was rejected at a ``drain_out`` bit and the top at
``opb_ready``. The other runs that decided the set-up, all with 2 threads:

====================== ======================================= ====================
Netlist                Set-up                                  Result
====================== ======================================= ====================
earlier placed top     stages of a later synthesis (the trial) exit 2, 815 s
routed top             stages left out                         exit 2, 363 s
routed top             chains traced back, stages              equivalent, 26 s
synthesized tile       ``registers: paired``                   exit 2, 30 s
routed tile            ``registers: paired``                   exit 2, 36 s
routed top             ``registers: paired``                   exit 2, 231 s
earlier placed top     register check                          exit 10, at once
====================== ======================================= ====================

The register check on the earlier placed top printed::

    equivalence: 11935 registers in the netlist, 12372 in build/mte_top/synth/mte_top.v
    equivalence: 905 registers missing and 468 added: the netlist does not come from
      build/mte_top/synth/mte_top.v, so its stages can't guide the check

Not checked
-----------

The proofs ran on the routed netlists of the working build through the make
targets with the netlists marked as up to date, and not in a CI run from a
clean checkout. The scan path and the ``apb_clk`` crossings are outside the
proof and are left to the scan shift simulation and sign-off.
