name,figure,value
kdet,bench_line_cycles,780
kdet,bench_map_latency,10
kdet,cell_area_um2,1.73048e+06
kdet,core_area_um2,3.5275e+06
kdet,die_area_um2,3.60374e+06
kdet,excepted_endpoints,11636
kdet,exceptions,20
kdet,hold_slack_ns,0.028706
kdet,max_delays_ns,8.333
kdet,period_ns,8.333
kdet,power_mw,90.9191
kdet,setup_slack_ns,-0.133555
kdet,synth_cells,93469
kdet,timed_endpoints,66296
kdet,wire_length_um,6.71228e+06
