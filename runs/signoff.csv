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
