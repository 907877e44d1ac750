name,figure,value
prq,bench_bank_unmask_cycles,33
prq,bench_cycles,21936
prq,bench_dwrr_worst_spread_milli,2715
prq,bench_grant_idle_cycles,0
prq,bench_long_visit_idle_cycles,0
prq,bench_one_segment_bank_idle_cycles,0
prq,bench_pause_mask_cycles,2
prq,bench_single_bank_grants_per_1000_cycles,734
prq,bench_two_queue_grants_per_1000_cycles,1000
prq,bench_unmask_cycles,19
prq,cell_area_um2,27988.4
prq,core_area_um2,51197.1
prq,die_area_um2,53833
prq,excepted_endpoints,244
prq,exceptions,16
prq,hold_slack_ns,0.015958
prq,max_delays_ns,1.25
prq,period_ns,1.25
prq,power_mw,133.385
prq,setup_slack_ns,0.021514
prq,synth_cells,138559
prq,timed_endpoints,136828
prq,wire_length_um,1.12026e+06
