name,figure,value
kdet,bench_line_cycles,780
kdet,bench_map_latency,10
kdet,cell_area_um2,1.61688e+06
kdet,core_area_um2,3.5275e+06
kdet,die_area_um2,3.60374e+06
kdet,excepted_endpoints,11494
kdet,exceptions,20
kdet,hold_slack_ns,0.033247
kdet,max_delays_ns,8.333
kdet,period_ns,8.333
kdet,power_mw,89.9091
kdet,setup_slack_ns,-0.59273
kdet,synth_cells,88231
kdet,timed_endpoints,63410
kdet,wire_length_um,5.83202e+06
