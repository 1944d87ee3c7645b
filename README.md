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

The figures below come from commit `4db5804`, whose clean `make signoff`
(run `release_1_3`, [runs/release_1_3.rst](runs/release_1_3.rst)) rebuilt
both frozen levels from an empty build, applied the functional ECO `eco1` to
the routed top, and ran the whole sign-off of `mte_tile`, `mte_top` and
`mte_top_eco1`. Release 1.3 is tagged `v1.3` on commit `d6d331e`, which adds
its notes, and whose design files equal those of `4db5804` but for that ordering of
three flow steps in `tools/pnr.mk` (`1bca867`, see CI below). Release 1.2 is tagged `v1.2` on `085dd18`, release 1.1
`v1.1` on `07a971e` and release 1.0 `v1.0` on `42c768d`. Every run is named
in [runs/runs.csv](runs/runs.csv). The layout is built at full size with
`LANES` = 8.

- **The released top is `mte_top_eco1`**, the routed top of releases 1.1 and
  1.2 with the functional ECO `eco1`. In that run `signoff run` gave SIGNOFF
  PASS for `mte_tile` (29 checks), for the frozen `mte_top` (30 checks), which
  is the ECO's start, and for `mte_top_eco1` (33 checks, the tile's run among
  them through `levels`, its frozen table and goals met), with the committed
  views equal to the rebuilt ones and the figures within 2% of
  [runs/signoff.csv](runs/signoff.csv).
- **The project's own checks all pass** on both tops: skew by scope and flat,
  flat timing at SS and FF, SLVT share, IR split, scan shift simulation,
  four-state simulation, latency simulation, and the floorplan check on both
  placed levels and on each routed top. `make signoff` ended with exit
  status 0.
- **The design as a whole is signed off** at release 1.3.
- **Release 1.3** fixes the configuration crossing. In release 1.2, at a
  bring-up `core_clk` of 13.4 ns or slower, an APB reset right after a
  `START` could leave `BUSY` at 0 while the job ran, and a second `START`
  could restart the core mid-job. New trials in bench runs `resets` and
  `slow_core` fail on the release 1.2 RTL. Now the core takes a request only
  while idle, and after an APB reset a flush handshake holds `BUSY` at 1 and
  refuses `START` until the crossing is known again, at the latest 12
  `core_clk` periods and 15 `apb_clk` cycles after `apb_rst_n` rises.
  `make formal` proves the crossing at every clock ratio. The RTL and test
  changes are patches in [eco/eco1/](eco/eco1/), the ECO is
  [flow/eco/eco1.tcl](flow/eco/eco1.tcl), which adds 21 cells to the routed
  top and moves none, and [runs/eco1.rst](runs/eco1.rst) records the failing
  test, the review and the layout. The release notes are in
  [doc/release-1.3.rst](doc/release-1.3.rst), and those of the earlier
  releases in [doc/release-1.2.rst](doc/release-1.2.rst),
  [doc/release-1.1.rst](doc/release-1.1.rst) and
  [doc/release-1.0.rst](doc/release-1.0.rst).
- **RTL freeze** is declared at commit `227fac3`, and the RTL in `rtl/` is
  that of release 1.2. The released RTL is `rtl/` with
  [eco/eco1/rtl.patch](eco/eco1/rtl.patch), which `make eco-rtl` applies to a
  copy in `build/eco1/src/`. The limits are locked.
- **Open items** stand in [signoff/pending](signoff/pending). Each is a
  mutant of release 1.2's draws that the top bench does not catch, with why:
  two proved equal, six lost resets inside a tile that the top's core reset
  hides and that the tile reset bench catches, and one that `make formal`
  proves unseen at the ports, on eco1 at every clock ratio
  ([runs/mutants_1_2.rst](runs/mutants_1_2.rst)). Every configuration passes
  sign-off's mutant bars.
- **Known weaknesses.** Sign-off's DRC judges a sample of 157 of the top's
  783 windows a draw. Twenty draws on the release 1.2 layout judged 514 of
  them, with no marker ([runs/top_drc_draws.rst](runs/top_drc_draws.rst)),
  and the ECO's layout has had the whole run's draw alone. Crosstalk is not
  timed. The crossing run with late synchronizer bits runs in the project's
  simulator only. Flat timing at SS keeps +6.3 ps of setup, on a port budget
  counted from the mean clock arrival over every register, and +14.8 ps
  counted from the top's own mean. The tile's input budget on the row and
  column operands is easier than what the top delivers by up to 77 ps, with
  no path below +157.6 ps flat ([runs/flat_timing.rst](runs/flat_timing.rst)).
  After an APB reset that cuts short the flush of an earlier one, `BUSY` can
  read 0 and then 1 within the flush's bound, and a `START` there is refused.
  After a `START` that a core reset made lost, `BLOCKS_DONE` can read any
  value until the next job starts (findings E4 and E2 of
  [doc/design_review.rst](doc/design_review.rst), both specified). The formal
  proof of the crossing takes a first synchronizer stage at most one edge
  late and every flop at 0 at power-up. The tile reset bench runs on the RTL
  only. The message of one early commit of `tools/` (`b64e1b5`) names the
  router's product, against the project's rule that only files in `tools/`
  do; the history is kept as it stands.
- **CI** (`bash .ci/run`) took 928 s (15.5 min) on a clean clone of
  `1bca867` with an empty HOME and passed all 21 steps: the flow at full size
  through detailed routing and GDS at both levels, the ECO through detailed
  routing with its layout gate, bench and equivalence, and the formal checks
  (run `ci_clean_10`). A run on `4db5804` failed in the top's layout, where
  `make -j` started the flow's fill step before its detailed route had
  written the database (run `ci_clean_9`); `1bca867` runs those steps one
  after the other, which changes no step's inputs or results.

## Targets and results

Figures are from run `release_1_3` unless another run is named. Where the frozen top (`mte_top`) and the released top (`mte_top_eco1`) differ, both are given.

| target | limit | measured | source |
|---|---|---|---|
| clock, `core_clk` at SS, 0.63 V, 100 C | 833 ps | tile setup +28.6 ps; top setup +19.9 ps (both tops); flat +6.2 ps, +6.3 ps with eco1 (+14.8 ps from the top's own mean, run `flat_timing`) | sign-off `slack`; `make flat-timing`, `make flat-paths` |
| hold at SS and FF | 0 ps | tile +6.8 ps; top +8.5 ps (both tops); flat +5.3 ps (all at FF) | sign-off `slack`; `make flat-timing` |
| setup and hold uncertainty | 25 ps, 10 ps | in both levels' SDC | sign-off `sdc` |
| port budgets: streams, stall, APB, scan in shift | 330 ps, 380 ps, 5 ns, 5 ns | met, budgets from the mean clock arrival | sign-off `sdc`, `slack` at the top |
| outline, tile | at most 2,751 um2 | 2,750.8 um2 (53.622 x 51.300 um) | sign-off `goals` |
| outline, top | at most 75,615 um2 | 75,614.9 um2 (262.224 x 288.360 um) | sign-off `goals` |
| tile utilization at freeze | 68% | 68.0% | sign-off `placement` |
| top's cells in the south strip, placed and routed | 65% +- 5 | 60.6%, 64.6% | `make floorplan-check`, `make floorplan-check-final-top` |
| channels between tiles | 10 um | 8.0 um between columns, 6.5 um between rows | `make floorplan-check` |
| clock skew: tile, top, flat | 50, 70, 120 ps | 9.6, 55.3, 52.2 ps (SS) | `make check-skew`, every corner |
| SLVT share of cells | 25% | 13.9% of 238,095 routed cells (tile 16.6%, top 3.8%; run `release_1_2`); eco1 adds 21 cells, none SLVT; 15.4% of 198,472 synthesized | `make check-vt VT_STAGE=final`; `make checks` |
| static IR drop per rail: tile, top | 1.0% + 2.0% (3%) | tile 0.65%; top 1.79%; sum 2.45% (VSS) | sign-off `ir`; `make check-ir` |
| stall freeze, same cycle in every tile | 4 cycles | 4 cycles in all 16 tiles, at 8 and 4 lanes | `make latency` |
| operand broadcast, same cycle in every tile | 5 cycles | 4 (column, `acc0` row), 5 (`acc1` row) in all 16 tiles | `make latency` |
| sustained MAC utilization, K of 64 or more | 95% | 100% | bench run `workload`, sign-off `goals` |
| results with random stalls | bit-identical | bit-identical | bench run `stalls` |
| routing layers: tile, top, supply | M5, M7, M9 | M2 to M5, M2 to M7, M8 and M9 for supply | sign-off `routing` |
| bench coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants caught: all, control | 85%, 70% | tile 96.7%, 85%; top 96.7%, 100%; eco1 96.7%, 100%; seed 17 of eco1 100%, 95% (run `mutants_eco1_s17_after`); seeds 17 and 41 of release 1.2 (run `mutants_1_2`) tile 100%, 80% and 100%, 100%, top 100%, 95% and 100%, 95% | sign-off `mutants` |
| fanout | 44 loads, from the SS slew limit | tile 44, top 41 (a clock leaf) | sign-off `electrical` |
| size, cells as placed | about 300,000 (estimate) | 238,116 as routed at `LANES` = 8: 16 tiles of 11,711 (10,398 synthesized) and the top's own 50,740 with eco1 (50,719 frozen, 32,104 synthesized) | sign-off `placement`, `size` |
| ECO eco1 on the routed top: cells added, moved, removed; nets rerouted | at most 22, 0, 0; at most 50 (own goals) | 21, 0, 0; 41, with ports, pins, pin order, outline and placement unchanged | sign-off `frozen`, `goals` |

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
commit. The top's views come from the database of its ECO `eco1`; its LEF
and pin order are those of release 1.2. From a clean checkout, layout flow included, it took 632 s
(run `release_build`). The LEF and Liberty views that integration reads are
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
grid, routing and slack checks on the routed levels, the ECO `eco1` through
detailed routing with those checks and its frozen table, its bench on the
patched RTL and the equivalence of its netlist, `signoff run --early`
(constraints and taps) on each placed level, equivalence of each level's
routed netlist with its RTL, the floorplan check, the latency simulation, the
four-state simulation, the scan shift simulation and the SLVT share. A miss
fails unless `signoff/pending` lists it. The routed netlists are proved
directly against the RTL, with the tiles compared at their pins at the top
and scan held in its functional state
([runs/equiv_routed.rst](runs/equiv_routed.rst), [tools/README.rst](tools/README.rst)).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level from a clean build to GDS, the ECO and the hand-off views, the whole sign-off of `mte_tile`, `mte_top` and `mte_top_eco1`, then the project's own checks on both tops |
| `make eco` | the ECO `eco1`: the patched RTL copy (`make eco-rtl`), its synthesis as the equivalence reference, and `flow/eco/eco1.tcl` on the routed top, to `build/eco1/layout/` |
| `make checks-eco1`, `make floorplan-check-eco1` | the own checks and the floorplan check on the ECO's layout |
| `make equiv-eco1` | equivalence of the ECO's routed netlist with its resynthesized top |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, the top's from the ECO's database; `make handoff-commit-views` copies the LEF and Liberty views into `views/` |
| `make synth-tile`, `make synth-top` | synthesis of one level |
| `make gds-tile`, `make gds-top` | layout flow to GDS |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's routed netlist with its RTL |
| `make checks` | own checks: SLVT share, skew by scope, flat timing, IR split, four-state and scan simulation |
| `make floorplan-check`, `make floorplan-check-final-top` | floorplan and scan targets on the placed levels, and on the routed top |
| `make latency` | stall and broadcast latency in all 16 tiles at 8 and 4 lanes |
| `make crossing-sim` | the crossing bench run with late synchronizer bits, three seeds |
| `make clock-branches` | insertion delay of each `core_clk` branch of the routed top at SS and FF |
| `make growth-report GROWTH_BUILD=DIR` | the top's cells added after placement by class and region, clock insertion delay by level at both levels, and the hold requirement of the top's port paths split into its parts |
| `make power-classes POWER_BUILD=DIR` | workload power at TT by cell class at both levels, from a build that sign-off has run on |
| `make unit` | unit benches of the tile, the tile's reset, accumulator, FMA, update pipe and APB handshake |
| `make formal`, `make formal-bad` | the proof of the eco1 crossing at every clock ratio, the formal check of the seed-41 mutant that loads `job_beta` in every cycle on release 1.2 and on eco1, and the crossing proof on release 1.2 and the mutant check on two bad inputs, which must fail |
| `make unit-bad` | each unit check on a bad input: a wrong expected word and the tile's six reset mutants |
| `make flat-paths` | the worst flat paths of each group and through each tile port at SS, and the same paths in each level alone |
| `make model-test` | reference model unit tests |

Give `build/` its own disk space: a full run writes several GB there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen at release 1.2 |
| `eco/` | functional ECOs: the RTL patch and the test patch of `eco1` |
| `tb/` | top-level self-checking testbench, the clock gate model for own simulations and the synchronizer model with late bits for the simulator |
| `tests/` | unit benches, formal checks, latency, four-state and scan simulations, sign-off faults, generated cases in `tests/cases/` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair, view and ECO scripts |
| `signoff/` | sign-off configuration of each level, of the top with `eco1` and of the tile with its reset bench, the top's shared settings, locked limits, `signoff/pending` |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `runs/` | table of runs, run records and excerpts of the sign-off reports |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `views/` | LEF and Liberty hand-off views, generated by `make handoff` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
