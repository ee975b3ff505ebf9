name,figure,value
tia_channel,bench_edges_per_pin_cycle,1
tia_channel,bench_pin_to_record_cycles,8
tia_channel,cell_area_um2,306566
tia_channel,core_area_um2,1.14068e+06
tia_channel,die_area_um2,1.18729e+06
tia_channel,excepted_endpoints,74
tia_channel,exceptions,10
tia_channel,hold_slack_ns,0.053024
tia_channel,max_delays_ns,3
tia_channel,period_ns,7.518
tia_channel,power_mw,13.6388
tia_channel,setup_slack_ns,0.438829
tia_channel,synth_cells,13132
tia_channel,timed_endpoints,10168
tia_channel,wire_length_um,993291
tia_tile,bench_burst_edges_lost,0
tia_tile,bench_edges_per_pin_cycle,1
tia_tile,bench_latency_spread_cycles,0
tia_tile,cell_area_um2,283041
tia_tile,core_area_um2,6.06446e+06
tia_tile,die_area_um2,6.18092e+06
tia_tile,excepted_endpoints,194
tia_tile,exceptions,25
tia_tile,hold_slack_ns,0.110725
tia_tile,max_delays_ns,81.818
tia_tile,period_ns,7.518
tia_tile,power_mw,71.7652
tia_tile,setup_slack_ns,0.143092
tia_tile,synth_cells,5589
tia_tile,timed_endpoints,10028
tia_tile,wire_length_um,1.27272e+06
tia_tile_rev1,bench_burst_edges_lost,0
tia_tile_rev1,bench_edges_per_pin_cycle,1
tia_tile_rev1,bench_latency_spread_cycles,0
tia_tile_rev1,cell_area_um2,283284
tia_tile_rev1,core_area_um2,6.06446e+06
tia_tile_rev1,die_area_um2,6.18092e+06
tia_tile_rev1,excepted_endpoints,194
tia_tile_rev1,exceptions,25
tia_tile_rev1,hold_slack_ns,0.110594
tia_tile_rev1,max_delays_ns,81.818
tia_tile_rev1,period_ns,7.518
tia_tile_rev1,power_mw,71.7746
tia_tile_rev1,setup_slack_ns,0.143092
tia_tile_rev1,synth_cells,5553
tia_tile_rev1,timed_endpoints,10033
tia_tile_rev1,wire_length_um,1.27782e+06
