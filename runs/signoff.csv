name,figure,value
tsm_tile,bench_lanes,6
tsm_tile,bench_pair_interval,24
tsm_tile,cell_area_um2,5800.2
tsm_tile,core_area_um2,8868.72
tsm_tile,die_area_um2,9255.38
tsm_tile,excepted_endpoints,0
tsm_tile,exceptions,4
tsm_tile,hold_slack_ns,0.000633
tsm_tile,pair_interval_excess,-16
tsm_tile,period_ns,0.8888
tsm_tile,power_mw,18.3343
tsm_tile,setup_slack_ns,0.01109
tsm_tile,synth_cells,33201
tsm_tile,timed_endpoints,24612
tsm_tile,wire_length_um,203590
yabby_tsm,bench_lanes,6
yabby_tsm,bench_pairs_per_kcycle,310.9
yabby_tsm,bench_workload_end_ns,26145.8
yabby_tsm,bench_workload_start_ns,75.9
yabby_tsm,cell_area_um2,5198.02
yabby_tsm,core_area_um2,111065
yabby_tsm,die_area_um2,111065
yabby_tsm,die_aspect,5
yabby_tsm,excepted_endpoints,199
yabby_tsm,exceptions,17
yabby_tsm,hold_slack_ns,0.003847
yabby_tsm,max_delays_ns,4.8888
yabby_tsm,pair_rate_efficiency,1.5545
yabby_tsm,period_ns,0.8888
yabby_tsm,power_mw,221.163
yabby_tsm,setup_slack_ns,0.009841
yabby_tsm,synth_cells,23964
yabby_tsm,timed_endpoints,34278
yabby_tsm,wire_length_um,688574
