# Kayes-MTE

Kayes-MTE is the FP8 training matrix engine of an automotive learning
cluster: 256 FP8 multiply-accumulates a cycle with FP32 accumulation, a
weight-update pipe that applies momentum (m = βm + g, w = w − ηm, each a
single-rounding FP32 fused multiply-add), valid/ready stream ports to the
memory partition and APB registers. It is hardened in ASAP7 for 1.2 GHz at
SS, 0.63 V, 100 C, as one tile (`mte_tile`) placed 16 times in a 4 x 4 array
above the top level's own strip (`mte_top`). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst).

![Routed top level with its 16 tiles](doc/images/mte_top.png)

## Status

The figures below come from commit `fb543fd`, whose clean `make signoff`
(run `release_2_0`, [runs/release_2_0.rst](runs/release_2_0.rst)) rebuilt both
levels from an empty build and ran the whole sign-off of `mte_tile` and
`mte_top` and the project's own checks. Release 2.0 is tagged `v2.0` on the
commit that adds its notes ([doc/release-2.0.rst](doc/release-2.0.rst)), whose
design files equal those of `fb543fd`; only records, documents and the unit
bench of the job handshake changed after it. Releases 1.3, 1.2, 1.1 and 1.0 are
tagged `v1.3` (`d6d331e`), `v1.2` (`085dd18`), `v1.1` (`07a971e`) and `v1.0`
(`42c768d`). Every run is named in [runs/runs.csv](runs/runs.csv). The layout
is built at full size with `LANES` = 8.

- **Both levels are laid out anew** on the floorplan of release 1.3: the same
  outlines, tile pins and array, and a top LEF and pin order file
  byte-identical to those of release 1.3, so integration re-floorplans
  nothing. Three changes needed new base layers. The RTL in `rtl/` now holds
  the configuration crossing fix `eco1` of release 1.3, with the function of
  that release ([runs/eco1_rtl.rst](runs/eco1_rtl.rst)). The tile's port
  budgets are taken from what the top delivers in flat timing, with a derived
  margin, and `make flat-paths` fails where a budget is easier than flat
  timing ([runs/tile_budgets.rst](runs/tile_budgets.rst)). Both levels hold
  spare cells for metal-only fixes: 848 in 64 clusters at the top and 22 in 2
  in each tile ([runs/spare_cells.rst](runs/spare_cells.rst)). The layout
  record is [runs/respin_2_0.rst](runs/respin_2_0.rst).
- **Sign-off.** In run `release_2_0` `signoff run` gave SIGNOFF PASS for
  `mte_tile` and for `mte_top`, with the committed views equal to the
  rebuilt ones and the figures within 2% of [runs/signoff.csv](runs/signoff.csv).
- **The project's own checks all pass**: skew by scope and flat, flat timing
  at SS and FF, the tile's budgets against flat timing, SLVT share, IR
  split, scan shift simulation, four-state simulation, latency simulation,
  and the floorplan check on the placed and routed layouts of both levels,
  spare cells included.
- **The design as a whole is signed off** at release 2.0.
- **DRC draws.** Sign-off's DRC judges a sample of 157 of the top's 783
  windows a draw. The whole run and twenty further draws (`--seed 2` to
  `--seed 21`) on the release 2.0 top judged 544 of the 783 windows with no
  marker in a judged rule ([runs/top_drc_draws.rst](runs/top_drc_draws.rst)).
  239 windows, 154 of them wholly inside a tile, have not been judged at the
  top.
- **RTL freeze** is declared at commit `227fac3`. The RTL in `rtl/` is that of
  release 1.2 with `eco1`, which release 1.3 applied as a patch. The limits
  are locked. Release 1.3 rebuilds its ECO from its own checkout: check out
  `v1.3` in a clean worktree (`git worktree add ../kayes-1.3 v1.3`) and run
  `make signoff` there, which builds the frozen levels, applies `eco1` and
  signs off all three configurations.
- **Open items** stand in [signoff/pending](signoff/pending). Each is a
  mutant that the top bench does not catch, with why: two proved equal, six
  lost resets inside a tile that the top's core reset hides and that the
  tile reset bench catches, and one that `make formal` proves unseen at the
  ports at every clock ratio ([runs/mutants_1_2.rst](runs/mutants_1_2.rst),
  [runs/eco1_rtl.rst](runs/eco1_rtl.rst)). Every configuration passes
  sign-off's mutant bars.
- **Known weaknesses.** The top keeps +1.9 ps of hold at FF, on the operand
  port captures, against +8.5 ps in release 1.3, and flat timing keeps
  +3.1 ps of setup at SS, on a scan input whose budget counts from the mean
  of every register (the stricter reading). The routed tile fills 69.0% of
  its core against its 68% target, a point higher than in release 1.3,
  because the column inputs and the drain outputs are padded for hold to
  their new minimums (-10 ps and -50 ps). The
  tile's hold margin rests on the move of the top's registers measured
  between two top layouts, not on the tree's 50 ps bound, and `make
  flat-paths` must be run on every new layout. The spare cells' reach bounds
  the wire to a cluster, not the cost of a change: a spare gate put into a
  path cost 37.5 to 107.2 ps at SS for an `XOR2x1` (run `spare_reach`), and every metal-only
  change must be timed before a cluster is chosen. No spare has been taken
  by an ECO yet. Crosstalk is not timed. The crossing run with late
  synchronizer bits runs in the project's simulator only. After an APB reset
  that cuts short the flush of an earlier one, `BUSY` can read 0 and then 1
  within the flush's bound, and a `START` there is refused. After a `START`
  that a core reset made lost, `BLOCKS_DONE` can read any value until the
  next job starts (findings E4 and E2 of
  [doc/design_review.rst](doc/design_review.rst), both specified). The formal
  proof of the crossing takes a first synchronizer stage at most one edge
  late and every flop at 0 at power-up. The tile reset bench runs on the RTL
  only. The message of one early commit of `tools/` (`b64e1b5`) names the
  router's product, against the project's rule that only files in `tools/`
  do; the history is kept as it stands.
- **CI** (`bash .ci/run`) took 850 s (14.2 min) on a clean clone of
  `1911342` with an empty HOME and passed all 18 steps: the flow at full size
  through detailed routing and GDS at both levels, with no ECO stage, and
  every check listed below (run `ci_clean_12`). A run on `b519c43` failed in
  the unit bench of the APB registers and job handshake, which lacked the
  flush ports that `eco1` added (run `ci_clean_11`); `1911342` connects them
  and changes no design file.

## Targets and results

Figures are from run `release_2_0` unless another run is named. Those of
release 1.3 are in [doc/release-1.3.rst](doc/release-1.3.rst), and the
before-and-after record is [runs/respin_2_0.rst](runs/respin_2_0.rst).

| target | limit | measured | source |
|---|---|---|---|
| clock, `core_clk` at SS, 0.63 V, 100 C | 833 ps | tile setup +21.9 ps; top setup +17.7 ps; flat +3.1 ps (port budgets from the mean of every register) | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 0 ps | tile +5.8 ps; top +1.9 ps; flat +6.1 ps (all at FF) | sign-off `slack`; `make flat-timing` |
| setup and hold uncertainty | 25 ps, 10 ps | in both levels' SDC | sign-off `sdc` |
| port budgets: streams, stall, APB, scan in shift | 330 ps, 380 ps, 5 ns, 5 ns | met, budgets from the mean clock arrival | sign-off `sdc`, `slack` at the top |
| tile port budgets no easier than what the top delivers | every port, both modes, SS and FF, max and min | met on all 672 ports; least margins: setup +15.0 ps (`stall_in`), hold +27.5 ps (`drain_out`) at SS | `make flat-paths` |
| outline, tile | at most 2,751 um2 | 2,750.8 um2 (53.622 x 51.300 um) | sign-off `goals` |
| outline, top | at most 75,615 um2 | 75,614.9 um2 (262.224 x 288.360 um) | sign-off `goals` |
| tile utilization at freeze | 68% | 69.0% routed with the spares (68.9% without), 65.4% placed | sign-off `placement`; `make floorplan-check` |
| top's cells in the south strip, placed and routed | 65% +- 5 | 61.5%, 64.2%, spares included | `make floorplan-check`, `make floorplan-check-final-top` |
| channels between tiles | 10 um | 8.0 um between columns, 6.5 um between rows | `make floorplan-check` |
| spare cells: near the APB registers, job synchronizer, update pipe and crossbar control, twice a change of `eco1`'s size; every top register within the plan's reach | 42 cells a region; 20 um | 58 a region (14 flip-flops, 44 gates and delay cells) in 2 clusters; top 848 in 64 clusters, farthest register 17.9 um; tile 22 in 2 clusters | `make floorplan-check-final-top`, `make floorplan-check-final-tile` |
| clock skew: tile, top, flat | 50, 70, 120 ps | 16.0, 63.7, 57.7 ps (SS) | `make check-skew`, every corner |
| SLVT share of cells | 25% | 15.0% of 240,857 routed cells (tile 18.0%, top 3.5%; working build of run `respin_final`); 14.9% of 197,976 synthesized | `make check-vt VT_STAGE=final`; `make checks` |
| static IR drop per rail: tile, top | 1.0% + 2.0% (3%) | tile 0.68%; top 1.82%; sum 2.50% (VSS) | sign-off `ir`; `make check-ir` |
| stall freeze, same cycle in every tile | 4 cycles | 4 cycles in all 16 tiles, at 8 and 4 lanes | `make latency` |
| operand broadcast, same cycle in every tile | 5 cycles | 4 (column, `acc0` row), 5 (`acc1` row) in all 16 tiles | `make latency` |
| sustained MAC utilization, K of 64 or more | 95% | 100% | bench run `workload`, sign-off `goals` |
| results with random stalls | bit-identical | bit-identical | bench run `stalls` |
| routing layers: tile, top, supply | M5, M7, M9 | M2 to M5, M2 to M7, M8 and M9 for supply | sign-off `routing` |
| bench coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants caught: all, control | 85%, 70% | tile 96.7%, 85%; top 96.7%, 100%; seed 17 of the top 100%, 95% (run `eco1_rtl_mutants_s17`) | sign-off `mutants` |
| fanout | 44 loads, from the SS slew limit | tile 44, top 44 | sign-off `electrical` |
| size, cells as placed | about 300,000 (estimate) | 240,857 as routed at `LANES` = 8: 16 tiles of 11,942 (10,392 synthesized, 22 spares) and the top's own 49,785 (31,704 synthesized, 848 spares) | sign-off `placement`, `size` |

The planned cell counts (17,000 a tile, 30,000 for the top of its own) were
estimates made before the RTL. The first synthesis gave the tile 10,369 cells
at `LANES` = 8 and 7,615 at `LANES` = 4 (run record
[runs/synthesis.rst](runs/synthesis.rst)), so the engine is built at
`LANES` = 8, the top of the accepted range, with every function of the
specification and nothing added to reach a size. The specification's first
section gives the counts by level. Sign-off's `size` check, which holds each
level's synthesized netlist to 1.5 times its locked cell count, passes at
both levels.

## Hand-off views

`make handoff` builds every view of both levels into `build/handoff/`, with
`manifest.csv` naming each file, its level, corner and mode, checksum and
commit. Both levels' LEF and the top's pin order are byte-identical to those
of release 1.3; the GDS, netlists, parasitics, constraints and Liberty views
are new. In the working build the views of both levels took 76 s from the
routed databases. The LEF and Liberty views that integration reads are
also committed under [views/](views/), and the whole sign-off run checks
them against the rebuilt ones (`[[rebuilt]]`). The integration notes
describe each view.

| view | tile | top |
|---|---|---|
| GDS | `mte_tile.gds` | `mte_top.gds`, tiles merged |
| LEF abstract | `mte_tile.lef` (M1 to M5) | `mte_top.lef` (M1 to M9, supply on M9) |
| Liberty, SS 0.63 V 100 C and FF, `func` and `shift` | `mte_tile_{func,shift}_{ss,ff}.lib` | `mte_top_{func,shift}_{ss,ff}.lib` |
| routed netlist, without and with supply pins | `mte_tile.v`, `mte_tile_supply.v` | `mte_top.v`, `mte_top_supply.v` |
| SPEF (the kit's one RC set serves maximum and minimum) | `mte_tile.spef` | `mte_top.spef` |
| SDC per mode, written from the routed database | `mte_tile_{func,shift}.sdc` | `mte_top_{func,shift}.sdc` |
| timing reports per mode and corner | `reports/mte_tile_*.rpt` | `reports/mte_top_*.rpt` |
| pin order | | `mte_top_pin_order.txt` |

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with SymbiYosys, Verilator, KLayout and the ASAP7
platform in `$FLOW_HOME/platforms/asap7`. Python 3 with the standard library
runs the reference model and the own checks.

The test command is:

    bash .ci/run

It runs `make -j 3 ci` in three lanes: the layout chain, the top's mutants,
and the rest. CI covers the reference model's unit tests, the unit benches with their
bad inputs (the tile reset bench on each of its six mutants), the formal
proof of the crossing and the check of one surviving mutant with their bad
inputs,
the top-level bench with coverage and mutants at both levels (sign-off's
`lock,design,bench,coverage,mutants`), the crossing run with late
synchronizer bits in the simulator, synthesis, the layout flow of both levels
at full size through detailed routing and GDS, sign-off's placement, macros,
grid, routing and slack checks on the routed levels, `signoff run --early`
(constraints and taps) on each placed level, equivalence of each level's
routed netlist with its RTL, the floorplan check, the latency simulation, the
four-state simulation, the scan shift simulation and the SLVT share. The
floorplan check includes the spare cells' counts, ties, clocks and reach. A miss
fails unless `signoff/pending` lists it. The routed netlists are proved
directly against the RTL, with the tiles compared at their pins at the top
and scan held in its functional state
([runs/equiv_routed.rst](runs/equiv_routed.rst), [tools/README.rst](tools/README.rst)).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level from a clean build to GDS and the hand-off views, the whole sign-off of `mte_tile` and `mte_top`, then the project's own checks |
| `make eco`, `make eco-rtl`, `make checks-eco`, `make equiv-eco` | the rules of a functional ECO whose patches stand in `eco/NAME/` and whose script is `flow/eco/NAME.tcl`; with no such folder, as in this release, they do not exist |
| `make handoff` | the hand-off views of both levels into `build/handoff/`; `make handoff-commit-views` copies the LEF and Liberty views into `views/` |
| `make synth-tile`, `make synth-top` | synthesis of one level |
| `make gds-tile`, `make gds-top` | layout flow to GDS |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's routed netlist with its RTL |
| `make checks` | own checks: SLVT share, skew by scope, flat timing, the tile's budgets against flat timing, IR split, four-state and scan simulation |
| `make floorplan-check`, `make floorplan-check-final-tile`, `make floorplan-check-final-top` | floorplan, scan and spare-cell targets on the placed levels, and on each routed level; `make floorplan-check-nospares` and `make floorplan-check-bad-spares` see the spare checks fail |
| `make spare-reach` | the setup cost of a spare gate put in front of sampled registers of the routed top, a report |
| `make latency` | stall and broadcast latency in all 16 tiles at 8 and 4 lanes |
| `make crossing-sim` | the crossing bench run with late synchronizer bits, three seeds |
| `make clock-branches` | insertion delay of each `core_clk` branch of the routed top at SS and FF |
| `make growth-report GROWTH_BUILD=DIR` | the top's cells added after placement by class and region, clock insertion delay by level at both levels, and the hold requirement of the top's port paths split into its parts |
| `make power-classes POWER_BUILD=DIR` | workload power at TT by cell class at both levels, from a build that sign-off has run on |
| `make unit` | unit benches of the tile, the tile's reset, accumulator, FMA, update pipe and APB handshake |
| `make formal`, `make formal-bad` | the proof of the job crossing at every clock ratio and the formal check of the seed-41 mutant that loads `job_beta` in every cycle, and both on bad inputs (the crossing of release 1.2 and two edited copies), which must fail |
| `make unit-bad` | each unit check on a bad input: a wrong expected word and the tile's six reset mutants |
| `make flat-paths` | every tile port's budget against what flat timing gives in the worst tile, in both modes at SS and FF, max and min; fails where a budget is easier (`TILE_SDC` and the netlist variables take another layout or constraints) |
| `make model-test` | reference model unit tests |

Give `build/` its own disk space: a full run writes several GB there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: release 1.2 with the crossing fix `eco1` |
| `tb/` | top-level self-checking testbench, the clock gate model for own simulations and the synchronizer model with late bits for the simulator |
| `tests/` | unit benches, formal checks, latency, four-state and scan simulations, sign-off faults, generated cases in `tests/cases/` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, repair and view scripts |
| `signoff/` | sign-off configuration of each level and of the tile with its reset bench, the top's shared settings, locked limits, `signoff/pending` |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `runs/` | table of runs, run records and excerpts of the sign-off reports |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `views/` | LEF and Liberty hand-off views, generated by `make handoff` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
