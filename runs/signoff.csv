name,figure,value
prq,bench_aside_every_bank_unmask_cycles,25
prq,bench_aside_follows_first_order_checks,336
prq,bench_aside_follows_first_returns_as_traced,2
prq,bench_aside_follows_first_returns_as_traced_failing,0
prq,bench_aside_order_checks,1856
prq,bench_aside_round_checks,557
prq,bench_aside_sets_kept_order_checks,258
prq,bench_aside_sets_kept_returns_as_traced,4
prq,bench_aside_sets_kept_returns_as_traced_failing,0
prq,bench_bank_unmask_cycles,33
prq,bench_class_change_removals_trials_failed,0
prq,bench_class_write_old_record_trials_failed,0
prq,bench_class_write_wrapped_record_trials_failed,0
prq,bench_closing_words_round_checks,77
prq,bench_cycles,30786
prq,bench_dwrr_worst_spread_milli,2380
prq,bench_emptied_queue_order_trials_failed,0
prq,bench_emptied_queue_order_visit_checks,809
prq,bench_fresh_list_round_checks,106
prq,bench_fresh_list_spread_milli,3000
prq,bench_grant_idle_cycles,0
prq,bench_held_aside_order_checks,439
prq,bench_held_aside_unmask_cycles,280
prq,bench_idle_post_wait_late,0
prq,bench_idle_post_wait_longest,28
prq,bench_last_words_round_checks,108
prq,bench_last_words_spread_milli,3000
prq,bench_late_bank_eight_round_checks,1234
prq,bench_late_bank_mirror_round_checks,935
prq,bench_late_bank_round_checks,934
prq,bench_late_bank_two_round_checks,935
prq,bench_late_removal_order_checks,1730
prq,bench_late_removal_pair_orders_met,12
prq,bench_late_removal_pair_round_checks,168
prq,bench_late_removal_pair_trials_failed,0
prq,bench_late_removal_pair_window_worst,5
prq,bench_late_removal_round_checks,1731
prq,bench_late_removal_three_order_checks,156
prq,bench_lone_bank_burst_cycles,64
prq,bench_lone_bank_idle_run,1
prq,bench_lone_bank_joins_lone_bank_slots,0
prq,bench_lone_bank_joins_lone_bank_slots_seen,0
prq,bench_lone_bank_joins_misses,0
prq,bench_lone_bank_joins_round_bank_slots,70
prq,bench_lone_bank_joins_round_bank_slots_seen,70
prq,bench_lone_bank_joins_start_slots,0
prq,bench_lone_bank_joins_start_slots_seen,4
prq,bench_lone_bank_unmask_cycles,37
prq,bench_long_visit_idle_cycles,0
prq,bench_long_visits_class2_share_milli,505
prq,bench_long_visits_longest_wait_cycles,5
prq,bench_long_visits_longest_wait_grants,5
prq,bench_long_visits_worst_window_share_milli,505
prq,bench_note_given_back_orders_met,16
prq,bench_note_given_back_round_checks,224
prq,bench_note_given_back_trials_failed,0
prq,bench_note_given_back_window_worst,5
prq,bench_note_other_class_returns_as_traced,0
prq,bench_note_other_class_round_checks,169
prq,bench_note_other_class_spread_milli,2000
prq,bench_note_word_behind_reached,16
prq,bench_note_word_behind_round_checks,301
prq,bench_note_word_behind_spread_milli,2000
prq,bench_one_bank_class2_share_milli,499
prq,bench_one_bank_longest_wait_cycles,251
prq,bench_one_bank_worst_window_share_milli,497
prq,bench_one_segment_bank_idle_cycles,0
prq,bench_order_checks,4312
prq,bench_park_every_bank_unmask_cycles,75
prq,bench_pause_deficit_returns_checks,600
prq,bench_pause_deficit_returns_misses,0
prq,bench_pause_mask_cycles,3
prq,bench_pause_mask_sweep_cycles,3
prq,bench_pause_spread_milli,2000
prq,bench_post_during_drain_ahead_0,3
prq,bench_post_during_drain_ahead_1,14
prq,bench_post_during_drain_ahead_2,14
prq,bench_post_during_drain_ahead_3,2
prq,bench_post_during_drain_spread_milli,1000
prq,bench_post_during_drain_unmask_cycles,68
prq,bench_post_starts_list_returns_as_traced,16
prq,bench_post_starts_list_round_checks,169
prq,bench_post_starts_list_spread_milli,2000
prq,bench_post_storm_burst_cycles,477
prq,bench_posts_at_limit_idle_slots,0
prq,bench_posts_in_turn_empty_slots,0
prq,bench_posts_while_pending_first_grant_after,36
prq,bench_posts_while_pending_first_grant_before,30
prq,bench_posts_while_pending_first_word_after,35
prq,bench_posts_while_pending_first_word_before,29
prq,bench_posts_while_pending_late_words_after,0
prq,bench_posts_while_pending_late_words_before,0
prq,bench_posts_while_pending_load_first_word,33
prq,bench_posts_while_pending_load_late,0
prq,bench_posts_while_pending_load_late_words,0
prq,bench_posts_while_pending_take_gap_after,4
prq,bench_posts_while_pending_take_gap_before,3
prq,bench_posts_while_pending_take_rate_after,0.289
prq,bench_posts_while_pending_take_rate_before,0.387
prq,bench_refill_before_end_emptied_first,7
prq,bench_refilled_parked_word_shared_reached,13
prq,bench_refilled_parked_word_trials_failed,0
prq,bench_refilled_queue_banks_trials_failed,0
prq,bench_refilled_queue_banks_visit_checks,1618
prq,bench_refund_entry_order_misses,0
prq,bench_refund_entry_order_presented,5
prq,bench_resume_under_posts_unmask_cycles,196
prq,bench_rotation_checks,6509
prq,bench_round_hold_idle_cycles,0
prq,bench_round_hold_unmask_cycles,128
prq,bench_single_bank_grants_per_1000_cycles,699
prq,bench_splice_order_checks,1134
prq,bench_take_back_idle_run,2
prq,bench_two_class_order_checks,473
prq,bench_two_class_unmask_cycles,268
prq,bench_two_queue_grants_per_1000_cycles,1000
prq,bench_unmask_cycles,19
prq,bench_unmask_presented_word_nonzero,0
prq,bench_unmask_quick_resume_nonzero,0
prq,cell_area_um2,28410.5
prq,core_area_um2,51197.1
prq,die_area_um2,53833
prq,excepted_endpoints,244
prq,exceptions,16
prq,hold_slack_ns,0.015645
prq,max_delays_ns,1.25
prq,period_ns,1.25
prq,power_mw,135.112
prq,setup_slack_ns,0.028478
prq,synth_cells,147191
prq,timed_endpoints,132448
prq,wire_length_um,1.30682e+06
