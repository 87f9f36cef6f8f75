name,figure,value
lis,bench_cycles,6182
lis,bench_dispatch_issue_cycles,6
lis,bench_loads_per_cycle,4
lis,bench_replay_issue_cycles,3
lis,cell_area_um2,12710.7
lis,core_area_um2,25344.1
lis,die_area_um2,26213.4
lis,excepted_endpoints,314
lis,exceptions,10
lis,hold_slack_ns,0.011565
lis,max_delays_ns,11.25
lis,period_ns,1.25
lis,power_mw,90.439
lis,setup_slack_ns,0.056077
lis,synth_cells,65973
lis,timed_endpoints,60161
lis,wire_length_um,1.11395e+06
lis_900,bench_cycles,6329
lis_900,bench_dispatch_issue_cycles,6
lis_900,bench_loads_per_cycle,4
lis_900,bench_replay_issue_cycles,3
lis_900,cell_area_um2,12878.4
lis_900,core_area_um2,25344.1
lis_900,die_area_um2,26213.4
lis_900,excepted_endpoints,314
lis_900,exceptions,10
lis_900,hold_slack_ns,0.015882
lis_900,max_delays_ns,11.111
lis_900,period_ns,1.111
lis_900,power_mw,102.27
lis_900,setup_slack_ns,0.051282
lis_900,synth_cells,65520
lis_900,timed_endpoints,60494
lis_900,wire_length_um,1.12499e+06
lis_900_eco,bench_cycles,6329
lis_900_eco,bench_dispatch_issue_cycles,6
lis_900_eco,bench_loads_per_cycle,4
lis_900_eco,bench_replay_issue_cycles,3
lis_900_eco,cell_area_um2,12968.7
lis_900_eco,core_area_um2,25344.1
lis_900_eco,die_area_um2,26213.4
lis_900_eco,excepted_endpoints,314
lis_900_eco,exceptions,10
lis_900_eco,hold_slack_ns,0.018287
lis_900_eco,max_delays_ns,11.111
lis_900_eco,period_ns,1.111
lis_900_eco,power_mw,102.21
lis_900_eco,setup_slack_ns,0.053058
lis_900_eco,synth_cells,65399
lis_900_eco,timed_endpoints,60814
lis_900_eco,wire_length_um,1.10505e+06
lis_900_spares,bench_cycles,6329
lis_900_spares,bench_dispatch_issue_cycles,6
lis_900_spares,bench_loads_per_cycle,4
lis_900_spares,bench_replay_issue_cycles,3
lis_900_spares,cell_area_um2,12968.7
lis_900_spares,core_area_um2,25344.1
lis_900_spares,die_area_um2,26213.4
lis_900_spares,excepted_endpoints,314
lis_900_spares,exceptions,10
lis_900_spares,hold_slack_ns,0.01829
lis_900_spares,max_delays_ns,11.111
lis_900_spares,period_ns,1.111
lis_900_spares,power_mw,102.203
lis_900_spares,setup_slack_ns,0.052084
lis_900_spares,synth_cells,65520
lis_900_spares,timed_endpoints,60812
lis_900_spares,wire_length_um,1.1032e+06
lis_eco,bench_cycles,6182
lis_eco,bench_dispatch_issue_cycles,6
lis_eco,bench_loads_per_cycle,4
lis_eco,bench_replay_issue_cycles,3
lis_eco,cell_area_um2,12712.4
lis_eco,core_area_um2,25344.1
lis_eco,die_area_um2,26213.4
lis_eco,eco_cells_changed,53
lis_eco,eco_changed_share,0.000591293
lis_eco,excepted_endpoints,314
lis_eco,exceptions,10
lis_eco,hold_slack_ns,0.01116
lis_eco,max_delays_ns,11.25
lis_eco,period_ns,1.25
lis_eco,power_mw,90.922
lis_eco,setup_slack_ns,0.036427
lis_eco,synth_cells,65973
lis_eco,timed_endpoints,60161
lis_eco,wire_length_um,1.11374e+06
