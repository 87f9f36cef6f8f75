name,figure,value
lis,bench_cycles,3542
lis,bench_dispatch_issue_cycles,6
lis,bench_loads_per_cycle,4
lis,bench_replay_issue_cycles,3
lis,cell_area_um2,12371
lis,core_area_um2,25344.1
lis,die_area_um2,26213.4
lis,excepted_endpoints,314
lis,exceptions,10
lis,hold_slack_ns,0.006837
lis,max_delays_ns,11.25
lis,period_ns,1.25
lis,power_mw,79.7404
lis,setup_slack_ns,0.051845
lis,synth_cells,65787
lis,timed_endpoints,60161
lis,wire_length_um,1.03575e+06
