name,figure,value
mte_tile,bench_mac_utilization_pct,100
mte_tile,cell_area_um2,1704.14
mte_tile,core_area_um2,2528.84
mte_tile,die_area_um2,2750.81
mte_tile,excepted_endpoints,0
mte_tile,exceptions,1
mte_tile,hold_slack_ns,0.006802
mte_tile,period_ns,0.833
mte_tile,power_mw,5.68792
mte_tile,setup_slack_ns,0.028558
mte_tile,synth_cells,10398
mte_tile,timed_endpoints,9743
mte_tile,wire_length_um,42817.7
mte_top,bench_mac_utilization_pct,100
mte_top,cell_area_um2,8422.3
mte_top,core_area_um2,74430.3
mte_top,die_area_um2,75614.9
mte_top,excepted_endpoints,252
mte_top,exceptions,7
mte_top,hold_slack_ns,0.008455
mte_top,max_delays_ns,0.833
mte_top,period_ns,0.833
mte_top,power_mw,107.285
mte_top,setup_slack_ns,0.019889
mte_top,synth_cells,32104
mte_top,timed_endpoints,70721
mte_top,wire_length_um,537212
mte_top_eco1,bench_mac_utilization_pct,100
mte_top_eco1,cell_area_um2,8425.74
mte_top_eco1,core_area_um2,74430.3
mte_top_eco1,die_area_um2,75614.9
mte_top_eco1,excepted_endpoints,256
mte_top_eco1,exceptions,7
mte_top_eco1,hold_slack_ns,0.008493
mte_top_eco1,max_delays_ns,0.833
mte_top_eco1,period_ns,0.833
mte_top_eco1,power_mw,107.888
mte_top_eco1,setup_slack_ns,0.019889
mte_top_eco1,synth_cells,31704
mte_top_eco1,timed_endpoints,70756
mte_top_eco1,wire_length_um,537307
