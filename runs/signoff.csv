name,figure,value
prq,bench_bank_unmask_cycles,33
prq,bench_cycles,21887
prq,bench_dwrr_worst_spread_milli,3801
prq,bench_grant_idle_cycles,0
prq,bench_long_visit_idle_cycles,0
prq,bench_one_segment_bank_idle_cycles,0
prq,bench_pause_mask_cycles,0
prq,bench_single_bank_grants_per_1000_cycles,734
prq,bench_two_queue_grants_per_1000_cycles,1000
prq,bench_unmask_cycles,19
prq,cell_area_um2,27209
prq,core_area_um2,51197.1
prq,die_area_um2,53833
prq,excepted_endpoints,244
prq,exceptions,16
prq,hold_slack_ns,0.015039
prq,max_delays_ns,1.25
prq,period_ns,1.25
prq,power_mw,132.143
prq,setup_slack_ns,0.032527
prq,synth_cells,132056
prq,timed_endpoints,133020
prq,wire_length_um,1.05881e+06
