name,figure,value
sched,bench_bank_pair_sends_per_kcycle,1000
sched,bench_cycles,20084
sched,bench_sends_per_kcycle,1000
sched,bench_single_sends_per_kcycle,1000
sched,cell_area_um2,10715.3
sched,core_area_um2,28739.4
sched,die_area_um2,30254.5
sched,excepted_endpoints,28314
sched,exceptions,19
sched,hold_slack_ns,0.00718
sched,max_delays_ns,11.176
sched,period_ns,1.176
sched,power_mw,53.8189
sched,setup_slack_ns,0.021868
sched,synth_cells,82222
sched,timed_endpoints,44950
sched,wire_length_um,770963
sched_eco1,bench_bank_pair_sends_per_kcycle,1000
sched_eco1,bench_cycles,20084
sched_eco1,bench_sends_per_kcycle,1000
sched_eco1,bench_single_sends_per_kcycle,1000
sched_eco1,cell_area_um2,10742.4
sched_eco1,core_area_um2,28739.4
sched_eco1,die_area_um2,30254.5
sched_eco1,excepted_endpoints,10880
sched_eco1,exceptions,20
sched_eco1,hold_slack_ns,0.007239
sched_eco1,max_delays_ns,11.176
sched_eco1,period_ns,1.176
sched_eco1,power_mw,54.0796
sched_eco1,setup_slack_ns,0.002192
sched_eco1,synth_cells,83544
sched_eco1,timed_endpoints,36227
sched_eco1,wire_length_um,767564
sched_eco2,bench_bank_pair_sends_per_kcycle,1000
sched_eco2,bench_cycles,20084
sched_eco2,bench_sends_per_kcycle,1000
sched_eco2,bench_single_sends_per_kcycle,1000
sched_eco2,cell_area_um2,11236.6
sched_eco2,core_area_um2,28739.4
sched_eco2,die_area_um2,30254.5
sched_eco2,excepted_endpoints,10880
sched_eco2,exceptions,20
sched_eco2,hold_slack_ns,0.007206
sched_eco2,max_delays_ns,11.176
sched_eco2,period_ns,1.176
sched_eco2,power_mw,54.0832
sched_eco2,setup_slack_ns,0.002188
sched_eco2,synth_cells,83544
sched_eco2,timed_endpoints,36227
sched_eco2,wire_length_um,768537
