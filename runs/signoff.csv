name,figure,value
bsync_group,bench_feedthrough_cycles,3
bsync_group,bench_missed_switching_points,0
bsync_group,bench_search_cycles,3563
bsync_group,bench_synced_carriers,32
bsync_group,bench_uplink_cycles,4
bsync_group,cell_area_um2,591057
bsync_group,core_area_um2,1.36254e+06
bsync_group,die_area_um2,1.3896e+06
bsync_group,excepted_endpoints,16
bsync_group,exceptions,5
bsync_group,hold_slack_ns,0.12938
bsync_group,period_ns,6.666
bsync_group,power_mw,36.032
bsync_group,setup_slack_ns,0.613286
bsync_group,synth_cells,23771
bsync_group,timed_endpoints,23466
bsync_group,wire_length_um,1.64808e+06
bsync_group_175,bench_feedthrough_cycles,3
bsync_group_175,bench_missed_switching_points,0
bsync_group_175,bench_model_skipped_updates,1
bsync_group_175,bench_search_cycles,3563
bsync_group_175,bench_skipped_updates,1
bsync_group_175,bench_synced_carriers,32
bsync_group_175,bench_update_skipped,1
bsync_group_175,bench_uplink_cycles,4
bsync_group_175,cell_area_um2,597491
bsync_group_175,core_area_um2,1.36254e+06
bsync_group_175,die_area_um2,1.3896e+06
bsync_group_175,excepted_endpoints,16
bsync_group_175,exceptions,5
bsync_group_175,hold_slack_ns,0.130435
bsync_group_175,period_ns,5.714
bsync_group_175,power_mw,40.7721
bsync_group_175,setup_slack_ns,0.157655
bsync_group_175,synth_cells,24169
bsync_group_175,timed_endpoints,23466
bsync_group_175,wire_length_um,1.67659e+06
bsync_top,bench_feedthrough_cycles,3
bsync_top,bench_missed_switching_points,0
bsync_top,bench_search_cycles,3563
bsync_top,bench_synced_carriers,32
bsync_top,bench_uplink_cycles,4
bsync_top,cell_area_um2,748810
bsync_top,core_area_um2,6.91674e+06
bsync_top,die_area_um2,6.9384e+06
bsync_top,excepted_endpoints,76
bsync_top,exceptions,9
bsync_top,hold_slack_ns,0.106669
bsync_top,max_delays_ns,6.666
bsync_top,period_ns,6.666
bsync_top,power_mw,189.751
bsync_top,setup_slack_ns,0.404103
bsync_top,synth_cells,21732
bsync_top,timed_endpoints,38859
bsync_top,wire_length_um,3.14492e+06
bsync_top_175,bench_feedthrough_cycles,3
bsync_top_175,bench_missed_switching_points,0
bsync_top_175,bench_model_skipped_updates,1
bsync_top_175,bench_search_cycles,3563
bsync_top_175,bench_skipped_updates,1
bsync_top_175,bench_synced_carriers,32
bsync_top_175,bench_update_skipped,1
bsync_top_175,bench_uplink_cycles,4
bsync_top_175,cell_area_um2,761627
bsync_top_175,core_area_um2,6.97225e+06
bsync_top_175,die_area_um2,6.9972e+06
bsync_top_175,excepted_endpoints,76
bsync_top_175,exceptions,9
bsync_top_175,hold_slack_ns,0.099045
bsync_top_175,max_delays_ns,5.714
bsync_top_175,period_ns,5.714
bsync_top_175,power_mw,217.515
bsync_top_175,setup_slack_ns,0.233693
bsync_top_175,synth_cells,21878
bsync_top_175,timed_endpoints,38868
bsync_top_175,wire_length_um,3.22538e+06
bsync_top_eco1,bench_feedthrough_cycles,3
bsync_top_eco1,bench_missed_switching_points,0
bsync_top_eco1,bench_model_skipped_updates,1
bsync_top_eco1,bench_search_cycles,3563
bsync_top_eco1,bench_skipped_updates,1
bsync_top_eco1,bench_synced_carriers,32
bsync_top_eco1,bench_update_skipped,1
bsync_top_eco1,bench_uplink_cycles,4
bsync_top_eco1,cell_area_um2,748810
bsync_top_eco1,core_area_um2,6.91674e+06
bsync_top_eco1,die_area_um2,6.9384e+06
bsync_top_eco1,excepted_endpoints,76
bsync_top_eco1,exceptions,9
bsync_top_eco1,hold_slack_ns,0.106217
bsync_top_eco1,max_delays_ns,6.666
bsync_top_eco1,period_ns,6.666
bsync_top_eco1,power_mw,189.756
bsync_top_eco1,setup_slack_ns,0.366334
bsync_top_eco1,synth_cells,21992
bsync_top_eco1,timed_endpoints,38864
bsync_top_eco1,wire_length_um,3.14855e+06
