name,figure,value
mte_tile,bench_mac_utilization_pct,100
mte_tile,cell_area_um2,1708.22
mte_tile,core_area_um2,2528.84
mte_tile,die_area_um2,2750.81
mte_tile,excepted_endpoints,0
mte_tile,exceptions,1
mte_tile,hold_slack_ns,0.007299
mte_tile,period_ns,0.833
mte_tile,power_mw,5.62559
mte_tile,setup_slack_ns,0.029441
mte_tile,synth_cells,10369
mte_tile,timed_endpoints,9743
mte_tile,wire_length_um,42086.4
mte_top,bench_mac_utilization_pct,100
mte_top,cell_area_um2,8480.57
mte_top,core_area_um2,74430.3
mte_top,die_area_um2,75614.9
mte_top,excepted_endpoints,252
mte_top,exceptions,7
mte_top,hold_slack_ns,0.007249
mte_top,max_delays_ns,0.833
mte_top,period_ns,0.833
mte_top,power_mw,107.285
mte_top,setup_slack_ns,0.02747
mte_top,synth_cells,32167
mte_top,timed_endpoints,70721
mte_top,wire_length_um,540631
