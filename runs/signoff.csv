name,figure,value
mte_tile,bench_mac_utilization_pct,100
mte_tile,cell_area_um2,1729.17
mte_tile,core_area_um2,2528.84
mte_tile,die_area_um2,2750.81
mte_tile,excepted_endpoints,0
mte_tile,exceptions,1
mte_tile,hold_slack_ns,0.005792
mte_tile,period_ns,0.833
mte_tile,power_mw,5.77062
mte_tile,setup_slack_ns,0.021928
mte_tile,synth_cells,10392
mte_tile,timed_endpoints,9743
mte_tile,wire_length_um,43278.9
mte_top,bench_mac_utilization_pct,100
mte_top,cell_area_um2,8402.56
mte_top,core_area_um2,74430.3
mte_top,die_area_um2,75614.9
mte_top,excepted_endpoints,256
mte_top,exceptions,7
mte_top,hold_slack_ns,0.000215
mte_top,max_delays_ns,0.833
mte_top,period_ns,0.833
mte_top,power_mw,110.137
mte_top,setup_slack_ns,0.00975
mte_top,synth_cells,32036
mte_top,timed_endpoints,70761
mte_top,wire_length_um,549424
mte_top_eco2,bench_mac_utilization_pct,100
mte_top_eco2,cell_area_um2,8365.33
mte_top_eco2,core_area_um2,74430.3
mte_top_eco2,die_area_um2,75614.9
mte_top_eco2,excepted_endpoints,256
mte_top_eco2,exceptions,7
mte_top_eco2,hold_slack_ns,0.001879
mte_top_eco2,max_delays_ns,0.833
mte_top_eco2,period_ns,0.833
mte_top_eco2,power_mw,109.692
mte_top_eco2,setup_slack_ns,0.017701
mte_top_eco2,synth_cells,32162
mte_top_eco2,timed_endpoints,70761
mte_top_eco2,wire_length_um,526863
