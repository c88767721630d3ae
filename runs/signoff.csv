name,figure,value
sched,bench_bank_pair_sends_per_kcycle,1000
sched,bench_cycles,17688
sched,bench_sends_per_kcycle,1000
sched,bench_single_sends_per_kcycle,1000
sched,cell_area_um2,10679.7
sched,core_area_um2,28739.4
sched,die_area_um2,30254.5
sched,excepted_endpoints,10812
sched,exceptions,20
sched,hold_slack_ns,0.001734
sched,max_delays_ns,11.176
sched,period_ns,1.176
sched,power_mw,53.817
sched,setup_slack_ns,0.026678
sched,synth_cells,82673
sched,timed_endpoints,36094
sched,wire_length_um,762400
