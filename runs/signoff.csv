name,figure,value
kdet,bench_line_cycles,780
kdet,bench_map_latency,10
kdet,cell_area_um2,1.61438e+06
kdet,core_area_um2,3.5275e+06
kdet,die_area_um2,3.60374e+06
kdet,excepted_endpoints,11490
kdet,exceptions,20
kdet,hold_slack_ns,0.026405
kdet,max_delays_ns,8.333
kdet,period_ns,8.333
kdet,power_mw,90.2694
kdet,setup_slack_ns,-2.51936
kdet,synth_cells,88231
kdet,timed_endpoints,63358
kdet,wire_length_um,5.84067e+06
