run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,note
tile_stock_tree,2026-12-21,mte_tile,detailed route,-52.2,-3200.7,4.3,0,0,1889,,stock tree and repair with port delays against the ideal clock; flow figures at global route
tile_cts_1,2026-12-21,mte_tile,clock tree,22.0,0.0,6.4,,,1695,,bounded tree and port budgets at the mean arrival; scan_en without an input buffer and scan_out unbuffered
tile_route_1,2026-12-21,mte_tile,sign-off,29.1,0.0,5.2,0,0,1699.6,11682,sign-off FAIL on structure (ctl_pass unread) and record; skew 13.1 ps
tile_signoff_2,2026-12-21,mte_tile,sign-off,29.1,0.0,5.2,0,0,1699.6,11682,SIGNOFF PASS with the pass bit listed as unread; figures recorded in runs/signoff.csv
tile_route_2,2026-12-21,mte_tile,sign-off,29.4,0.0,7.3,0,0,1708.2,11756,core sized for the routed cells with a 7.3% allowance measured on tile_route_1: 68.2% of 2528.8 um2 routed (was 72.4%); die 53.622 x 51.300 um; SIGNOFF PASS with its figures recorded
top_place_1,2026-12-21,mte_top,placement,-218.6,-6794.6,-10.6,,,7895,56236,die 239.9 x 264.1 um with a 29.2 um strip; 43% of the top's cells in the channels; flow estimate at SS; area and cells are the top's own with taps
top_place_2,2026-12-21,mte_top,placement,-134.6,-5700.0,-2.3,,,8089,56462,strip sized for 65% (47.6 um) and die widened to 256.6 x 282.4 um; update pipe multiply-adds (RTL) and scan_in into an APB flop
top_place_3,2026-12-21,mte_top,placement,-317.9,-7336.2,17.7,,,,,scan rows 3 um high turned by parity alone; long steps into scan inputs
top_place_4,2026-12-21,mte_top,placement,-155.5,-5622.8,-2.6,,,,,scan sweep starts and ends in the west; only the update pipe multiply-adds (RTL) and one scan input fail
top_cts_1,2026-12-21,mte_top,clock tree,3.2,0.0,10.0,,,8913,64071,tree against the tiles' latency; R6 spread 41 ps at SS and 27 ps at FF; 8184 hold buffers in shift
top_route_1,2026-12-21,mte_top,sign-off,13.4,0.0,8.2,0,0,9511,70749,flow's final report; sign-off timing and crossings: func met (+15.4 setup SS; +7.3 hold FF); failed shift hold (103 paths apb_clk to core_clk); two unbuffered inputs; a crossing into a tile's scan_in; 25 gcell edges over adjusted capacity with free tracks
top_route_2,2026-12-21,mte_top,detailed route,5.3,0.0,4.6,0,0,9474,70940,APB flops inside chain 0's head; 13552 hold buffers inserted
top_margin_4,2026-12-21,mte_top,detailed route,8.3,0.0,1.9,0,0,,,hold margin 4 ps instead of 10 on top_route_2's placement: 10830 hold buffers against 13552; margin kept at 10
top_route_3,2026-12-21,mte_top,global route,-459.3,,-72.4,,,,,failed: shift hold repair at global route read port budgets from the ideal clock and added 13743 buffers
top_route_4,2026-12-21,mte_top,detailed route,-44.6,-560.4,6.4,0,0,,,apb_clk tree delayed by 11 buffers; shift hold repair at global route padded scan_in[1] past its func budget; hook removed
top_route_5,2026-12-21,mte_top,detailed route,11.5,0.0,6.2,0,0,9426,70091,current RTL; no hook at global route; strip 78.7% of its rows at the end; tree built under shift constraints (no effect; dropped)
top_route_6,2026-12-21,mte_top,sign-off,6.7,0.0,4.6,0,0,9386,70134,tree under func constraints; apb_clk tree delayed 10 buffers; sign-off timing and crossings: crossings pass; shift hold 19 endpoints (-17.7 ps scan_en); scan_out[0] unbuffered; R6 spread 44.8 ps SS and 30.4 ps FF
top_route_7,2026-12-21,mte_top,sign-off,1.9,0.0,7.6,0,0,9709,73531,shift hold repair at global route for scan_en and clock crossings; scan_out buffers; WNS from the flow and hold from sign-off at FF; sign-off slack pass in both modes (func setup +4.9 ps SS); 41 scan_en pins up to 4.1 ps over the 320 ps slew limit; R6 59.4 ps SS and 44.9 ps FF; strip 81.0%
top_route_8,2026-12-21,mte_top,detailed route,-16.6,-152.7,,0,0,,,slew margin 10% on every net in the shift hook cost func setup; replaced by a repair of the scan_en tree alone
top_route_9,2026-12-21,mte_top,sign-off,2.2,0.0,8.0,0,0,9719,73630,scan_en tree repaired alone for slew at global route; sign-off timing and crossings: all 9 checks pass (func setup +6.5 ps SS; hold +7.6 ps FF); scan simulation pass; strip 81.1% with 15996 hold buffers
top_scan_base,2026-12-21,mte_top,detailed route,10.9,0.0,8.3,0,0,9567,72625,committed stitch on the resized tile's views (53.6 x 51.3 um) as the reference for top_scan_order; flow to the merged GDS; 13693 hold buffers; strip 80.1%; not signed off
top_scan_order,2026-12-21,mte_top,sign-off,6.9,0.0,8.9,0,0,8979,64217,chains ordered by clock gate group (85 steps between branches against 6170); sign-off slack clocks electrical crossings pass (func setup +10.6 ps SS; hold +5.1 ps FF); scan simulation pass; 6173 hold buffers; strip 75.2% (placed 68.5%); supply landing on tile row 3 fails with the resized tile
top_landing,2026-12-21,mte_top,sign-off,10.4,0.0,3.7,22,0,9068,65092,M8 straps over each tile placed from its origin at the landing file's rows (all 640 points of 16 tiles on a strap); floorplan check passes on the placed DEF; sign-off grid and slack pass (func setup +15.9 ps SS; hold +6.4 ps FF); 6979 hold buffers; strip 76.0% on the final DEF; IR not run
top_drc_m6,2026-12-21,mte_top,sign-off,12.9,0.0,6.5,33,0,9027,64731,M5 to M8 via stacks limited to six rows (M6 pads 624 nm against 1536); M6.W.2 gone in DRC windows over the strip (30 to 0) a tile (28 to 0) and a channel (19 to 0) with no new rule; sign-off grid routing and slack pass (func setup +18.8 ps SS; hold +7.2 ps FF); floorplan check passes with supply landing; 6639 hold buffers; full DRC LVS and IR not run
top_gds_merge,2026-12-21,mte_top,GDS,12.9,0.0,6.5,33,0,9027,64731,GDS stage of top_drc_m6 again with the tile merged without its standard cells' shapes; merge check fails on the old GDS (199 cells 22315 shapes doubled) and passes on the new; XOR against the old GDS 0 differences on 42 layers; DRC and LVS not run
top_signoff_3,2026-12-21,mte_top,sign-off,15.2,0.0,5.9,,433,8781,55407,whole run on the main build's top of the second run (14-row M5 to M8 stacks still in its GDS); open on drc alone (M6.W.2 433 markers); every other check passes: structure equiv rtl gatesim crossings lvs ir (1.54%) slack clocks (skew 28.4 ps) goals (both outlines) levels record
top_clock_gates_base,2026-12-21,mte_top,global route,9.2,0.0,6.9,22,,9069,,the working build's placement (second run) with the committed tree on 4 threads; the same 4054 and 346 hold buffers at the clock tree and 2456 and 302 at global route; gated branch means within 8 ps of the free branch at SS; flow figures at global route
top_clock_gates_1,2026-12-21,mte_top,clock tree,0.5,0.0,10.0,,,,,four of the five operand entry gates moved up the tree three buffers alone; 4283 hold buffers in the shift repair against 4054 with 2227 of them moved to the entries' step into u_issue
top_clock_gates_2,2026-12-21,mte_top,global route,-0.3,,10.0,,,,,each of the 18 gates on the operand path moved up on its own against the mean; 5785 hold buffers; gates one buffer step apart; flow figures at global route
top_clock_gates_3,2026-12-21,mte_top,GDS,23.9,0.0,10.1,,0,8753,,operand branch below one buffer led by the operand port paths alone; 2992 hold buffers; strip 73.3%; top skew 74.7 ps at SS over 70; operand B registers 37.8 ps before the mean against 41.65; flow figures at global route; sign-off stopped unfinished
top_clock_gates,2026-12-21,mte_top,sign-off,19.3,0.0,9.8,26,0,8870,62764,operand branch led within the skew budgets (2 buffers up and 3 delay steps); 3701 hold buffers against 7077 in the working build; strip 74.3% routed against 76.0% (placed 68.5%); top skew 57.5 ps SS and flat 55.9 ps SS; sign-off slack clocks electrical pass (func setup +20.7 ps SS; hold +9.5 ps FF; port registers 29.7 ps from the mean)
ci_clean_1,2026-12-21,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 7df7575 with an empty HOME: make ci in three lanes passed all 15 steps in 1164 s (19.4 min); routed netlists of both levels proved equal to the RTL (tile and top exit 0; top in 20 s); top mutants 834 s and the top's routed layout and slack checks 658 s are the two longest steps
top_strip_3_base,2026-12-21,mte_top,global route,10.5,0.0,10.1,7,,8868,,committed flow from a fresh floorplan and placement on the six-row via grid; 4470 hold buffers (379.4 um2) of BUFx2 and BUFx4; 1381 long-wire buffers (131.0 um2) of which global route's noise cures put 1232; strip 68.5% placed and 74.3% at global route; flow figures at global route
top_strip_3_hold,2026-12-21,mte_top,global route,17.0,0.0,9.6,24,,8867,,hold repair on the delay cells HB1xp67 to HB4xp67 alone; 4176 hold buffers (261.7 um2); the first routes 34 mm longer and the noise cures put 2787 buffers (long-wire buffers 286.8 um2); strip 74.3% at global route; flow figures at global route
top_strip_3_noise,2026-12-21,mte_top,global route,8.9,0.0,10.1,22,,8804,,noise cures off at global route alone; its repair_design found no slew cap or length to mend and inserted no buffer; long-wire buffers 13.1 um2; placement's buffers keep 49.6 um2 that the cures had sized down; strip 73.8% at global route; flow figures at global route
top_strip_3,2026-12-21,mte_top,sign-off,20.6,0.0,9.6,25,0,8768,60974,fresh floorplan and placement on the six-row via grid; hold repair on the delay cells HB1xp67 to HB4xp67 and the noise cures off at global route; 4236 hold buffers (265.0 um2) against 4470 (379.4 um2); long-wire buffers 15.4 um2 against 131.0; strip 68.5% placed and 73.5% routed against 74.3% on the committed flow; 540.6 mm of wire; sign-off slack clocks electrical pass (func setup +27.5 ps SS; hold +7.2 ps FF; port registers 21.8 ps from the mean; worst slew 229 ps of 320)
top_decks_1,2026-12-21,mte_top,sign-off,,,,,0,,,drc lvs ir grid on the top of ci_clean_1 (six-row M5 to M8 stacks; operand clock branch): M6.W.2 gone and no rule beyond a stock block's (73549 stock markers in 15 rules not judged); lvs and grid pass; IR 1.56% (10.9 mV) against the 2.0% share
release_build,2026-12-21,both,sign-off,27.5,0.0,7.2,,0,8480.6,,clean build of 775cd45 (make gds-tile views-tile final-tile gds-top final-top handoff; 632 s on 8 threads): top identical to top_strip_3 (strip 73.5% routed); views equal the committed ones; own checks pass (skew tile 12.3 top 56.0 flat 53.3 ps SS; flat timing SS +20.6/+22.9 ps FF +118.3/+7.2 ps; SLVT four-state scan latency floorplan on placed DEFs); sign-off --only bench size placement routing power slack constrained exceptions sdc passes and its figures are recorded
release_signoff,2026-12-21,both,sign-off,27.5,0.0,7.2,,0,8480.6,51116,clean make signoff of 42c768d from an empty build (5184 s): mte_tile SIGNOFF PASS (29 checks) and mte_top SIGNOFF PASS (31 checks; IR 1.80%; skew 51.7 ps; power 107.3 mW); own checks pass but for the routed strip at 73.5% listed in signoff/pending; no ECO needed
ci_clean_2,2026-12-21,both,detailed route,,,,,,,,bash .ci/run on a clean clone of c2d270c (the release flow with the release notes) with an empty HOME: all 15 steps passed in 1168 s (19.5 min); routed netlists of both levels proved equal to the RTL
mutants_heldout,2026-12-21,both,sign-off,,,,,,,,second mutant draw with --seed 17 (signoff --only mutants) at both levels: mte_tile all 30/30 (100%) and control 16/20 (80%) in 168 s; mte_top all 30/30 (100%) and control 19/20 (95%) in 493 s; survivors of this draw and of release_signoff in runs/mutants_survivors.rst and signoff/pending
top_recovery_1,2026-12-22,mte_top,global route,-0.1,,6.3,0,,8504.9,,strip sized for 1.36 times the netlist (the routed growth of release_build) at 65% with 6.54 um row channels within the locked die; tile of release_build; strip 65.2% at global route; 5202 hold buffers because one BUFx4 delay step moved the operand branch's lead from 39.4 to 6.5 ps; flow figures
top_recovery_2,2026-12-22,mte_top,global route,2.9,,7.7,0,,8335.9,,as top_recovery_1 with BUFx12f delay steps of 2 to 7 ps on the operand branch: lead 30.1 ps at SS; 3628 hold buffers; 719 clock buffers; strip 64.0% at global route; flow figures
top_recovery_3,2026-12-22,mte_top,global route,6.5,,5.5,0,,8369.0,,as top_recovery_2 with a BUFx16f root and 100 um between tree buffers: latency 216 to 376 ps as before; 583 clock buffers; 4417 hold buffers; strip 64.2%; not kept
tile_tree_slew,2026-12-22,mte_tile,detailed route,21.7,,,,,,,tile tree aimed at 50 ps slew with leaves of up to 44 sinks: latency 148.8 to 164.4 ps (151.1 to 160.4 without); 91 clock buffers against 102; 557 hold buffers against 505; tree skew 15.6 ps against 9.3; not kept
top_recovery_4,2026-12-22,mte_top,detailed route,12.6,0.0,,0,0,,,as top_recovery_2 on the new tile with the fanout limit and scan heads nearest their pins: strip 60.6% placed and 65.1% routed; the last inserted delay step left the lead at 25.2 ps; 4702 hold buffers; not kept
top_recovery_5,2026-12-22,mte_top,detailed route,14.8,0.0,,0,0,8422.3,,as top_recovery_4 with the operand branch roots on SLVT where the last step overshot: lead 28.3 ps; 4002 hold buffers at global route and 3935 routed (243.7 um2); 620 tree cells (145.9 um2); strip 60.6% placed and 64.6% routed; floorplan check passes placed and routed; sign-off size placement routing slack electrical clocks power grid macros pass (setup +19.9 ps SS; hold +8.5 ps FF) and their figures are recorded
release_1_1,2026-12-22,both,sign-off,19.9,0.0,8.5,,0,8422.3,50719,clean make signoff of 86fa9e8 from an empty build (5004 s): mte_tile SIGNOFF PASS (29 checks; setup +28.6 ps; hold +6.8 ps; IR 0.65%; 11711 cells) and mte_top SIGNOFF PASS (31 checks; IR 1.79%; skew 52.6 ps; port registers 28.2 ps from the mean; power 107.9 mW); own checks all pass (strip 60.6% placed and 64.6% routed; skew tile 9.6 top 55.3 flat 52.2 ps SS; flat timing SS +6.2/+23.3 ps FF +110.4/+5.3 ps; IR split 2.45% VSS); routed DEFs equal those of top_recovery_5
top_drc_seed_2,2026-12-22,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 2 on the layout of release_1_1 (3106 s): 157 windows of 783 of which 48 not in the whole run's draw; no judged marker; 75956 stock markers in 15 rules not judged
top_drc_seed_3,2026-12-22,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 3 on the layout of release_1_1 (3145 s): 157 windows of which 46 in no earlier draw; no judged marker; 74826 stock markers in 15 rules not judged; the three draws judged 251 of the 783 windows
ci_clean_3,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 52a9e71 (the release 1.1 design with the integration notes) with an empty HOME: all 15 steps passed in 1178 s (19.6 min); routed netlists of both levels proved equal to the RTL; the routed levels pass placement macros grid routing and slack
ci_clean_4,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 4fa34d6 (release 1.1 design with the integration notes on the timing models) with an empty HOME: all 15 steps passed in 1244 s (20.7 min)
top_drc_draws,2026-12-22,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 4 to --seed 16 on the layout of release_1_1 (1696 to 2435 s each; two at a time): each 157 windows and no judged marker; with the whole run and seeds 2 and 3 the sixteen draws judged 466 of the 783 windows (scripts/drc_windows.py): 114 of 306 inside a tile; 202 of 294 across a tile edge; 150 of 183 outside the tiles
ci_clean_5,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 3058839 (release 1.1 design with the DRC draws record) with an empty HOME: all 15 steps passed in 1028 s (17.1 min)
mutants_before_s41,2026-12-22,both,sign-off,,,,,,,,mutant draw with a new seed (41) on the release 1.1 bench (signoff --only mutants): mte_tile all 30/30 and control 20/20 in 38 s; mte_top all 29/30 and control 18/20 in 403 s with survivors 11 (leading-zero count in u_tile_r2_c3) 90 (job_beta capture) and 94 (hold register follows ETA)
flat_timing,2026-12-22,both,detailed route,6.2,0.0,5.3,,,,,worst flat path at SS scan_in[7] to a crossbar flop's scan input; its budget counts from the mean over all 42720 registers (324.2 ps) against 313.7 ps over the top's own so the flat check sees +6.2 ps and the top alone +19.4 ps in the same timer; from the top's mean flat timing gives +14.8 ps SS and +6.8 ps FF hold; paths across tile pins within 1.1 ps of the top with the tile's view; tile operand input budget easier than the top delivers by up to 77 ps with every such path at +157.6 ps or more; no fix made
release_1_2,2026-12-22,both,sign-off,19.9,0.0,8.5,,0,8422.3,50719,clean make signoff of a03ef87 from an empty build (2709 s): mte_tile SIGNOFF PASS (29 checks; mutants 96.7% and 85%; gatesim 22 items) and mte_top SIGNOFF PASS (31 checks; mutants 96.7% and 100%; gatesim 24 items); own checks all pass; routed DEFs equal the working build's rebuild of the release 1.1 design files and every layout figure equals release_1_1's
mutants_1_2,2026-12-22,both,sign-off,,,,,,,,mutant draws on the release 1.2 bench (a03ef87) with their own --out: mte_top seed 17 all 30/30 control 19/20 (94 survives) and seed 41 30/30 19/20 (90 survives); mte_tile seed 17 30/30 16/20 and seed 41 30/30 20/20; with the tile reset bench (signoff/mte_tile_unit.toml) seed 0 29/30 20/20 seed 17 30/30 20/20 seed 41 30/30 20/20
ci_clean_6,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 126b2b3 (the release 1.2 design with its run records) with an empty HOME: all 16 steps passed in 594 s (9.9 min); unit benches 8 passed and their bad inputs 7 caught (the tile reset bench on its six mutants)
top_drc_draws_2,2026-12-22,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 18 to --seed 21 on the release 1.2 layout (1087 to 1208 s each; one at a time): each 157 windows and no judged marker; seeds 2 to 16 drawn again for their clips alone give the same new-window counts as before; with the whole run the twenty draws judged 514 of the 783 windows (136 of 306 inside a tile; 223 of 294 across a tile edge; 155 of 183 outside the tiles)
apb_reset_sweep,2026-12-22,mte_top,RTL simulation,,,,,,,,a copy of the top bench in Verilator: APB reset of 40 to 120 ns 0 to 3 apb_clk cycles after a START at core_clk 0.833 to 40 ns and 16 phases (2560 runs a period; 256 on a finer grid near the limit): nothing up to 13.3 ns; from 13.4 ns BUSY reads 0 after the reset while the job runs and a second START is accepted; from 14.5 ns the core can take it mid-job with wrong results; at 40 ns jobs can be lost; RTL unchanged; the specification states the limit
ci_clean_7,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of d053433 (release 1.2 design with the formal check of the seed-41 mutant) with an empty HOME: all 18 steps passed in 650 s (10.8 min); make formal proved and reached its covers and make formal-bad saw both bad inputs fail
eco1_review,2026-12-22,mte_top,RTL simulation,,,,,,,,review of the first form of eco1 by hand and in a simulation of mte_apb_regs and mte_job_sync (14 clock ranges 0.833 to 40 ns with and without late first stages; 25 seeds of 1500 operations with random resets; a directed sweep): a second APB reset during the flush ends it on the old acknowledge at 20 ns and slower (E1); BLOCKS_DONE after a START lost to a core reset (E2); nothing up to 15 ns
eco1_formal,2026-12-22,mte_top,formal,,,,,,,,job crossing proof (tests/formal/job_crossing.sby): on the second form of eco1 tasks ratio_1 ratio_2 ratio_3 prove and slow free plain fail (a flush cleared by a late acknowledge of the flush before it; E3); on the third form all tasks prove and all covers are reached; on release 1.2 the proof fails (formal-bad); make formal and make formal-bad 230 s on 4 jobs
eco1,2026-12-22,mte_top,sign-off,19.9,0.0,8.5,0,0,8425.7,50740,flow/eco/eco1.tcl on the routed release 1.2 top in the working build: 19 cells and 2 delay cells for hold in shift (one at global route -13.8 ps; one on extracted wires -0.4 ps); 0 moved or resized or removed; 41 nets rerouted; router violations 11 then 0; make eco 28 s on 8 threads; sign-off slack frozen goals equiv crossings structure routing placement pass (out check2); a first run without the shift hold check passed sign-off with hold +1.0 ps at FF in shift on the new crossing
mutants_eco1_s17,2026-12-22,mte_top,sign-off,,,,,,,,signoff run signoff/mte_top_eco1.toml --only mutants --seed 17 on the eco1 bench of 4c99870: all 30/30 control 18/20; survivors 90 (capture reads req_previous; not its complement) and 94 (the input gate of u_tile_r0_c1 shut in reset; row mutants_top_input_gate_reset)
mutants_eco1_s17_after,2026-12-22,mte_top,sign-off,,,,,,,,signoff run signoff/mte_top_eco1.toml --only bench;mutants --seed 17 with the trial of a START into a core reset (d178962): bench 16/16; all 30/30 control 19/20; 90 caught by run resets; 94 survives (row mutants_top_input_gate_reset)
ci_clean_8,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of cf36fa6 (the eco1 design with the core-reset trial and the ECO's copy rules) with an empty HOME: all 21 steps passed in 870 s (14.5 min) with make signoff of release_1_3 running beside it; a first try on d178962 stopped at once on a missing make rule for the ECO's netlist under make -j
release_1_3_first,2026-12-22,both,sign-off,19.9,0.0,8.5,0,0,8425.7,50740,clean make signoff of 49bb544 (4511 s): SIGNOFF PASS mte_tile (29) mte_top (30) mte_top_eco1 (33); own checks pass but the IR split check on the ECO top refused its report for its name (mte_top_eco1); exit 2; fixed in 4db5804
ci_clean_9,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 4db5804 with an empty HOME: failed after 575 s in the top's layout: under make -j the flow's fill step (do-5_3_fillcell) started before its detailed route had written 5_2_route.odb (ORD-0007); fixed in 1bca867; which runs the three steps as separate calls
ci_clean_10,2026-12-22,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 1bca867 with an empty HOME: all 21 steps passed in 928 s (15.5 min); with make signoff of release_1_3 running beside it; flow at full size through GDS at both levels; the ECO through detailed routing with its layout gate (placement macros grid routing slack frozen); its bench; equiv-eco1; make formal and formal-bad
release_1_3,2026-12-22,both,sign-off,19.9,0.0,8.5,0,0,8425.7,50740,clean make signoff of 4db5804 (4671 s with CI beside it): SIGNOFF PASS mte_tile (29) mte_top (30) mte_top_eco1 (33; frozen 21 added 0 moved 0 removed 41 nets; faults: bench fails on release 1.2; mutants 29/30 20/20); own checks pass on both tops (flat +6.3/+5.3 ps on the ECO top; IR sum 2.45%; scan 8 chains; four-state; floorplan strip 64.6%); exit 0
tile_budgets_1_3,2026-12-23,both,detailed route,,,,,,,,make flat-paths on the release 1.3 layout (eco1 top) with the tile constraints of release 1.3 (d6d331e): FAIL in all four sessions; func SS col_data max easier by 77.0 ps (r3_c2) row_data 72.4 (r2_c3) scan_in 111.7 fmt_col 21.0 fmt_row 0.9 and drain_out min 12.6 (r0_c1); func FF drain_out min 7.2; shift scan_en max 1038.5 ps SS and 516.1 FF and drain_out min; the frozen top of release 1.2 gives the same delivered figures within 0.1 ps
tile_budgets_new,2026-12-23,both,detailed route,,,,,,,,make flat-paths on the release 1.3 layout (eco1 top) with the new tile budgets (operands 580 ps; control 460; format 510; stall 450; reset 420; scan_in 600; min -5 on col_data and ctl_* and -35 on drain_out; margin 70.1 ps setup and 22.2/16.3 ps hold): PASS in func and shift at SS and FF in 21 s; least margin 70.9 ps setup (rst_n r3_c2) and 16.4 ps hold (col_data[74] r0_c1 FF); flat-paths-bad fails as it should
tile_budgets_control,2026-12-23,mte_tile,detailed route,23.2,0.0,5.9,,0,1720.1,11785,control for the trial: the release 1.3 netlist and tile constraints through the working tree's flow (spare cells included); router's timer on the flow's parasitics; 506 hold buffers; utilization 68.65%; mean clock arrival 144.6 ps SS 84.8 ps FF
tile_budgets_trial,2026-12-23,mte_tile,detailed route,19.2,0.0,5.6,,0,1718.6,11787,trial with the new tile budgets through the same flow (resynthesized: 10392 cells; 565 and 570 ps operand budgets sized the tile beyond its frozen outline); worst setup drain_out[22] (+22.9 ps inside) and hold drain_out[58] (+7.1 ps inside) at FF; 586 hold buffers; utilization 68.59%; shift setup +2702.3 ps; in the release 1.3 top make flat-paths passes
eco1_rtl_fold,2026-12-23,mte_top,RTL,,,,,,,,eco/eco1/rtl.patch and test.patch applied to rtl/ and tb/ with git apply; make eco-rtl in a clean worktree of d6d331e (tag v1.3) with its own BUILD; diff -r of its build/eco1/src/rtl and src/tb against rtl/ and tb/: equal (exit 0)
eco1_rtl_bench,2026-12-23,both,RTL simulation,,,,,,,,signoff --only lock design bench coverage on mte_top with eco1 in rtl/ and tb/: bench 16/16 in 9.6 s of simulation; lines 100% branches 100%; mte_tile --only lock design bench: 14/14 in 8.6 s
eco1_rtl_faults,2026-12-23,mte_top,RTL simulation,,,,,,,,signoff --only faults on mte_top: tests/faults/release_1_2_crossing.patch (the crossing of release 1.2 put back into rtl/) fails the bench in runs resets and slow_core (14/16); 100 s
eco1_rtl_formal,2026-12-23,mte_top,formal,,,,,,,,make formal on rtl/ (FORMAL_JOBS=4; 2 min 39 s): job_beta prove ratio_1 jitter_2 free cover and job crossing free ratio_1 ratio_2 ratio_3 slow plain cover cover_slow pass; make formal-bad (1 min 28 s): busy_ignored and beta_equal fail; release_1_2 (rtl/ with the fault patch) fails on capture_when_idle capture_from_start start_when_idle busy_shown hold_stable
eco1_rtl_mutants,2026-12-23,mte_top,sign-off,,,,,,,,signoff --only mutants on mte_top with eco1 in rtl/ (release draw; 9 min 16 s on 4 threads): all 29/30 control 19/20; survivors 20 (row mutants_top_operand_a_shift) and 104 (load_acc1_pipe_q of u_tile_r3_c2 without reset; row mutants_tile_load_pipe1_reset)
eco1_rtl_mutants_s17,2026-12-23,mte_top,sign-off,,,,,,,,signoff --only mutants --seed 17 on mte_top with eco1 in rtl/ (7 min 13 s): all 30/30 control 19/20; survivor 94 (row mutants_top_input_gate_reset)
eco1_rtl_mutants_s41,2026-12-23,mte_top,sign-off,,,,,,,,signoff --only mutants --seed 41 on mte_top with eco1 in rtl/ (6 min 51 s): all 30/30 control 19/20; one of each draw proved equal; survivor 90 (job_beta capture; row mutants_top_job_beta_capture)
spare_cells_base,2026-12-23,both,detailed route,25.3,0.0,3.2,,,8335.9,49765,flow without spares on the RTL with eco1 and the constraints of release 1.3 (PNR_THREADS=4); sign-off slack setup SS / hold FF: tile +28.6/+6.8 ps top +25.3/+3.2 ps; tile 68.0% routed; strip 60.7% placed 64.0% routed; top registers below 40 ps setup at SS: 36 of 12379 (FMA stages and operand B entry 0); top scan chain 4 ends 125.6 um from its pin (limit 80)
spare_cells,2026-12-23,both,detailed route,21.0,0.0,8.0,,,8514.8,51609,spares at both levels: tile 22 in 2 clusters; top 843 in 65 (8 region 42 grid 15 channel); counts unchanged from 3_place to 6_final; tile +31.4/+5.9 ps top +21.0/+8.0 ps; tile 68.7% routed (68.5% without spares); strip 61.5% placed 65.3% routed; reach 17.7 um of 20; spare checks pass and fail without spares; equiv-tile equiv-top scan-sim fourstate check-vt check-skew pass; top scan chain 4 ends 124.1 um from its pin
spare_cells_wide,2026-12-23,mte_tile,detailed route,,,,,,,,tile of spare_cells with each cluster laid out in blocks 10.8 um wide: 68.5% routed (68.4% without spares)
spare_cells_corner,2026-12-23,mte_tile,detailed route,,,,,,1711.9,11758,tile of spare_cells with both clusters in the core's south-west corner: 68.3% routed (68.2% without spares)
tile_budgets_f1_moves,2026-12-23,both,detailed route,,,,,,,,make flat-paths with the tile budgets of run tile_budgets on four pairs (release 1.3 tile and top; trial tile in release 1.3 top; trial pair of release 2.0; release 1.3 tile in trial top): trial pair FAIL func and shift at SS on drain_out min (-41.0 ps against -35; release 1.3 -12.6); release 1.3 tile in trial top -45.1 ps; every input minimum moved up; largest move of a top register's clock against its tile that hurts hold 27.3 ps SS 12.8 ps FF (drain collector beat_data_q[93] +20.7 ps after r0_c1 at SS; release 1.3 -4.7 ps)
tile_budgets_f1_bound,2026-12-23,mte_tile,detailed route,10.8,0.0,-25.1,,0,1740.3,12047,trial tile with minimums from the top tree's 50 ps bound (drain_out -75 col_data -25 ctl/fmt -15 stall_in/scan_out -10); hold repair stopped on drain_out[13] and gave back what the 70% share could not pay for; 854 hold buffers; utilization 69.5%; rejected
tile_budgets_f1,2026-12-23,mte_tile,detailed route,19.4,0.0,1.5,,0,1729.2,11942,hold margin 32.9 ps SS 16.9 ps FF (register move 27.3/12.8 plus tile 5.6/4.1): col_data min -10 and drain_out min -50; flow hold worst drain_out[28] at FF; own session func SS setup +22.5 FF hold +5.7 shift SS setup +2702.9; 720 hold buffers; utilization 69.0%; make flat-paths passes on the trial pair (least drain_out min +9.0 ps SS; stall_in max +32.3) and with this tile in the trial top (drain_out +4.4)
spare_cells_base_2,2026-12-23,both,detailed route,12.9,0.0,9.0,,,8353.7,50648,flow without spares on the RTL with eco1 and the new tile port budgets (tile 10392 cells synthesized); sign-off slack setup SS / hold FF: tile +28.6/+6.5 ps top +12.9/+9.0 ps; tile 68.6% routed; strip 60.6% placed 64.1% routed; skew SS tile 13.6 top 51.8 flat 51.8 ps
spare_cells_2,2026-12-23,both,detailed route,1.7,0.0,6.4,,,8457.1,50400,spares with the final placement script (registers and centroids off the rows taken at the nearest row; a first try failed the reach at 20.2 um); tile 22 in 2 clusters; top 843 in 65; counts unchanged from 3_place to 6_final; tile +29.3/+5.3 ps top +1.7/+6.4 ps (worst: scan_in[3] through hold delay cells into u_job_sync); tile 68.6% routed (68.5% without spares); strip 61.6% placed 64.9% routed; reach 17.9 um of 20; equiv-tile equiv-top scan-sim fourstate check-vt check-skew pass
spare_reach,2026-12-23,mte_top,detailed route,,,,,,,,make spare-reach on the routed top with 4 HB1xp67 in each region cluster (848 spares in 64 clusters: 8 region 42 grid 14 channel; floorplan spare checks pass): XOR2x1 of the nearest cluster put in front of D of 30 registers (5 per group of clusters; 0.3 to 19.5 um) in func at SS with wires from placement: setup cost 37.5 to 82.7 ps within 10 um (mean 58.0) and 67.6 to 107.2 ps at 10 to 20 um; INVx1 4.3 to 70.9 ps; 656 of 12375 registers below 100 ps; 8 s; fails on a missing DEF
respin_trial1,2026-12-23,both,detailed route,13.3,0.0,9.2,,,,,first integrated layout of release 2.0 (eco1 in rtl/; tile budgets of run tile_budgets with drain_out min -35 ps; spares at both levels); sign-off slack setup SS / hold FF: tile +29.3/+5.3 ps top +13.3/+9.2 ps; make flat-paths FAIL in func and shift at SS: drain_out min delivered -41.0 ps against -35 on 6 ports (by up to 6.0 ps at drain_out[29] of r0_c1; finding F1); flat timing +4.1/+7.1 ps
respin_chain_end,2026-12-23,both,detailed route,3.5,0.0,5.5,,,,,top with eco1's flops in the netlist: floorplan check fails scan chain 4 ends (last flop 116.6 um from scan_out[4]; limit 80); a chain starts on an operand B entry register on the operand clock branch: scan_in[1] keeps +3.5 ps of setup at SS in sign-off (flow's own report +7.99 ps) and -8.9 ps in flat timing; sign-off hold at FF +5.5 ps; fixed in 5696295
respin_final,2026-12-23,both,sign-off,17.7,0.0,1.9,,0,8365.3,49785,working build of 5696295 on 8 router threads (design files of release 2.0): mte_tile whole sign-off PASS (28 checks; +21.9/+5.8 ps; 69.0% routed; 11942 cells with 22 spares); mte_top 22 checks pass without bench coverage mutants gatesim drc rebuilt levels frozen faults (goals stops for want of the bench figure; hold worst opa_data[37] at FF); power 109.7 mW with each tile at 5.771 mW; own checks pass: flat +3.1/+6.1 ps; flat-paths least margins +15.0 ps setup (stall_in) and +18.8 ps hold (scan_out); skew at SS tile 16.0 top 63.7 flat 57.7 ps; chain ends within 70.8 um of their pins; top 848 spares in 64 clusters; top DRC and IR with tile currents not run
release_2_0,2026-12-23,both,sign-off,17.7,0.0,1.9,0,0,8365.3,49785,clean make signoff of fb543fd from an empty build (2864 s with three DRC draws beside it): SIGNOFF PASS mte_tile (29 checks) and mte_top (32 checks; faults: bench fails with the release 1.2 crossing; mutants 29/30 20/20; DRC 157 windows no marker); own checks all pass (skew 16.0/63.7/57.7 ps; flat +3.1 ps SS +6.1 ps FF hold; flat-paths no budget easier; IR VSS 0.676% + 1.82% = 2.50%; scan; four-state; latency; floorplan checks both levels placed and routed with spares); DEFs and netlists equal the working build's; GDS same shapes
ci_clean_11,2026-12-23,both,synthesis,,,,,,,,bash .ci/run on a clean clone of b519c43 with an empty HOME: failed after 608 s in make unit: the APB and job handshake unit bench still instantiated mte_apb_regs and mte_job_sync without the flush ports of eco1 and timed out after 300 s waiting for BUSY to fall; fixed by connecting cfg_flush and core_flush_ack in tests/unit/mte_job_handshake_tb.sv (bench PASS: 5 jobs 31 blocks)
ci_clean_12,2026-12-23,both,detailed route,,,,,,,,bash .ci/run on a clean clone of 1911342 with an empty HOME: all 18 steps passed in 850 s (14.2 min): flow at full size through detailed routing and GDS at both levels with no ECO stage; flow gates; equivalence of both routed netlists; early runs; bench coverage and mutants of both levels; unit benches and their bad inputs; formal and formal-bad; crossing-sim; latency; four-state; floorplan check with spares; scan simulation and SLVT share of the routed netlists
drc_draws_2_0,2026-12-23,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 2 to 21 on the release 2.0 top (a copy of the working build whose GDS has the same cells and shapes as release_2_0): all twenty draws PASS with no marker in a judged rule (76380 to 79853 stock markers in 15 rules each); with the whole run 544 of 783 windows judged (scripts/drc_windows.py; 152 of 306 inside a tile)
eco2_trial,2026-12-23,mte_top,placement,,,,,,,,metal-only ECO eco2 timed from placement with the spares where they stand (ECO_TRIAL=1) in clusters apb_0 apb_1 and sync_0: worst setup through the change at SS +9458.5 +9406.8 +9466.1 ps in func and +4446.5 +4448.7 +4446.3 ps in shift; hold at FF +25.2 ps (apb_0); apb_0 chosen as the nearest; nothing written
eco2,2026-12-23,mte_top,detailed route,17.7,0.0,1.9,0,0,8365.3,49785,make eco on the working build: six spares of apb_0 taken and 14 nets rerouted in the router's incremental mode; no delay cell needed (hold through the change +24.4 ps at FF); eco-gate PASS (placement macros grid routing slack frozen: 0 cells added removed resized moved; 14 nets rerouted); the ECO script's shake-down run before the review
eco2_record,2026-12-23,mte_top,sign-off,17.7,0.0,1.9,0,0,8365.3,49785,whole signoff run of mte_top_eco2 with --record on the working build: SIGNOFF PASS (32 checks; 2441 s on 6 cores) and 14 figures written to runs/signoff.csv; DRC whole run judged windows (4 1) and (4 2) of the change
ci_clean_14,2026-12-23,both,detailed route,,,,,,,,bash .ci/run on a clean clone of d12ee9c with an empty HOME: failed after 988 s in make eco-gate: sign-off's goals of mte_top_eco2 include the bench's bench_mac_utilization_pct from the locked limits and the gate ran no bench (this run measured no figure bench_mac_utilization_pct); fixed in a1d04ae by running lock design and bench in the gate
ci_clean_15,2026-12-23,both,detailed route,,,,,,,,bash .ci/run on a clean clone of a1d04ae with an empty HOME: all 21 steps passed in 956 s (15.9 min) beside the release run: the flow at full size through detailed routing and GDS at both levels; the eco2 stage (6 spares taken and 14 nets rerouted) with its gate (frozen 6 of 6 and goals 7 of 7 and bench) and equivalence; formal-eco; every earlier step
release_2_1,2026-12-23,both,sign-off,17.7,0.0,1.9,0,0,8365.3,49785,clean make signoff of d12ee9c from an empty build (4648 s): SIGNOFF PASS mte_tile (29 checks) mte_top (32) and mte_top_eco2 (33: frozen 0 cells added removed resized moved and 14 nets rerouted of at most 28; fault with the 2.0 RTL caught by the bench; record within 2%); own checks on both tops all pass; DEFs and netlists equal the working build's; ECO GDS same shapes
eco2_drc_draws,2026-12-23,mte_top,sign-off,,,,,0,,,signoff --only drc --seed 3 11 15 28 on the eco2 top (working build; GDS same shapes as release_2_1): all PASS with no marker in a judged rule; with the whole run every window holding a rerouted net judged ((3 2) (4 1) (4 2)) and 308 of 783 windows; other seeds of 2 to 37 stopped after their clips were placed
respin_3_0,2026-12-23,both,sign-off,9.8,0.0,0.2,,0,8402.6,50149,working build of the release 3.0 RTL (block count through a core reset and flush_done in rtl/): tile rebuilt identical to release 2.0 and its whole sign-off PASS (29 checks; record 15 of 15); mte_top whole sign-off with --record: 29 checks pass and design (15 bench runs of at most 12; the trials then moved into existing runs) and levels (no tile run yet) fail; faults release_1_2_crossing release_2_0_flush and release_2_1_block_count caught by bench run resets; power_mw recorded again by --only power after the tile run: 110.14 mW (17.81 mW without the tiles); worst setup scan_in[5] at SS; worst hold opa_data[49] +0.2 ps at SS and +2.0 ps at FF; own checks pass but the IR split (no tile report then): flat +1.9 ps setup SS and +2.9 ps hold SS; flat-paths least margins +4.5 ps setup (stall_in) +2.0 ps hold (drain_out) at SS; skew at SS tile 16.0 top 59.4 flat 56.4 ps; 848 spares; SLVT 15.3% of 241221 routed cells
reset_count_2_1,2026-12-23,mte_top,simulation,,,,,,,,make reset-count: bench runs resets apb and short with +power_up_start at LANES 8 and 4 pass on rtl/ and fail on the block count of release 2.1 (28 wrong BLOCKS_DONE reads in resets: edges 2 and 3 read 0 and the lost START reads 3 after a job of 3 blocks and X after power-up; one in apb at 1.25 ns and one in short at 2.5 ns)
ci_clean_16,2026-12-23,both,detailed route,,,,,,,,bash .ci/run on a clean clone of e7789dc with an empty HOME: all 19 steps passed in 2256 s (37.6 min) beside the release run release_3_0 on the same machine: the flow at full size through detailed routing and GDS at both levels with sign-off's layout checks and slack; equivalence of both routed netlists; early on both placed levels; lock design bench coverage and mutants at both levels; make reset-count; formal and formal-bad (release_2_0 fails on the ended-flush checks); every earlier step
release_3_0,2026-12-23,both,sign-off,9.8,0.0,0.2,,0,8402.6,50149,clean make signoff of e7789dc from an empty build (7265 s; CI on another clean clone beside it for 38 min): SIGNOFF PASS mte_tile (29 checks) and mte_top (32: levels; faults release_1_2_crossing release_2_0_flush release_2_1_block_count caught by bench run resets; rebuilt; record 16 of 16); own checks all pass: flat +1.9 ps setup and +2.9 ps hold at SS; IR split VSS 0.676% + 1.82% = 2.50%; power 110.1 mW; DEFs and netlists equal the working build's (respin_3_0)
