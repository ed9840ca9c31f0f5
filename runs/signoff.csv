name,figure,value
lsu,bench_load_gbps,1.0667
lsu,bench_mixed_load_gbps,0.8002
lsu,cell_area_um2,740250
lsu,core_area_um2,2.14787e+06
lsu,die_area_um2,2.2137e+06
lsu,excepted_endpoints,1602
lsu,exceptions,13
lsu,hold_slack_ns,-0.022279
lsu,max_delays_ns,7.5
lsu,period_ns,7.5
lsu,power_mw,77.2187
lsu,setup_slack_ns,-1.32922
lsu,synth_cells,33280
lsu,timed_endpoints,30534
lsu,wire_length_um,4.08205e+06
