name,figure,value
bsync_group,bench_feedthrough_cycles,3
bsync_group,bench_missed_switching_points,0
bsync_group,bench_model_skipped_updates,3
bsync_group,bench_search_cycles,3564
bsync_group,bench_skipped_updates,3
bsync_group,bench_synced_carriers,32
bsync_group,bench_update_skipped,1
bsync_group,bench_uplink_cycles,4
bsync_group,cell_area_um2,607058
bsync_group,core_area_um2,1.36254e+06
bsync_group,die_area_um2,1.3896e+06
bsync_group,excepted_endpoints,16
bsync_group,exceptions,5
bsync_group,hold_slack_ns,0.129036
bsync_group,period_ns,6.666
bsync_group,power_mw,33.25
bsync_group,setup_slack_ns,0.460083
bsync_group,synth_cells,23935
bsync_group,timed_endpoints,23880
bsync_group,wire_length_um,1.66733e+06
bsync_group_175,bench_feedthrough_cycles,3
bsync_group_175,bench_missed_switching_points,0
bsync_group_175,bench_model_skipped_updates,3
bsync_group_175,bench_search_cycles,3564
bsync_group_175,bench_skipped_updates,3
bsync_group_175,bench_synced_carriers,32
bsync_group_175,bench_update_skipped,1
bsync_group_175,bench_uplink_cycles,4
bsync_group_175,cell_area_um2,609980
bsync_group_175,core_area_um2,1.36254e+06
bsync_group_175,die_area_um2,1.3896e+06
bsync_group_175,excepted_endpoints,16
bsync_group_175,exceptions,5
bsync_group_175,hold_slack_ns,0.131671
bsync_group_175,period_ns,5.714
bsync_group_175,power_mw,38.5981
bsync_group_175,setup_slack_ns,0.166309
bsync_group_175,synth_cells,24410
bsync_group_175,timed_endpoints,23880
bsync_group_175,wire_length_um,1.67535e+06
bsync_top,bench_feedthrough_cycles,3
bsync_top,bench_missed_switching_points,0
bsync_top,bench_model_skipped_updates,3
bsync_top,bench_search_cycles,3564
bsync_top,bench_skipped_updates,3
bsync_top,bench_synced_carriers,32
bsync_top,bench_update_skipped,1
bsync_top,bench_uplink_cycles,4
bsync_top,cell_area_um2,783073
bsync_top,core_area_um2,6.91674e+06
bsync_top,die_area_um2,6.9384e+06
bsync_top,excepted_endpoints,78
bsync_top,exceptions,9
bsync_top,hold_slack_ns,0.102881
bsync_top,max_delays_ns,6.666
bsync_top,period_ns,6.666
bsync_top,power_mw,180.019
bsync_top,setup_slack_ns,0.327021
bsync_top,synth_cells,23552
bsync_top,timed_endpoints,40155
bsync_top,wire_length_um,3.27794e+06
bsync_top_175,bench_feedthrough_cycles,3
bsync_top_175,bench_missed_switching_points,0
bsync_top_175,bench_model_skipped_updates,3
bsync_top_175,bench_search_cycles,3564
bsync_top_175,bench_skipped_updates,3
bsync_top_175,bench_synced_carriers,32
bsync_top_175,bench_update_skipped,1
bsync_top_175,bench_uplink_cycles,4
bsync_top_175,cell_area_um2,789360
bsync_top_175,core_area_um2,6.97225e+06
bsync_top_175,die_area_um2,6.9972e+06
bsync_top_175,excepted_endpoints,76
bsync_top_175,exceptions,9
bsync_top_175,hold_slack_ns,0.099969
bsync_top_175,max_delays_ns,5.714
bsync_top_175,period_ns,5.714
bsync_top_175,power_mw,210.459
bsync_top_175,setup_slack_ns,0.317504
bsync_top_175,synth_cells,23320
bsync_top_175,timed_endpoints,40154
bsync_top_175,wire_length_um,3.28488e+06
