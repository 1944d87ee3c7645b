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

The figures below come from commit `e7789dc`, whose clean `make signoff`
(run `release_3_0`, [runs/release_3_0.rst](runs/release_3_0.rst)) rebuilt
both levels from an empty build, wrote the hand-off views and ran the whole
sign-off of `mte_tile` and `mte_top` and the project's own checks. Release
3.0 is tagged `v3.0` on the commit that adds its notes
([doc/release-3.0.rst](doc/release-3.0.rst)), whose design files equal those
of `e7789dc`. Releases 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0 are tagged `v2.1`
(`08a42ad`), `v2.0` (`b58d052`), `v1.3` (`d6d331e`), `v1.2` (`085dd18`),
`v1.1` (`07a971e`) and `v1.0` (`42c768d`). Every run is named in
[runs/runs.csv](runs/runs.csv). The layout is built at full size with
`LANES` = 8.

- **Release 3.0 lays the top out anew** from `rtl/`, which now holds two
  changes. `BLOCKS_DONE` counts every block whose last beat transferred up
  to the first `core_clk` edge at which the internal reset is asserted
  (before, a block that left at the second or third edge after
  `core_rst_n` fell was not counted), and after a `START` that a core reset
  made lost it reads 0 until the next job starts (finding E2, before an
  earlier count). The register `flush_done`, which release 2.1 added as the
  metal-only ECO `eco2`, is part of the RTL. The tile is that of release
  2.0, rebuilt byte for byte. The top keeps its outline, tile array, pins,
  LEF and pin order, and its GDS, netlist, parasitics and Liberty views are
  new ([runs/respin_3_0.rst](runs/respin_3_0.rst)).
- **Sign-off.** In run `release_3_0` `signoff run` gave SIGNOFF PASS for `mte_tile`
  (29 checks) and `mte_top` (32 checks, among them the three faults caught
  by the bench, the committed views equal to the rebuilt ones and the
  figures within 2% of [runs/signoff.csv](runs/signoff.csv)). The run took
  7,265 s, and its routed DEFs and netlists equal those of the working
  build byte for byte.
- **The project's own checks all pass**: skew by scope and flat, flat
  timing at SS and FF, the tile's budgets against flat timing, SLVT share,
  IR split, scan shift simulation through all 8 chains, four-state and
  latency simulation, and the floorplan check on the placed and routed
  layouts of both levels.
- **The design as a whole is signed off** at release 3.0.
- **The bench shows the change.** `make reset-count` runs the block-count
  trials of the bench runs `resets`, `apb` and `short` at both sizes, on
  `rtl/` (all pass) and on the block count of release 2.1, where 28 reads in
  `resets` and one each in `apb` and `short` are wrong at both sizes.
  Sign-off's faults plant that count, the flush of release 2.0 and the
  crossing of release 1.2 in copies of the project, and the bench fails on
  each.
- **Earlier ECOs.** `eco/eco2/` (its patches, spares, sign-off
  configuration and design description) and `flow/eco/eco2.tcl` ran on the
  layout of release 2.0 and run at `v2.1` (`08a42ad`). Release 1.3's
  `eco1` runs at `v1.3`. Neither is part of the build or CI here.
- **RTL freeze** is declared at commit `227fac3`, and the limits are locked.
  Release 3.0 changes the top's RTL as the block-count fix and the fold-in
  of `eco2` require, and nothing else.
- **Open items** stand in [signoff/pending](signoff/pending). Each is a
  mutant that the top bench does not catch, with why: two proved equal, six
  lost resets inside a tile that the top's core reset hides and that the
  tile reset bench catches, and one that `make formal` proves unseen at the
  ports at every clock ratio ([runs/mutants_1_2.rst](runs/mutants_1_2.rst),
  [runs/eco1_rtl.rst](runs/eco1_rtl.rst)). Every configuration passes
  sign-off's mutant bars.
- **Known weaknesses.** The top meets hold with +0.2 ps at SS on the
  operand A port path `opa_data[49]` (+3.3 ps at FF), the path that run
  `top_hold_trace` ([runs/top_hold_trace.rst](runs/top_hold_trace.rst))
  traced on release 2.0: the flow's hold repair at global route reads
  constraints whose port budgets count from a reference pin that comes
  late. The fix that it proposes, reading them on the global routes before
  the repair, changes the flow and was not tried. The top's setup margin is
  +9.8 ps at SS, on a scan input in `func`, and flat timing keeps +1.9 ps of
  setup at SS on a scan input. The tile's budgets against flat timing keep
  +2.0 ps on the hold of `drain_out` and +4.5 ps on the setup of `stall_in`
  at SS, and `make flat-paths` must be run on every new layout. The routed
  tile fills 69.0% of its core against its 68% target. At power-up
  `apb_rst_n` must be released no earlier than `core_rst_n` (finding G4),
  and no project check covers that order beyond the bench's power-up runs,
  which keep it. The formal proof of the crossing takes a first
  synchronizer stage at most one edge late and every flop at 0 at power-up,
  and it leaves the block count's value free. Crosstalk is not timed, the
  crossing run with late synchronizer bits runs in the project's simulator
  only, and the tile reset bench runs on the RTL only. The message of one
  early commit of `tools/` (`b64e1b5`) names the router's product, against
  the project's rule that only files in `tools/` do; the history is kept as
  it stands.
- **CI** (`bash .ci/run`) passed all 19 steps on a clean clone of
  `e7789dc` with an empty HOME in 2,256 s (37.6 min), beside the clean
  release run on the same machine (run `ci_clean_16`). Alone, the CI runs of
  release 2.1 took 13 to 16 minutes.

## Targets and results

Figures are from run `release_3_0` unless another run is named. The tile's
layout is that of release 2.0 ([runs/respin_2_0.rst](runs/respin_2_0.rst)),
and the top's record with its before-and-after table is
[runs/respin_3_0.rst](runs/respin_3_0.rst).

| target | limit | measured | source |
|---|---|---|---|
| clock, `core_clk` at SS, 0.63 V, 100 C | 833 ps | tile setup +21.9 ps; top setup +9.8 ps; flat +1.9 ps (port budgets from the mean of every register) | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 0 ps | tile +5.8 ps at FF; top +0.2 ps at SS, +2.0 ps at FF; flat +2.9 ps at SS, +6.1 ps at FF | sign-off `slack`; `make flat-timing` |
| setup and hold uncertainty | 25 ps, 10 ps | in both levels' SDC | sign-off `sdc` |
| port budgets: streams, stall, APB, scan in shift | 330 ps, 380 ps, 5 ns, 5 ns | met, budgets from the mean clock arrival | sign-off `sdc`, `slack` at the top |
| tile port budgets no easier than what the top delivers | every port, both modes, SS and FF, max and min | met on all 672 ports; least margins: setup +4.5 ps (`stall_in`), hold +2.0 ps (`drain_out`) at SS | `make flat-paths` |
| outline, tile | at most 2,751 um2 | 2,750.8 um2 (53.622 x 51.300 um) | sign-off `goals` |
| outline, top | at most 75,615 um2 | 75,614.9 um2 (262.224 x 288.360 um) | sign-off `goals` |
| tile utilization at freeze | 68% | 69.0% routed with the spares (68.9% without), 65.4% placed | sign-off `placement`; `make floorplan-check` |
| top's cells in the south strip, placed and routed | 65% +- 5 | 61.6%, 64.5%, spares included | `make floorplan-check`, `make floorplan-check-final-top` |
| channels between tiles | 10 um | 8.0 um between columns, 6.5 um between rows | `make floorplan-check` |
| spare cells: near the APB registers, job synchronizer, update pipe and crossbar control, twice a change of `eco1`'s size; every top register within the plan's reach | 42 cells a region; 20 um | 58 a region (14 flip-flops, 44 gates and delay cells) in 2 clusters; top 848 in 64 clusters, farthest register 17.5 um; tile 22 in 2 clusters | `make floorplan-check-final-top`, `make floorplan-check-final-tile` |
| clock skew: tile, top, flat | 50, 70, 120 ps | 16.0, 59.4, 56.4 ps (SS) | `make check-skew`, every corner |
| SLVT share of cells | 25% | 15.3% of 241,221 routed cells (tile 18.0%, top 5.3%); 15.0% of 198,308 synthesized | `make check-vt VT_STAGE=final`; `make checks` |
| static IR drop per rail: tile, top | 1.0% + 2.0% (3%) | tile 0.68%; top 1.82%; sum 2.50% (VSS) | sign-off `ir`; `make check-ir` |
| stall freeze, same cycle in every tile | 4 cycles | 4 cycles in all 16 tiles, at 8 and 4 lanes | `make latency` |
| operand broadcast, same cycle in every tile | 5 cycles | 4 (column, `acc0` row), 5 (`acc1` row) in all 16 tiles | `make latency` |
| sustained MAC utilization, K of 64 or more | 95% | 100% | bench run `workload`, sign-off `goals` |
| results with random stalls | bit-identical | bit-identical | bench run `stalls` |
| routing layers: tile, top, supply | M5, M7, M9 | M2 to M5, M2 to M7, M8 and M9 for supply | sign-off `routing` |
| bench coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants caught: all, control | 85%, 70% | tile 96.7%, 85%; top 96.7%, 100%; seed 17 of the top 100%, 95% (run `eco1_rtl_mutants_s17`) | sign-off `mutants` |
| fanout | 44 loads, from the SS slew limit | tile 44, top 44 | sign-off `electrical` |
| size, cells as placed | about 300,000 (estimate) | 241,221 as routed at `LANES` = 8: 16 tiles of 11,942 (10,392 synthesized, 22 spares) and the top's own 50,149 (32,036 synthesized, 848 spares) | sign-off `placement`, `size` |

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
of releases 2.1, 2.0 and 1.3; the top's GDS, netlist, parasitics, constraints
and Liberty views are new, and the tile's are those of release 2.0. The LEF and Liberty views that integration reads are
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
`lock,design,bench,coverage,mutants`), the block-count trials at both sizes
with their bad input (`make reset-count`), the crossing run with late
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
| `make signoff` | every level from a clean build to GDS, the hand-off views, the whole sign-off of `mte_tile` and `mte_top`, then the project's own checks; with `ECO=NAME` also that ECO on the routed top and its sign-off |
| `make eco`, `make eco-rtl`, `make eco-gate`, `make bench-eco`, `make equiv-eco`, `make formal-eco` | with `ECO=NAME`, the rules of the ECO whose patches stand in `eco/NAME/` and whose script is `flow/eco/NAME.tcl`: the patched copy, the ECO on the routed top, its layout gate with the frozen table and goals, its bench, its equivalence and the crossing proof on its RTL; none is named in this release |
| `make checks-eco`, `make latency-eco`, `make floorplan-check-eco`, `make floorplan-check-eco-bad`, `make check-vt-eco`, `make image-eco` | with `ECO=NAME`, the own checks on the ECO's top, the floorplan check listing the spares taken, the SLVT share, and the picture of the change |
| `make hold-trace` | the operand A port hold at FF on every saved stage of the top, a report |
| `make handoff` | the hand-off views of both levels into `build/handoff/`; `make handoff-commit-views` copies the LEF and Liberty views into `views/` |
| `make synth-tile`, `make synth-top` | synthesis of one level |
| `make gds-tile`, `make gds-top` | layout flow to GDS |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's routed netlist with its RTL |
| `make checks` | own checks: SLVT share, skew by scope, flat timing, the tile's budgets against flat timing, IR split, four-state and scan simulation |
| `make floorplan-check`, `make floorplan-check-final-tile`, `make floorplan-check-final-top` | floorplan, scan and spare-cell targets on the placed levels, and on each routed level; `make floorplan-check-nospares` and `make floorplan-check-bad-spares` see the spare checks fail |
| `make spare-reach` | the setup cost of a spare gate put in front of sampled registers of the routed top, a report |
| `make latency` | stall and broadcast latency in all 16 tiles at 8 and 4 lanes |
| `make reset-count` | the block-count trials of the bench runs `resets`, `apb` and `short` at 8 and 4 lanes, on `rtl/` and on the block count of release 2.1, which must fail |
| `make crossing-sim` | the crossing bench run with late synchronizer bits, three seeds |
| `make clock-branches` | insertion delay of each `core_clk` branch of the routed top at SS and FF |
| `make growth-report GROWTH_BUILD=DIR` | the top's cells added after placement by class and region, clock insertion delay by level at both levels, and the hold requirement of the top's port paths split into its parts |
| `make power-classes POWER_BUILD=DIR` | workload power at TT by cell class at both levels, from a build that sign-off has run on |
| `make unit` | unit benches of the tile, the tile's reset, accumulator, FMA, update pipe and APB handshake |
| `make formal`, `make formal-bad` | the proof of the job crossing at every clock ratio and the formal check of the seed-41 mutant that loads `job_beta` in every cycle, and both on bad inputs (the crossing of release 1.2, two edited copies, and the flush of release 2.0), which must fail |
| `make unit-bad` | each unit check on a bad input: a wrong expected word and the tile's six reset mutants |
| `make flat-paths` | every tile port's budget against what flat timing gives in the worst tile, in both modes at SS and FF, max and min; fails where a budget is easier (`TILE_SDC` and the netlist variables take another layout or constraints) |
| `make model-test` | reference model unit tests |

Give `build/` its own disk space: a full run writes several GB there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: release 3.0 |
| `eco/` | earlier ECOs as they ran: `eco2` (RTL and bench patches, spares taken, the register that the taken flip-flop stands for, its sign-off configuration and design description), which runs at `v2.1` |
| `tb/` | top-level self-checking testbench, the clock gate model for own simulations and the synchronizer model with late bits for the simulator |
| `tests/` | unit benches, formal checks, latency, four-state and scan simulations, sign-off faults, generated cases in `tests/cases/` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, repair and view scripts, and the script of `eco2`, `flow/eco/eco2.tcl`, which runs at `v2.1` |
| `signoff/` | sign-off configuration of each level and of the tile with its reset bench, the top's shared settings, locked limits, `signoff/pending` |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `runs/` | table of runs, run records and excerpts of the sign-off reports |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `views/` | LEF and Liberty hand-off views, generated by `make handoff` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
