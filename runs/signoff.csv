name,figure,value
scd,bench_latency_cycles,10
scd,bench_updates_per_cycle,8
scd,cell_area_um2,453526
scd,core_area_um2,3.57843e+06
scd,die_area_um2,3.57843e+06
scd,excepted_endpoints,1748
scd,exceptions,28
scd,hold_slack_ns,0.11348
scd,max_delays_ns,102.5
scd,period_ns,12.5
scd,power_mw,117.409
scd,setup_slack_ns,1.00442
scd,synth_cells,33686
scd,timed_endpoints,34320
scd,wire_length_um,2.74745e+06
