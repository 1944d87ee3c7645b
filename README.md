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

The figures below come from commit `d12ee9c`, whose clean `make signoff`
(run `release_2_1`, [runs/release_2_1.rst](runs/release_2_1.rst)) rebuilt
both levels of release 2.0 from an empty build, applied the metal-only ECO
`eco2` to the routed top and ran the whole sign-off of `mte_tile`, `mte_top`
and `mte_top_eco2` and the project's own checks on both tops. Release 2.1 is
tagged `v2.1` on the commit that adds its notes
([doc/release-2.1.rst](doc/release-2.1.rst)). Its design files equal those of
`d12ee9c`. After it the ECO gate of CI also runs the bench (`a1d04ae`), and
only records, documents and the ECO's picture changed. Releases 2.0, 1.3,
1.2, 1.1 and 1.0 are tagged `v2.0` (`b58d052`), `v1.3` (`d6d331e`), `v1.2`
(`085dd18`), `v1.1` (`07a971e`) and `v1.0` (`42c768d`). Every run is named in
[runs/runs.csv](runs/runs.csv). The layout is built at full size with
`LANES` = 8.

![The change of eco2: its 14 rerouted nets by layer (M2 blue, M3 red, M4 green, M5 purple, M6 orange) over the cells of the strip's west corner, 31 to 49 um by 18 to 27 um, with the six spare cells that it takes in red](doc/images/mte_top_eco2.png)

- **Release 2.1 is a metal-only ECO.** `eco2` fixes finding E4: after an
  APB reset that cut short the flush of an earlier one at a slow
  `core_clk`, `BUSY` read 0 and then 1, and a `START` written after the 0
  was refused. A register `flush_done` now masks the flush acknowledge once
  the flush has ended. It and its four gates are six spare cells of cluster
  `apb_0`, rewired in the metal layers: no cell was added, removed, moved or
  resized, and 14 nets were rerouted. The top's LEF and pin order are those
  of release 2.0, and the tile does not change. `rtl/` is release 2.0, and
  the change is `eco/eco2/rtl.patch` with its failing test
  `eco/eco2/test.patch` ([runs/eco2.rst](runs/eco2.rst)).
- **Sign-off.** In run `release_2_1` `signoff run` gave SIGNOFF PASS for
  `mte_tile`, for the frozen `mte_top` of release 2.0 and for the released
  `mte_top_eco2`, with the frozen table at its goals (0 cells added,
  removed, resized or moved, 14 nets rerouted of at most 28), the committed
  views equal to the rebuilt ones and the figures within 2% of
  [runs/signoff.csv](runs/signoff.csv).
- **The project's own checks all pass on both tops**: skew by scope and
  flat, flat timing at SS and FF, the tile's budgets against flat timing,
  SLVT share, IR split, scan shift simulation with chain 0 one flop longer,
  four-state simulation, latency simulation, and the floorplan check on the
  placed and routed layouts of both levels and on the ECO's layout, which
  lists the spares taken and counts those left.
- **The design as a whole is signed off** at release 2.1.
- **Rebuilding release 2.0 alone.** `make signoff` on this line always
  applies the ECO whose patches stand in `eco/`. For release 2.0 without
  it, check out `v2.0` in a clean worktree (`git worktree add ../kayes-2.0
  v2.0`) and run `make signoff` there. Release 1.3 rebuilds its own ECO the
  same way from `v1.3`.
- **DRC of the change.** Sign-off's DRC judges a sample of 157 of the top's
  783 windows a draw. The windows that hold the 14 rerouted nets, (3, 2),
  (4, 1) and (4, 2), were judged by the whole run and the draws `--seed 3`,
  `11`, `15` and `28` with no marker in a judged rule
  ([runs/top_drc_draws.rst](runs/top_drc_draws.rst)). The other windows
  carry no change against release 2.0, whose draws judged 544 of them.
- **RTL freeze** is declared at commit `227fac3`. The RTL in `rtl/` is that of
  release 2.0, and the limits are locked.
- **Open items** stand in [signoff/pending](signoff/pending). Each is a
  mutant that the top bench does not catch, with why: two proved equal, six
  lost resets inside a tile that the top's core reset hides and that the
  tile reset bench catches, and one that `make formal` proves unseen at the
  ports at every clock ratio ([runs/mutants_1_2.rst](runs/mutants_1_2.rst),
  [runs/eco1_rtl.rst](runs/eco1_rtl.rst)). Every configuration passes
  sign-off's mutant bars.
- **Known weaknesses.** The top keeps +1.9 ps of hold at FF on the operand
  A port paths, unchanged by `eco2`. Run `top_hold_trace`
  ([runs/top_hold_trace.rst](runs/top_hold_trace.rst)) traced the loss on the
  2.0 database: the flow's hold repair at global route read constraints
  whose port budgets counted from a reference pin 9.8 ps late, and the next
  base-layer release should read them on the global routes before the
  repair. Flat timing keeps +3.1 ps of setup at SS on a scan input. The
  routed tile fills 69.0% of its core against its 68% target. The tile's
  hold margin rests on the move of the top's registers measured between two
  top layouts, and `make flat-paths` must be run on every new layout. At
  power-up `apb_rst_n` must be released no earlier than `core_rst_n`
  (finding G4): otherwise, at a slow `core_clk`, the flush can end on an
  acknowledge left from power-up and a `START` accepted then is lost in the
  core reset, in release 2.0 as well; no project check covers that order.
  After a `START` that a core reset made lost, `BLOCKS_DONE` can read any
  value until the next job starts (finding E2, specified). The formal proof
  of the crossing takes a first synchronizer stage at most one edge late and
  every flop at 0 at power-up. Crosstalk is not timed, the crossing run with
  late synchronizer bits runs in the project's simulator only, and the tile
  reset bench runs on the RTL only. A first run of the ECO script preceded
  the review of the change; the layout of record is that of `release_2_1`.
  The message of one early commit of `tools/` (`b64e1b5`) names the
  router's product, against the project's rule that only files in `tools/`
  do; the history is kept as it stands.
- **CI** (`bash .ci/run`) took 956 s (15.9 min) on a clean clone of
  `a1d04ae` with an empty HOME and passed all 21 steps, the ECO stage of
  `eco2` with its gate, equivalence and proof among them (run
  `ci_clean_15`). The run on `d12ee9c` failed in the ECO's gate, whose goals
  need the bench's figure (run `ci_clean_14`); `a1d04ae` runs the bench in
  the gate and changes no design file.

## Targets and results

Figures are from run `release_2_1` unless another run is named, the top's
from the released `mte_top_eco2`. `eco2` moved none of them beyond the wire
length of the top (+86.7 um); the before-and-after table is in
[runs/eco2.rst](runs/eco2.rst), and release 2.0's record of the layout is
[runs/respin_2_0.rst](runs/respin_2_0.rst).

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
| spare cells: near the APB registers, job synchronizer, update pipe and crossbar control, twice a change of `eco1`'s size; every top register within the plan's reach | 42 cells a region; 20 um | 58 a region (14 flip-flops, 44 gates and delay cells) in 2 clusters; top 848 in 64 clusters, farthest register 17.9 um; tile 22 in 2 clusters; `eco2` took 6 of cluster `apb_0`, 842 left | `make floorplan-check-final-top`, `make floorplan-check-final-tile`, `make floorplan-check-eco` |
| clock skew: tile, top, flat | 50, 70, 120 ps | 16.0, 63.7, 57.7 ps (SS) | `make check-skew`, every corner |
| SLVT share of cells | 25% | 15.0% of 240,857 routed cells (tile 18.0%, top 3.5%, the same with `eco2`); 14.9% of 197,976 synthesized | `make check-vt VT_STAGE=final`; `make check-vt-eco`; `make checks` |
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
commit. The top's views come from the database of the ECO under work, here
`eco2`. Both levels' LEF and the top's pin order are byte-identical to those
of release 2.0 and 1.3; the top's GDS, netlist, parasitics, constraints and
Liberty views are new, and the tile's are those of release 2.0. In the
working build the views of both levels took 2 min 39 s from the routed
databases. The LEF and Liberty views that integration reads are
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
`lock,design,bench,coverage,mutants`), the ECO under work (`eco2`) on the
routed top with sign-off's layout checks, slack, frozen table and goals, its
bench, its equivalence and the crossing proof on its RTL, the crossing run with late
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
| `make signoff` | every level from a clean build to GDS, the ECO under work, the hand-off views, the whole sign-off of `mte_tile`, `mte_top` and `mte_top_eco2`, then the project's own checks on both tops |
| `make eco`, `make eco-rtl`, `make eco-gate`, `make bench-eco`, `make equiv-eco`, `make formal-eco` | the rules of the ECO whose patches stand in `eco/NAME/` and whose script is `flow/eco/NAME.tcl`, here `eco2`: the patched copy, the ECO on the routed top, its layout gate with the frozen table and goals, its bench, its equivalence and the crossing proof on its RTL; with no such folder they do not exist |
| `make checks-eco`, `make latency-eco`, `make floorplan-check-eco`, `make floorplan-check-eco-bad`, `make check-vt-eco`, `make image-eco` | the own checks on the ECO's top, the floorplan check listing the spares taken (and failing on the 2.0 layout), the SLVT share, and the picture of the change |
| `make hold-trace` | the operand A port hold at FF on every saved stage of the top, a report |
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
| `make formal`, `make formal-bad` | the proof of the job crossing at every clock ratio and the formal check of the seed-41 mutant that loads `job_beta` in every cycle, and both on bad inputs (the crossing of release 1.2, two edited copies, and `rtl/` held to the ended flush of `eco2`), which must fail |
| `make unit-bad` | each unit check on a bad input: a wrong expected word and the tile's six reset mutants |
| `make flat-paths` | every tile port's budget against what flat timing gives in the worst tile, in both modes at SS and FF, max and min; fails where a budget is easier (`TILE_SDC` and the netlist variables take another layout or constraints) |
| `make model-test` | reference model unit tests |

Give `build/` its own disk space: a full run writes several GB there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: release 2.0 (release 1.2 with the crossing fix `eco1`) |
| `eco/` | the patches of the ECO under work (`eco2`: RTL and bench), the spares it takes and the register that the taken flip-flop stands for |
| `tb/` | top-level self-checking testbench, the clock gate model for own simulations and the synchronizer model with late bits for the simulator |
| `tests/` | unit benches, formal checks, latency, four-state and scan simulations, sign-off faults, generated cases in `tests/cases/` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, repair and view scripts, and the ECO script `flow/eco/eco2.tcl` |
| `signoff/` | sign-off configuration of each level and of the tile with its reset bench, the top's shared settings, locked limits, `signoff/pending` |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `runs/` | table of runs, run records and excerpts of the sign-off reports |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `views/` | LEF and Liberty hand-off views, generated by `make handoff` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
