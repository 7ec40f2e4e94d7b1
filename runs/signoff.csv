name,figure,value
kigoma,bench_idle_latency,7
kigoma,bench_issue_rate,4
kigoma,cell_area_um2,12608.7
kigoma,core_area_um2,25463.9
kigoma,die_area_um2,26901.8
kigoma,die_aspect,1.60167
kigoma,excepted_endpoints,8
kigoma,exceptions,4
kigoma,hold_slack_ns,0.004665
kigoma,max_delays_ns,1.111
kigoma,period_ns,1.111
kigoma,power_mw,77.8463
kigoma,setup_slack_ns,0.006134
kigoma,synth_cells,74431
kigoma,timed_endpoints,60707
kigoma,wire_length_um,872802
