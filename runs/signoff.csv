name,figure,value
hillas_tile,bench_cycles,8960
hillas_tile,bench_event_cycles,640
hillas_tile,bench_lanes,6
hillas_tile,cell_area_um2,493901
hillas_tile,core_area_um2,759976
hillas_tile,die_area_um2,775101
hillas_tile,excepted_endpoints,0
hillas_tile,exceptions,2
hillas_tile,hold_slack_ns,0.040852
hillas_tile,period_ns,7.2727
hillas_tile,power_mw,22.8679
hillas_tile,setup_slack_ns,0.057298
hillas_tile,synth_cells,21857
hillas_tile,timed_endpoints,25838
hillas_tile,wire_length_um,1.25313e+06
hillas_top,bench_cycles,8960
hillas_top,bench_event_cycles,640
hillas_top,bench_lanes,6
hillas_top,cell_area_um2,1.2098e+06
hillas_top,core_area_um2,7.44205e+06
hillas_top,die_area_um2,7.44205e+06
hillas_top,event_cycles_at_six_lanes,640
hillas_top,excepted_endpoints,17660
hillas_top,exceptions,16
hillas_top,hold_slack_ns,0.03851
hillas_top,max_delays_ns,7.2727
hillas_top,period_ns,7.2727
hillas_top,power_mw,205.037
hillas_top,setup_slack_ns,0.114259
hillas_top,synth_cells,54139
hillas_top,timed_endpoints,62949
hillas_top,wire_length_um,5.29174e+06
