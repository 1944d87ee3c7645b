=======================
Kayes-MTE release 1.2
=======================

Release 1.2 answers the mutants that survived the release 1.1 bench with
better tests. The RTL, the constraints, the floorplan, the layout flow and
every limit are those of release 1.1, and so is the layout: no new test
failed on the design, so no functional ECO was needed. The release is tagged
``v1.2``. A clean ``make signoff`` of commit ``a03ef87`` (run
``release_1_2``) built both levels from an empty build, wrote the hand-off
views, ran the whole sign-off of each level and then the project's own
checks. The tag's commit holds these notes and the run records. Its RTL,
testbench, cases, constraints, flow scripts, sign-off configurations and
views equal those of ``a03ef87``. ``git diff --stat a03ef87 v1.2`` lists
documents, run records, ``signoff/pending`` and one report script added
after the run (``scripts/flat_paths.tcl`` and its target ``flat-paths`` in
``scripts/checks.mk``), which ``make signoff`` does not run.

Verdict
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Checks
   * - ``mte_tile``
     - SIGNOFF PASS
     - 29 passed, none failed or open
   * - ``mte_top``
     - SIGNOFF PASS
     - 31 passed, none failed or open, the tile's run included through
       ``levels``

Every one of the project's own checks passes, so the design as a whole is
signed off. ``make signoff`` took 2,709 s and ended with exit status 0 (run
record ``runs/release_1_2.rst``).

What changed
============

- The top bench has a new run, ``slow_core``, with ``core_clk`` at 20 ns. It
  rewrites ``KSTEPS``, ``BLOCKS``, ``MODE``, ``ETA`` and ``BETA`` right after
  a ``START`` and checks that each job runs with the values that the
  ``START`` copied.
- Run ``resets`` releases a core reset with stall held high and checks the
  edges of the first operand transfers, the first k-step load and each
  result beat against the specification. Run ``long`` adds a job of 32,770
  k-steps on operands made while streaming. Run ``formats`` plays a new case,
  ``cancel``, that puts the column sum's leading one at every bit.
- A tile reset bench (``tests/unit/mte_tile_reset_tb.sv``) drives
  ``mte_tile`` alone through 972 resets at each size and checks its ports
  against the tile's reset, stall and drain rules. ``make unit-bad`` shows it
  failing on each of the six tile reset mutants, and CI runs it.
  ``signoff/mte_tile_unit.toml`` counts it beside the top bench for the
  tile's mutants.
- The specification now states that a stall sampled during a core reset does
  not count, numbers the edges after a core reset, fixes the slot phase after
  a reset, says for which ``core_clk`` periods the configuration crossing
  holds, gives the tile's own reset rules, and leaves a result or drain bus
  undefined while its valid is 0.
- ``make flat-paths`` breaks the flat timing down by path group and tile
  port, against each level alone (``runs/flat_timing.rst``).

Figures against release 1.1
===========================

Release 1.1 figures come from run ``release_1_1``, release 1.2 figures from
``release_1_2`` and, for the draws with seeds 17 and 41, from
``mutants_before_s41`` and ``mutants_1_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Mutants caught at the top, all and control: seed 0, 17, 41
     - 85%, 70%
     - 93.3%, 85%; 100%, 95%; 96.7%, 90%
     - 96.7%, 100%; 100%, 95%; 100%, 95%
   * - Mutants caught at the tile, top bench: seed 0, 17, 41
     - 85%, 70%
     - 96.7%, 85%; 100%, 80%; 100%, 100%
     - the same
   * - Mutants caught at the tile with the tile reset bench: seed 0, 17, 41
     -
     -
     - 96.7%, 100%; 100%, 100%; 100%, 100%
   * - Bench runs, top and tile
     - 12 at most
     - 11, 10
     - 12, 11
   * - Simulation time of all bench runs, top
     - 40 s
     - 2.6 s
     - 6.0 s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%

Every layout figure is that of release 1.1: setup slack at SS of +28.6 ps
(tile), +19.9 ps (top) and +6.2 ps (flat), hold slack at FF of +6.8, +8.5
and +5.3 ps, the top's skew of 52.6 ps, IR drop of 0.65% and 1.79%, 107.9 mW
on the workload, 11,711 cells a tile and 50,719 of the top's own, and the
strip at 64.6% routed. The routed DEFs equal those of a rebuild of the
release 1.1 design files, and sign-off's ``rebuilt`` check found the
committed views unchanged.

The flat setup figure of +6.2 ps was broken down for this release (run
``flat_timing``). Its worst path runs from ``scan_in[7]`` to a crossbar
flop's scan input, inside the top. In the flat check the top's port budgets
count from the mean clock arrival over all 42,720 registers, the tiles'
included, which lies 13.1 ps later than the mean over the top's own. Counted
from the top's own mean, as the integration notes ask, flat timing gives
+14.8 ps. The tile's timing views and the clock arrival at the tile pins
move no slack.

Open items
==========

- Nine rows of ``signoff/pending`` list the mutants that the top bench does
  not catch, each with its reason (``runs/mutants_1_2.rst``). Two rows are
  mutants proved equal. Six rows are lost resets inside a tile, eight
  mutants of the draws, proved or argued unseen at the top's ports under the
  specified core reset and caught by the tile reset bench. One row,
  ``job_beta`` following the hold register (seed 41, 90), is argued unseen,
  not proved. Sign-off's release bars count the
  top bench alone, which passes them at both levels.
- The tile's input budget on ``row_data``, ``col_data`` and ``fmt_*`` is
  easier than what the top delivers, by up to 77 ps. No path misses, and
  flat timing leaves every such path at +157.6 ps or more. Tightening it
  rebuilds the tile, its views and the top, and is left to the next layout
  release.
- The flat check counts the top's port budgets from the mean over every
  register. It is the stricter reading and is kept.
- At a ``core_clk`` of 15 ns or slower, an APB reset within three
  ``apb_clk`` cycles of a ``START`` can clear the request before the core
  samples it, and the job is lost. The specification and the interface
  description say so. At the specified 0.833 ns the job always runs.
- Sign-off's DRC judges a sample of 157 of the top's 783 windows a draw.
  Twenty draws on this layout together judged 514 of them and found no
  marker in a judged rule (``runs/top_drc_draws.rst``). ASAP7 has no LVS
  deck here, so LVS traces metal and vias to the cells' pins without
  extracting devices.
- Crosstalk is not timed. The router's noise repair is off at the top's
  global route.
- The crossing run with late synchronizer bits runs in the project's
  simulator only, and the tile reset bench runs on the RTL only.
- The message of commit ``b64e1b5``, in ``tools/``, names the router's
  product, which only files in ``tools/`` may do. The history is kept as it
  stands.

Since the tag
=============

Commits after ``v1.2`` add checks and records. They change no RTL,
constraint or layout file, so the verdicts and figures above stand.

- ``make formal`` proves the seed-41 mutant that loads ``job_beta`` in every
  cycle unseen while a job runs, for ``core_clk`` periods up to about 3.3 ns,
  ``func`` included, and ``make formal-bad`` sees the check fail on two bad
  inputs. That the update pipe reads beta only while the core is busy is
  argued from the RTL. CI runs both targets (``runs/mutants_1_2.rst``).
- A simulation sweep of an APB reset right after a ``START`` (run
  ``apb_reset_sweep``) found that at ``core_clk`` periods of 13.4 ns or
  slower ``BUSY`` can read 0 in the first accesses after the reset while the
  job runs, and a second ``START`` accepted there can restart the core in the
  middle of the job. At 0.833 ns and up to 13.3 ns it found nothing. The
  specification and the interface description now state the limit and a
  rule for bring-up. The RTL is unchanged, and a design fix is an open item
  of the next release.
