name,figure,value
lsu,bench_load_gbps,1.0667
lsu,bench_mixed_load_gbps,0.8002
lsu,cell_area_um2,743860
lsu,core_area_um2,2.14787e+06
lsu,die_area_um2,2.2137e+06
lsu,excepted_endpoints,1368
lsu,exceptions,14
lsu,hold_slack_ns,0.01225
lsu,max_delays_ns,7.5
lsu,period_ns,7.5
lsu,power_mw,78.4838
lsu,setup_slack_ns,-0.886414
lsu,synth_cells,33280
lsu,timed_endpoints,25384
lsu,wire_length_um,4.09906e+06
