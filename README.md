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

The figures below come from the build of commit `b123466`: the tile of run
`tile_route_2` and the top of [runs/top_signoff.rst](runs/top_signoff.rst),
with every run named in [runs/runs.csv](runs/runs.csv). The layout is built
at full size with `LANES` = 8: 16 tiles of 11,756 cells and a top of 55,407 cells of its own,
243,503 cells in all as routed.

- **RTL freeze** is declared at commit `227fac3`. Later RTL changes need a
  reason from a report, a review or a failing test.
- **`mte_tile` is signed off.** `signoff run signoff/mte_tile.toml` gives
  SIGNOFF PASS (27 checks, run `tile_route_2`).
- **`mte_top` is not signed off.** Its first whole run failed `structure`,
  `equiv`, `rtl` and `drc`. The first three are fixed and passed on the
  rebuilt top. `drc` failed rule M6.W.2 at the 432 via stacks under the M8
  straps. The grid now caps those stacks at 6 rows of cuts, which cleared the
  rule in three DRC windows and kept grid, routing and slack passing
  ([runs/top_drc_m6.rst](runs/top_drc_m6.rst)), but no whole DRC, LVS or IR
  run has judged it yet, so the row stays in `signoff/pending`
  ([runs/top_signoff.rst](runs/top_signoff.rst)).
- **The project's own checks pass** on the routed levels: skew by scope and
  flat, flat timing at SS and FF, SLVT share, IR split, scan shift simulation,
  four-state simulation, latency simulation, floorplan check on the placed
  DEFs. The south strip's utilization after routing is over the floorplan
  check's bound and is listed in `signoff/pending`.
- **CI proves the synthesized netlists** of both levels equal to the RTL. The
  routed netlists are not yet proved in CI (a trial on the top gave no answer
  within 14 minutes), and sign-off's `equiv` and `rtl` checks cover them.
- `make signoff` has not yet been run as one command from an empty build.
  The whole runs above were made on the working build, and a clean clone
  was taken through `make ci` up to the floorplan check.
- **Not signed off as a whole** until the top's whole run gives SIGNOFF PASS
  and every row of `signoff/pending` is closed.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| clock, `core_clk` at SS, 0.63 V, 100 C | 833 ps | tile setup +29.4 ps; top setup +15.9 ps; flat +8.1 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF | 0 ps | tile +7.3 ps (FF); top +6.4 ps (FF); flat +5.5 ps (FF) | sign-off `slack`; `make flat-timing` |
| setup and hold uncertainty | 25 ps, 10 ps | in both levels' SDC | sign-off `sdc` |
| port budgets: streams, stall, APB, scan in shift | 330 ps, 380 ps, 5 ns, 5 ns | met, budgets from the mean clock arrival | sign-off `sdc`, `slack` at the top |
| tile utilization at freeze | 68% | 68.2% | sign-off `placement`, run `tile_route_2` |
| channels between tiles | 10 um | 8.0 um | `make floorplan-check` |
| clock skew: tile, top, flat | 50, 70, 120 ps | 12.3, 27.0, 36.7 ps (SS) | `make check-skew`, every corner |
| SLVT share of cells | 25% | 12.2% (tile 14.8%, top 3.4%) | `make check-vt VT_STAGE=final` |
| static IR drop per rail: tile, top | 1.0% + 2.0% (3%) | tile 0.62%; top 1.54%; sum 2.16% | sign-off `ir`; `make check-ir` |
| stall freeze, same cycle in every tile | 4 cycles | 4 cycles in all 16 tiles, at 8 and 4 lanes | `make latency` |
| operand broadcast, same cycle in every tile | 5 cycles | 4 (column, `acc0` row), 5 (`acc1` row) in all 16 tiles | `make latency` |
| sustained MAC utilization, K of 64 or more | 95% | 100% | bench run `workload` (`FIGURE mac_utilization_pct`) |
| results with random stalls | bit-identical | bit-identical | bench run `stalls` |
| routing layers: tile, top, supply | M5, M7, M9 | M2 to M5, M2 to M7, M8 and M9 for supply | sign-off `routing` |
| bench coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants caught: all, control | 85%, 70% | tile 96.7%, 85%; top 93.3%, 85% | sign-off `mutants` |

## Building and testing

You need the machine's installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout and the ASAP7
platform in `$FLOW_HOME/platforms/asap7`. Python 3 with the standard library
runs the reference model and the own checks.

The test command is:

    bash .ci/run

It runs `make ci`: the reference model's unit tests, the unit benches, the
top-level bench with coverage and mutants at both levels (sign-off's
`lock,design,bench,coverage,mutants`), synthesis, the layout flow of both
levels at full size through detailed routing and GDS, sign-off's placement,
grid, routing, constraint and slack checks on the routed levels, equivalence
of the synthesized netlists, `signoff run --early` on each placed DEF, the
floorplan check, the latency simulation, the four-state simulation, the scan
shift simulation and the SLVT share. A miss fails unless `signoff/pending`
lists it.

Other targets:

| target | what it does |
|---|---|
| `make synth-tile`, `make synth-top` | synthesis of one level |
| `make gds-tile`, `make gds-top` | layout flow to GDS; `make views-tile` writes the tile's LEF and Liberty views |
| `make signoff` | every level from a clean build to GDS, the whole sign-off at each level, then the project's own checks |
| `make checks` | own checks: SLVT share, skew by scope, flat timing, IR split, four-state and scan simulation |
| `make latency` | stall and broadcast latency in all 16 tiles at 8 and 4 lanes |
| `make unit` | unit benches of the tile, accumulator, FMA, update pipe and APB handshake |
| `make model-test` | reference model unit tests |

Give `build/` its own disk space: a full run writes several GB there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench, the clock gate model for own simulations and the synchronizer model with late bits for the simulator |
| `tests/` | unit benches, latency, four-state and scan simulations, generated cases in `tests/cases/` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and view scripts |
| `signoff/` | sign-off configuration of each level, locked limits, `signoff/pending` |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `runs/` | table of runs, run records and excerpts of the sign-off reports |
| `doc/` | specification, interface, integration notes, design review |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
