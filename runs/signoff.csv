name,figure,value
kdet,bench_line_cycles,780
kdet,bench_map_latency,10
kdet,cell_area_um2,1.65833e+06
kdet,core_area_um2,3.5275e+06
kdet,die_area_um2,3.60374e+06
kdet,excepted_endpoints,11570
kdet,exceptions,20
kdet,hold_slack_ns,0.023452
kdet,max_delays_ns,8.333
kdet,period_ns,8.333
kdet,power_mw,90.5717
kdet,setup_slack_ns,0.04645
kdet,synth_cells,91936
kdet,timed_endpoints,63623
kdet,wire_length_um,6.20956e+06
