name,figure,value
tia_channel,bench_edges_per_pin_cycle,1
tia_channel,bench_pin_to_record_cycles,8
tia_channel,cell_area_um2,308176
tia_channel,core_area_um2,1.15817e+06
tia_channel,die_area_um2,1.20513e+06
tia_channel,excepted_endpoints,74
tia_channel,exceptions,10
tia_channel,hold_slack_ns,0.052514
tia_channel,max_delays_ns,3
tia_channel,period_ns,7.518
tia_channel,power_mw,15.195
tia_channel,setup_slack_ns,0.081443
tia_channel,synth_cells,12078
tia_channel,timed_endpoints,10424
tia_channel,wire_length_um,1.02989e+06
tia_tile,bench_burst_edges_lost,0
tia_tile,bench_edges_per_pin_cycle,1
tia_tile,bench_latency_spread_cycles,0
tia_tile,cell_area_um2,294076
tia_tile,core_area_um2,6.14437e+06
tia_tile,die_area_um2,6.26159e+06
tia_tile,excepted_endpoints,194
tia_tile,exceptions,25
tia_tile,hold_slack_ns,0.118526
tia_tile,max_delays_ns,81.818
tia_tile,period_ns,7.518
tia_tile,power_mw,77.9343
tia_tile,setup_slack_ns,0.255973
tia_tile,synth_cells,6208
tia_tile,timed_endpoints,10260
tia_tile,wire_length_um,1.31963e+06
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
