name,figure,value
prq,bench_bank_unmask_cycles,33
prq,bench_closing_words_round_checks,79
prq,bench_cycles,21894
prq,bench_dwrr_worst_spread_milli,2592
prq,bench_grant_idle_cycles,0
prq,bench_last_words_round_checks,110
prq,bench_last_words_spread_milli,2000
prq,bench_late_removal_order_checks,1730
prq,bench_late_removal_round_checks,1731
prq,bench_long_visit_idle_cycles,0
prq,bench_one_segment_bank_idle_cycles,0
prq,bench_order_checks,4312
prq,bench_park_every_bank_unmask_cycles,128
prq,bench_pause_mask_cycles,2
prq,bench_pause_spread_milli,2000
prq,bench_rotation_checks,6524
prq,bench_single_bank_grants_per_1000_cycles,734
prq,bench_two_queue_grants_per_1000_cycles,1000
prq,bench_unmask_cycles,19
prq,cell_area_um2,27930.7
prq,core_area_um2,51197.1
prq,die_area_um2,53833
prq,excepted_endpoints,244
prq,exceptions,16
prq,hold_slack_ns,0.014591
prq,max_delays_ns,1.25
prq,period_ns,1.25
prq,power_mw,135.853
prq,setup_slack_ns,0.02523
prq,synth_cells,150435
prq,timed_endpoints,128860
prq,wire_length_um,1.17972e+06
