name,figure,value
hillas_tile,bench_cycles,8960
hillas_tile,bench_event_cycles,640
hillas_tile,bench_lanes,6
hillas_tile,cell_area_um2,560385
hillas_tile,core_area_um2,866387
hillas_tile,die_area_um2,882528
hillas_tile,excepted_endpoints,0
hillas_tile,exceptions,2
hillas_tile,hold_slack_ns,0.051758
hillas_tile,period_ns,7.2727
hillas_tile,power_mw,24.4019
hillas_tile,setup_slack_ns,0.11249
hillas_tile,synth_cells,26246
hillas_tile,timed_endpoints,28520
hillas_tile,wire_length_um,1.45485e+06
hillas_top,bench_cycles,8960
hillas_top,bench_event_cycles,640
hillas_top,bench_lanes,6
hillas_top,cell_area_um2,1.21502e+06
hillas_top,core_area_um2,8.03665e+06
hillas_top,die_area_um2,8.03665e+06
hillas_top,event_cycles_at_six_lanes,640
hillas_top,excepted_endpoints,17218
hillas_top,exceptions,16
hillas_top,hold_slack_ns,0.009788
hillas_top,max_delays_ns,7.2727
hillas_top,period_ns,7.2727
hillas_top,power_mw,215.418
hillas_top,setup_slack_ns,0.077247
hillas_top,synth_cells,51364
hillas_top,timed_endpoints,61926
hillas_top,wire_length_um,5.24518e+06
