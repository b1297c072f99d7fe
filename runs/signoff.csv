name,figure,value
scd,bench_latency_cycles,10
scd,bench_updates_per_cycle,8
scd,cell_area_um2,463443
scd,core_area_um2,3.37146e+06
scd,die_area_um2,3.39047e+06
scd,excepted_endpoints,1808
scd,exceptions,30
scd,hold_slack_ns,0.103614
scd,max_delays_ns,102.5
scd,period_ns,12.5
scd,power_mw,99.9567
scd,setup_slack_ns,0.391633
scd,synth_cells,33776
scd,timed_endpoints,34351
scd,wire_length_um,2.60022e+06
