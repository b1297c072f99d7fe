name,figure,value
scd,bench_latency_cycles,10
scd,bench_updates_per_cycle,8
scd,cell_area_um2,458819
scd,core_area_um2,3.83305e+06
scd,die_area_um2,3.83305e+06
scd,excepted_endpoints,1760
scd,exceptions,28
scd,hold_slack_ns,0.11414
scd,max_delays_ns,102.5
scd,period_ns,12.5
scd,power_mw,124.198
scd,setup_slack_ns,0.176394
scd,synth_cells,33647
scd,timed_endpoints,34268
scd,wire_length_um,2.67892e+06
