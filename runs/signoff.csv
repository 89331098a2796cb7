name,figure,value
bsync_group,bench_feedthrough_cycles,3
bsync_group,bench_missed_switching_points,0
bsync_group,bench_search_cycles,3563
bsync_group,bench_synced_carriers,32
bsync_group,bench_uplink_cycles,4
bsync_group,cell_area_um2,579452
bsync_group,core_area_um2,1.3301e+06
bsync_group,die_area_um2,1.3536e+06
bsync_group,excepted_endpoints,0
bsync_group,exceptions,2
bsync_group,hold_slack_ns,0.089588
bsync_group,period_ns,6.666
bsync_group,power_mw,34.9743
bsync_group,setup_slack_ns,0.734849
bsync_group,synth_cells,23443
bsync_group,timed_endpoints,24162
bsync_group,wire_length_um,1.62843e+06
bsync_top,bench_feedthrough_cycles,3
bsync_top,bench_missed_switching_points,0
bsync_top,bench_search_cycles,3563
bsync_top,bench_synced_carriers,32
bsync_top,bench_uplink_cycles,4
bsync_top,cell_area_um2,726509
bsync_top,core_area_um2,6.91674e+06
bsync_top,die_area_um2,6.9384e+06
bsync_top,excepted_endpoints,72
bsync_top,exceptions,9
bsync_top,hold_slack_ns,0.111938
bsync_top,max_delays_ns,6.666
bsync_top,period_ns,6.666
bsync_top,power_mw,185.745
bsync_top,setup_slack_ns,0.483907
bsync_top,synth_cells,21653
bsync_top,timed_endpoints,38582
bsync_top,wire_length_um,3.5611e+06
