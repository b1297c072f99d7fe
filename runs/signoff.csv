name,figure,value
scd,bench_latency_cycles,10
scd,bench_updates_per_cycle,8
scd,cell_area_um2,462703
scd,core_area_um2,3.37346e+06
scd,die_area_um2,3.39882e+06
scd,excepted_endpoints,1776
scd,exceptions,28
scd,hold_slack_ns,0.112362
scd,max_delays_ns,102.5
scd,period_ns,12.5
scd,power_mw,104.841
scd,setup_slack_ns,0.605124
scd,synth_cells,33932
scd,timed_endpoints,34288
scd,wire_length_um,2.52366e+06
