name,figure,value
txs_engine,bench_apb_transfer_ns,50
txs_engine,bench_apb_transfers_started_in_core_reset,5
txs_engine,bench_blocked_behind_first_grants,138
txs_engine,bench_blocked_behind_longest_wait_cycles,29
txs_engine,bench_blocked_behind_third_grants,141
txs_engine,bench_blocked_front_first_grants,0
txs_engine,bench_blocked_front_longest_wait_cycles,29
txs_engine,bench_blocked_front_third_grants,141
txs_engine,bench_blocked_head_other_grants_per_kcycle,1000
txs_engine,bench_burst_fall_bound,90176
txs_engine,bench_burst_fall_bytes,13312
txs_engine,bench_burst_recovery_bound,13312
txs_engine,bench_burst_recovery_cycles,3648
txs_engine,bench_busy_bank_enqueue_to_grant_cycles,45
txs_engine,bench_class_share_0_bytes_per_kcycle,256000
txs_engine,bench_class_share_0_class_0_bytes,31744
txs_engine,bench_class_share_0_class_1_bytes,124160
txs_engine,bench_class_share_0_class_2_bytes,324352
txs_engine,bench_class_share_0_class_3_bytes,31744
txs_engine,bench_class_share_1_bytes_per_kcycle,256000
txs_engine,bench_class_share_1_class_0_bytes,323072
txs_engine,bench_class_share_1_class_1_bytes,32000
txs_engine,bench_class_share_1_class_2_bytes,32000
txs_engine,bench_class_share_1_class_3_bytes,124928
txs_engine,bench_clear_cycles,258
txs_engine,bench_colliding_sublinks_grants_per_kcycle,4000
txs_engine,bench_cut_by_apb_reset_abandoned,46
txs_engine,bench_cut_by_core_reset_completed,35
txs_engine,bench_cut_by_core_reset_completed_after_reset_fell,30
txs_engine,bench_cut_by_core_reset_pslverr,29
txs_engine,bench_cut_slots_after_reset_drain_cycles,272
txs_engine,bench_cycles,34016
txs_engine,bench_deep_behind_blocked_blocked_grants,0
txs_engine,bench_deep_behind_blocked_class,3
txs_engine,bench_deep_behind_blocked_deep_bytes_left,844800
txs_engine,bench_deep_behind_blocked_engine,2
txs_engine,bench_deep_behind_blocked_engine_grants,1496
txs_engine,bench_deep_behind_blocked_engine_grants_per_kcycle,997
txs_engine,bench_deep_behind_blocked_longest_idle_cycles,1
txs_engine,bench_deep_behind_blocked_short_grants,49
txs_engine,bench_deep_behind_blocked_window_cycles,1500
txs_engine,bench_deep_behind_crowd_class,1
txs_engine,bench_deep_behind_crowd_covering_grants,610
txs_engine,bench_deep_behind_crowd_deep_bytes_left,954368
txs_engine,bench_deep_behind_crowd_engine,1
txs_engine,bench_deep_behind_crowd_engine_grants,1854
txs_engine,bench_deep_behind_crowd_engine_grants_per_kcycle,618
txs_engine,bench_deep_behind_crowd_longest_idle_cycles,17
txs_engine,bench_deep_behind_crowd_window_cycles,3000
txs_engine,bench_deep_behind_limited_1_class,2
txs_engine,bench_deep_behind_limited_1_deep_bytes_left,710656
txs_engine,bench_deep_behind_limited_1_deep_grants,1940
txs_engine,bench_deep_behind_limited_1_engine,3
txs_engine,bench_deep_behind_limited_1_engine_grants,2000
txs_engine,bench_deep_behind_limited_1_engine_grants_per_kcycle,1000
txs_engine,bench_deep_behind_limited_1_longest_idle_cycles,0
txs_engine,bench_deep_behind_limited_1_marked_bound,19072
txs_engine,bench_deep_behind_limited_1_marked_fewest_bytes,15360
txs_engine,bench_deep_behind_limited_1_marked_most_bytes,15360
txs_engine,bench_deep_behind_limited_1_marked_rate,64
txs_engine,bench_deep_behind_limited_1_window_cycles,2000
txs_engine,bench_deep_behind_limited_24_class,2
txs_engine,bench_deep_behind_limited_24_deep_bytes_left,1.10592e+06
txs_engine,bench_deep_behind_limited_24_deep_grants,636
txs_engine,bench_deep_behind_limited_24_engine,0
txs_engine,bench_deep_behind_limited_24_engine_grants,2000
txs_engine,bench_deep_behind_limited_24_engine_grants_per_kcycle,1000
txs_engine,bench_deep_behind_limited_24_longest_idle_cycles,0
txs_engine,bench_deep_behind_limited_24_marked_bound,19072
txs_engine,bench_deep_behind_limited_24_marked_fewest_bytes,12288
txs_engine,bench_deep_behind_limited_24_marked_most_bytes,16384
txs_engine,bench_deep_behind_limited_24_marked_rate,64
txs_engine,bench_deep_behind_limited_24_window_cycles,2000
txs_engine,bench_deep_behind_limited_4_class,0
txs_engine,bench_deep_behind_limited_4_deep_bytes_left,764928
txs_engine,bench_deep_behind_limited_4_deep_grants,1764
txs_engine,bench_deep_behind_limited_4_engine,0
txs_engine,bench_deep_behind_limited_4_engine_grants,2000
txs_engine,bench_deep_behind_limited_4_engine_grants_per_kcycle,1000
txs_engine,bench_deep_behind_limited_4_longest_idle_cycles,0
txs_engine,bench_deep_behind_limited_4_marked_bound,19072
txs_engine,bench_deep_behind_limited_4_marked_fewest_bytes,13312
txs_engine,bench_deep_behind_limited_4_marked_most_bytes,16384
txs_engine,bench_deep_behind_limited_4_marked_rate,64
txs_engine,bench_deep_behind_limited_4_window_cycles,2000
txs_engine,bench_deep_behind_limited_8_class,1
txs_engine,bench_deep_behind_limited_8_deep_bytes_left,828928
txs_engine,bench_deep_behind_limited_8_deep_grants,1562
txs_engine,bench_deep_behind_limited_8_engine,1
txs_engine,bench_deep_behind_limited_8_engine_grants,2000
txs_engine,bench_deep_behind_limited_8_engine_grants_per_kcycle,1000
txs_engine,bench_deep_behind_limited_8_longest_idle_cycles,0
txs_engine,bench_deep_behind_limited_8_marked_bound,19072
txs_engine,bench_deep_behind_limited_8_marked_fewest_bytes,11264
txs_engine,bench_deep_behind_limited_8_marked_most_bytes,16896
txs_engine,bench_deep_behind_limited_8_marked_rate,64
txs_engine,bench_deep_behind_limited_8_window_cycles,2000
txs_engine,bench_deep_behind_outage_class,1
txs_engine,bench_deep_behind_outage_covering_grants,83
txs_engine,bench_deep_behind_outage_deep_bytes_left,514560
txs_engine,bench_deep_behind_outage_engine,0
txs_engine,bench_deep_behind_outage_engine_grants,2813
txs_engine,bench_deep_behind_outage_engine_grants_per_kcycle,937
txs_engine,bench_deep_behind_outage_longest_idle_cycles,3
txs_engine,bench_deep_behind_outage_pauses_over_7_cycles,0
txs_engine,bench_deep_behind_outage_window_cycles,3000
txs_engine,bench_deep_turns_engine_0_grants_per_kcycle,1000
txs_engine,bench_deep_turns_engine_0_marked_bound,26560
txs_engine,bench_deep_turns_engine_0_marked_bytes,16384
txs_engine,bench_deep_turns_engine_0_slot_23_grants,1004
txs_engine,bench_deep_turns_engine_0_slot_23_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_0_slot_24_grants,956
txs_engine,bench_deep_turns_engine_0_slot_24_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_0_slot_25_grants,976
txs_engine,bench_deep_turns_engine_0_slot_25_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_1_grants_per_kcycle,1000
txs_engine,bench_deep_turns_engine_1_marked_bound,26560
txs_engine,bench_deep_turns_engine_1_marked_bytes,18432
txs_engine,bench_deep_turns_engine_1_slot_23_grants,996
txs_engine,bench_deep_turns_engine_1_slot_23_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_1_slot_24_grants,964
txs_engine,bench_deep_turns_engine_1_slot_24_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_1_slot_25_grants,968
txs_engine,bench_deep_turns_engine_1_slot_25_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_2_grants_per_kcycle,1000
txs_engine,bench_deep_turns_engine_2_marked_bound,26560
txs_engine,bench_deep_turns_engine_2_marked_bytes,16384
txs_engine,bench_deep_turns_engine_2_slot_23_grants,1000
txs_engine,bench_deep_turns_engine_2_slot_23_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_2_slot_24_grants,960
txs_engine,bench_deep_turns_engine_2_slot_24_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_2_slot_25_grants,976
txs_engine,bench_deep_turns_engine_2_slot_25_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_3_grants_per_kcycle,1000
txs_engine,bench_deep_turns_engine_3_marked_bound,26560
txs_engine,bench_deep_turns_engine_3_marked_bytes,17408
txs_engine,bench_deep_turns_engine_3_slot_23_grants,1000
txs_engine,bench_deep_turns_engine_3_slot_23_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_3_slot_24_grants,964
txs_engine,bench_deep_turns_engine_3_slot_24_longest_wait_cycles,12
txs_engine,bench_deep_turns_engine_3_slot_25_grants,968
txs_engine,bench_deep_turns_engine_3_slot_25_longest_wait_cycles,12
txs_engine,bench_engine_0_every_word_marks_per_kcycle,1000
txs_engine,bench_engine_0_idle_revisit_max_cycles,128
txs_engine,bench_engine_0_one_bank_enq_per_kcycle,727
txs_engine,bench_engine_0_saturated_revisit_max_cycles,608
txs_engine,bench_engine_0_wrapped_sublink_grants_per_kcycle,4000
txs_engine,bench_engine_1_every_word_marks_per_kcycle,1000
txs_engine,bench_engine_1_idle_revisit_max_cycles,128
txs_engine,bench_engine_1_one_bank_enq_per_kcycle,727
txs_engine,bench_engine_1_saturated_revisit_max_cycles,608
txs_engine,bench_engine_1_wrapped_sublink_grants_per_kcycle,4000
txs_engine,bench_engine_2_every_word_marks_per_kcycle,1000
txs_engine,bench_engine_2_idle_revisit_max_cycles,128
txs_engine,bench_engine_2_one_bank_enq_per_kcycle,726
txs_engine,bench_engine_2_saturated_revisit_max_cycles,608
txs_engine,bench_engine_2_wrapped_sublink_grants_per_kcycle,4000
txs_engine,bench_engine_3_every_word_marks_per_kcycle,1000
txs_engine,bench_engine_3_idle_revisit_max_cycles,128
txs_engine,bench_engine_3_one_bank_enq_per_kcycle,728
txs_engine,bench_engine_3_saturated_revisit_max_cycles,608
txs_engine,bench_engine_3_wrapped_sublink_grants_per_kcycle,4000
txs_engine,bench_enq_per_kcycle,1000
txs_engine,bench_enq_per_kcycle_beside_full_queue,1000
txs_engine,bench_enq_per_kcycle_credit_withheld,1000
txs_engine,bench_enq_per_kcycle_filling,1000
txs_engine,bench_enq_per_kcycle_table_writes,994
txs_engine,bench_enq_per_kcycle_two_queues_beside_full_queue,1000
txs_engine,bench_enq_stall_cycles,500
txs_engine,bench_enq_stall_release_cycles,150
txs_engine,bench_fed_deep_queue_deep_bytes_left,93184
txs_engine,bench_fed_deep_queue_deep_grants,2849
txs_engine,bench_fed_deep_queue_engine,1
txs_engine,bench_fed_deep_queue_fewest_grants_per_kcycle,1000
txs_engine,bench_fed_deep_queue_longest_idle_cycles,0
txs_engine,bench_fed_deep_queue_short_grants,151
txs_engine,bench_fed_deep_queue_window_1_grants,1000
txs_engine,bench_fed_deep_queue_window_2_grants,1000
txs_engine,bench_fed_deep_queue_window_3_grants,1000
txs_engine,bench_four_flit_alone_drain_bound,32
txs_engine,bench_four_flit_alone_drain_cycles,0
txs_engine,bench_four_flit_drain_cycles,8384
txs_engine,bench_four_flit_engine1_granted,64
txs_engine,bench_four_flit_engine1_offers,340
txs_engine,bench_four_flit_longest_wait_cycles,808
txs_engine,bench_four_flit_one_flit_grants,967
txs_engine,bench_four_flit_other_engine_grants,58
txs_engine,bench_four_flit_same_engine_grants,60
txs_engine,bench_four_flit_stopped_shared_cycles,0
txs_engine,bench_four_grant_cycles_per_kcycle,1000
txs_engine,bench_full_queue_release_cycles,621
txs_engine,bench_grants_per_kcycle,4000
txs_engine,bench_kept_front_engine,2
txs_engine,bench_kept_front_marked_bound,35072
txs_engine,bench_kept_front_marked_bytes,30208
txs_engine,bench_kept_front_marked_bytes_window_1,8192
txs_engine,bench_kept_front_marked_bytes_window_2,5632
txs_engine,bench_kept_front_marked_bytes_window_3,8192
txs_engine,bench_kept_front_marked_bytes_window_4,8192
txs_engine,bench_kept_front_marked_kcycle_bound,11072
txs_engine,bench_kept_front_marked_most_bytes_per_kcycle,8192
txs_engine,bench_kept_front_marked_rate,64
txs_engine,bench_kept_front_unmarked_grants_per_kcycle,970
txs_engine,bench_kept_without_credit_deep_grants,1694
txs_engine,bench_kept_without_credit_engine,2
txs_engine,bench_kept_without_credit_other_grants,94
txs_engine,bench_kept_without_credit_other_longest_wait_cycles,50
txs_engine,bench_kept_without_credit_other_wait_bound,51
txs_engine,bench_kept_without_credit_sublink_3_grants,12
txs_engine,bench_lane_1_marked_every_cycle_bytes,0
txs_engine,bench_lone_destination_bytes_per_kcycle,256000
txs_engine,bench_mark_lane_revisit_max_cycles,421
txs_engine,bench_mark_stall_cycles,1145
txs_engine,bench_marked_every_cycle_bound,41472
txs_engine,bench_marked_every_cycle_bytes,0
txs_engine,bench_marked_every_cycle_mark_ops,1644
txs_engine,bench_marked_rate,115
txs_engine,bench_marked_rate_expected_bytes,172500
txs_engine,bench_marked_rate_slot_1_bytes,172032
txs_engine,bench_marked_rate_slot_4_bytes,171008
txs_engine,bench_marks_per_kcycle,1000
txs_engine,bench_marks_per_kcycle_table_writes,998
txs_engine,bench_next_queue_class_0_first_grants,188
txs_engine,bench_next_queue_class_0_longest_wait_cycles,28
txs_engine,bench_next_queue_class_0_second_grants,188
txs_engine,bench_next_queue_class_1_first_grants,188
txs_engine,bench_next_queue_class_1_longest_wait_cycles,28
txs_engine,bench_next_queue_class_1_second_grants,188
txs_engine,bench_next_queue_class_2_first_grants,188
txs_engine,bench_next_queue_class_2_longest_wait_cycles,28
txs_engine,bench_next_queue_class_2_second_grants,188
txs_engine,bench_next_queue_class_3_first_grants,184
txs_engine,bench_next_queue_class_3_longest_wait_cycles,28
txs_engine,bench_next_queue_class_3_second_grants,188
txs_engine,bench_next_queue_engine,1
txs_engine,bench_nominations_per_kcycle,1000
txs_engine,bench_one_class_enq_per_kcycle,1000
txs_engine,bench_one_class_nominations_per_kcycle,1000
txs_engine,bench_one_slot_marks_nominations_per_kcycle,1000
txs_engine,bench_one_slot_marks_revisit_max_cycles,514
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_bytes,72704
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_share_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_bytes,73472
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_share_permille,143
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_bytes,73728
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_share_permille,144
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_bytes,292096
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_expected_permille,571
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_share_permille,570
txs_engine,bench_quanta_1024_1024_1024_4096_1_per_class_engine,0
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_bytes,73728
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_share_permille,144
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_bytes,73728
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_share_permille,144
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_bytes,73472
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_expected_permille,142
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_share_permille,143
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_bytes,291072
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_expected_permille,571
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_share_permille,568
txs_engine,bench_quanta_1024_1024_1024_4096_8_per_class_engine,1
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_bytes,128000
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_share_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_bytes,126976
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_share_permille,248
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_bytes,128000
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_share_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_bytes,129024
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_share_permille,252
txs_engine,bench_quanta_2048_2048_2048_2048_1_per_class_engine,2
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_bytes,127232
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_share_permille,248
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_bytes,126976
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_share_permille,248
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_bytes,128768
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_share_permille,251
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_bytes,129024
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_expected_permille,250
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_share_permille,252
txs_engine,bench_quanta_2048_2048_2048_2048_8_per_class_engine,3
txs_engine,bench_quanta_4096_8192_1_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_4096_8192_1_per_class_class_0_bytes,169984
txs_engine,bench_quanta_4096_8192_1_per_class_class_0_expected_permille,333
txs_engine,bench_quanta_4096_8192_1_per_class_class_0_share_permille,332
txs_engine,bench_quanta_4096_8192_1_per_class_class_1_bytes,342016
txs_engine,bench_quanta_4096_8192_1_per_class_class_1_expected_permille,666
txs_engine,bench_quanta_4096_8192_1_per_class_class_1_share_permille,668
txs_engine,bench_quanta_4096_8192_1_per_class_engine,0
txs_engine,bench_quanta_4096_8192_8_per_class_bytes_per_kcycle,256000
txs_engine,bench_quanta_4096_8192_8_per_class_class_0_bytes,169472
txs_engine,bench_quanta_4096_8192_8_per_class_class_0_expected_permille,333
txs_engine,bench_quanta_4096_8192_8_per_class_class_0_share_permille,331
txs_engine,bench_quanta_4096_8192_8_per_class_class_1_bytes,342528
txs_engine,bench_quanta_4096_8192_8_per_class_class_1_expected_permille,666
txs_engine,bench_quanta_4096_8192_8_per_class_class_1_share_permille,669
txs_engine,bench_quanta_4096_8192_8_per_class_engine,1
txs_engine,bench_rate_limited_engine_grants_per_kcycle,975
txs_engine,bench_rate_limited_full_destination_grants_per_kcycle,736
txs_engine,bench_rate_limited_marked_bound,445536
txs_engine,bench_rate_limited_marked_bytes,244736
txs_engine,bench_rate_limited_reference_grants_per_kcycle,1000
txs_engine,bench_rear_context_deep_grants,316
txs_engine,bench_rear_context_deep_longest_wait_cycles,15
txs_engine,bench_rear_context_deep_wait_bound,25
txs_engine,bench_rear_context_engine,1
txs_engine,bench_rear_context_engine_grants_per_kcycle,1000
txs_engine,bench_rear_context_short_grants,1184
txs_engine,bench_return_to_grant_fewest_cycles,7
txs_engine,bench_return_to_grant_most_cycles,7
txs_engine,bench_revisit_max_cycles,424
txs_engine,bench_short_queues_class_0_longest_idle_cycles,0
txs_engine,bench_short_queues_class_1_longest_idle_cycles,0
txs_engine,bench_short_queues_class_2_longest_idle_cycles,0
txs_engine,bench_short_queues_class_3_longest_idle_cycles,0
txs_engine,bench_short_queues_engine,2
txs_engine,bench_short_queues_grants_per_kcycle,1000
txs_engine,bench_short_queues_longest_idle_cycles,0
txs_engine,bench_short_queues_short_grants,36
txs_engine,bench_short_same_class_deep_bytes_left,727808
txs_engine,bench_short_same_class_deep_grants,1900
txs_engine,bench_short_same_class_engine,2
txs_engine,bench_short_same_class_fewest_grants_per_kcycle,1000
txs_engine,bench_short_same_class_longest_idle_cycles,0
txs_engine,bench_short_same_class_short_grants,100
txs_engine,bench_short_same_class_window_1_grants,1000
txs_engine,bench_short_same_class_window_2_grants,1000
txs_engine,bench_single_mark_fall_bound,118528
txs_engine,bench_single_mark_fall_bytes,60928
txs_engine,bench_single_mark_recovery_cycles,2880
txs_engine,bench_single_record_nominations_per_kcycle,1000
txs_engine,bench_started_in_core_reset,13
txs_engine,bench_starved_class_beside_grants_per_kcycle,4000
txs_engine,bench_trial_0_return_to_grant_cycles,7
txs_engine,bench_trial_10_return_to_grant_cycles,7
txs_engine,bench_trial_11_return_to_grant_cycles,7
txs_engine,bench_trial_1_return_to_grant_cycles,7
txs_engine,bench_trial_2_return_to_grant_cycles,7
txs_engine,bench_trial_3_return_to_grant_cycles,7
txs_engine,bench_trial_4_return_to_grant_cycles,7
txs_engine,bench_trial_5_return_to_grant_cycles,7
txs_engine,bench_trial_6_return_to_grant_cycles,7
txs_engine,bench_trial_7_return_to_grant_cycles,7
txs_engine,bench_trial_8_return_to_grant_cycles,7
txs_engine,bench_trial_9_return_to_grant_cycles,7
txs_engine,bench_turn_256_every_20_class_0_bytes_left,57344
txs_engine,bench_turn_256_every_20_class_0_grants,949
txs_engine,bench_turn_256_every_20_class_1_grants,51
txs_engine,bench_turn_256_every_20_engine,1
txs_engine,bench_turn_256_every_20_engine_grants_per_kcycle,1000
txs_engine,bench_turn_256_every_40_class_0_bytes_left,48640
txs_engine,bench_turn_256_every_40_class_0_grants,975
txs_engine,bench_turn_256_every_40_class_1_grants,25
txs_engine,bench_turn_256_every_40_engine,1
txs_engine,bench_turn_256_every_40_engine_grants_per_kcycle,1000
txs_engine,bench_turn_512_every_20_class_0_bytes_left,75008
txs_engine,bench_turn_512_every_20_class_0_grants,898
txs_engine,bench_turn_512_every_20_class_1_grants,102
txs_engine,bench_turn_512_every_20_engine,3
txs_engine,bench_turn_512_every_20_engine_grants_per_kcycle,1000
txs_engine,bench_window_end_ns,29927
txs_engine,bench_window_start_ns,25483
txs_engine,bench_writes_driven_in_apb_reset,4
txs_engine,cell_area_um2,8331.8
txs_engine,core_area_um2,11905.4
txs_engine,die_area_um2,12124.7
txs_engine,excepted_endpoints,0
txs_engine,exceptions,1
txs_engine,hold_slack_ns,0.006316
txs_engine,period_ns,1.111
txs_engine,power_mw,78.7329
txs_engine,setup_slack_ns,0.017103
txs_engine,synth_cells,50100
txs_engine,timed_endpoints,42674
txs_engine,wire_length_um,321710
txs_top,bench_apb_transfer_ns,50
txs_top,bench_apb_transfers_started_in_core_reset,5
txs_top,bench_blocked_behind_first_grants,138
txs_top,bench_blocked_behind_longest_wait_cycles,29
txs_top,bench_blocked_behind_third_grants,141
txs_top,bench_blocked_front_first_grants,0
txs_top,bench_blocked_front_longest_wait_cycles,29
txs_top,bench_blocked_front_third_grants,141
txs_top,bench_blocked_head_other_grants_per_kcycle,1000
txs_top,bench_burst_fall_bound,90176
txs_top,bench_burst_fall_bytes,13312
txs_top,bench_burst_recovery_bound,13312
txs_top,bench_burst_recovery_cycles,3648
txs_top,bench_busy_bank_enqueue_to_grant_cycles,45
txs_top,bench_class_share_0_bytes_per_kcycle,256000
txs_top,bench_class_share_0_class_0_bytes,31744
txs_top,bench_class_share_0_class_1_bytes,124160
txs_top,bench_class_share_0_class_2_bytes,324352
txs_top,bench_class_share_0_class_3_bytes,31744
txs_top,bench_class_share_1_bytes_per_kcycle,256000
txs_top,bench_class_share_1_class_0_bytes,323072
txs_top,bench_class_share_1_class_1_bytes,32000
txs_top,bench_class_share_1_class_2_bytes,32000
txs_top,bench_class_share_1_class_3_bytes,124928
txs_top,bench_clear_cycles,258
txs_top,bench_colliding_sublinks_grants_per_kcycle,4000
txs_top,bench_cut_by_apb_reset_abandoned,46
txs_top,bench_cut_by_core_reset_completed,35
txs_top,bench_cut_by_core_reset_completed_after_reset_fell,30
txs_top,bench_cut_by_core_reset_pslverr,29
txs_top,bench_cut_slots_after_reset_drain_cycles,272
txs_top,bench_cycles,34016
txs_top,bench_deep_behind_blocked_blocked_grants,0
txs_top,bench_deep_behind_blocked_class,3
txs_top,bench_deep_behind_blocked_deep_bytes_left,844800
txs_top,bench_deep_behind_blocked_engine,2
txs_top,bench_deep_behind_blocked_engine_grants,1496
txs_top,bench_deep_behind_blocked_engine_grants_per_kcycle,997
txs_top,bench_deep_behind_blocked_longest_idle_cycles,1
txs_top,bench_deep_behind_blocked_short_grants,49
txs_top,bench_deep_behind_blocked_window_cycles,1500
txs_top,bench_deep_behind_crowd_class,1
txs_top,bench_deep_behind_crowd_covering_grants,610
txs_top,bench_deep_behind_crowd_deep_bytes_left,954368
txs_top,bench_deep_behind_crowd_engine,1
txs_top,bench_deep_behind_crowd_engine_grants,1854
txs_top,bench_deep_behind_crowd_engine_grants_per_kcycle,618
txs_top,bench_deep_behind_crowd_longest_idle_cycles,17
txs_top,bench_deep_behind_crowd_window_cycles,3000
txs_top,bench_deep_behind_limited_1_class,2
txs_top,bench_deep_behind_limited_1_deep_bytes_left,710656
txs_top,bench_deep_behind_limited_1_deep_grants,1940
txs_top,bench_deep_behind_limited_1_engine,3
txs_top,bench_deep_behind_limited_1_engine_grants,2000
txs_top,bench_deep_behind_limited_1_engine_grants_per_kcycle,1000
txs_top,bench_deep_behind_limited_1_longest_idle_cycles,0
txs_top,bench_deep_behind_limited_1_marked_bound,19072
txs_top,bench_deep_behind_limited_1_marked_fewest_bytes,15360
txs_top,bench_deep_behind_limited_1_marked_most_bytes,15360
txs_top,bench_deep_behind_limited_1_marked_rate,64
txs_top,bench_deep_behind_limited_1_window_cycles,2000
txs_top,bench_deep_behind_limited_24_class,2
txs_top,bench_deep_behind_limited_24_deep_bytes_left,1.10592e+06
txs_top,bench_deep_behind_limited_24_deep_grants,636
txs_top,bench_deep_behind_limited_24_engine,0
txs_top,bench_deep_behind_limited_24_engine_grants,2000
txs_top,bench_deep_behind_limited_24_engine_grants_per_kcycle,1000
txs_top,bench_deep_behind_limited_24_longest_idle_cycles,0
txs_top,bench_deep_behind_limited_24_marked_bound,19072
txs_top,bench_deep_behind_limited_24_marked_fewest_bytes,12288
txs_top,bench_deep_behind_limited_24_marked_most_bytes,16384
txs_top,bench_deep_behind_limited_24_marked_rate,64
txs_top,bench_deep_behind_limited_24_window_cycles,2000
txs_top,bench_deep_behind_limited_4_class,0
txs_top,bench_deep_behind_limited_4_deep_bytes_left,764928
txs_top,bench_deep_behind_limited_4_deep_grants,1764
txs_top,bench_deep_behind_limited_4_engine,0
txs_top,bench_deep_behind_limited_4_engine_grants,2000
txs_top,bench_deep_behind_limited_4_engine_grants_per_kcycle,1000
txs_top,bench_deep_behind_limited_4_longest_idle_cycles,0
txs_top,bench_deep_behind_limited_4_marked_bound,19072
txs_top,bench_deep_behind_limited_4_marked_fewest_bytes,13312
txs_top,bench_deep_behind_limited_4_marked_most_bytes,16384
txs_top,bench_deep_behind_limited_4_marked_rate,64
txs_top,bench_deep_behind_limited_4_window_cycles,2000
txs_top,bench_deep_behind_limited_8_class,1
txs_top,bench_deep_behind_limited_8_deep_bytes_left,828928
txs_top,bench_deep_behind_limited_8_deep_grants,1562
txs_top,bench_deep_behind_limited_8_engine,1
txs_top,bench_deep_behind_limited_8_engine_grants,2000
txs_top,bench_deep_behind_limited_8_engine_grants_per_kcycle,1000
txs_top,bench_deep_behind_limited_8_longest_idle_cycles,0
txs_top,bench_deep_behind_limited_8_marked_bound,19072
txs_top,bench_deep_behind_limited_8_marked_fewest_bytes,11264
txs_top,bench_deep_behind_limited_8_marked_most_bytes,16896
txs_top,bench_deep_behind_limited_8_marked_rate,64
txs_top,bench_deep_behind_limited_8_window_cycles,2000
txs_top,bench_deep_behind_outage_class,1
txs_top,bench_deep_behind_outage_covering_grants,83
txs_top,bench_deep_behind_outage_deep_bytes_left,514560
txs_top,bench_deep_behind_outage_engine,0
txs_top,bench_deep_behind_outage_engine_grants,2813
txs_top,bench_deep_behind_outage_engine_grants_per_kcycle,937
txs_top,bench_deep_behind_outage_longest_idle_cycles,3
txs_top,bench_deep_behind_outage_pauses_over_7_cycles,0
txs_top,bench_deep_behind_outage_window_cycles,3000
txs_top,bench_deep_turns_engine_0_grants_per_kcycle,1000
txs_top,bench_deep_turns_engine_0_marked_bound,26560
txs_top,bench_deep_turns_engine_0_marked_bytes,16384
txs_top,bench_deep_turns_engine_0_slot_23_grants,1004
txs_top,bench_deep_turns_engine_0_slot_23_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_0_slot_24_grants,956
txs_top,bench_deep_turns_engine_0_slot_24_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_0_slot_25_grants,976
txs_top,bench_deep_turns_engine_0_slot_25_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_1_grants_per_kcycle,1000
txs_top,bench_deep_turns_engine_1_marked_bound,26560
txs_top,bench_deep_turns_engine_1_marked_bytes,18432
txs_top,bench_deep_turns_engine_1_slot_23_grants,996
txs_top,bench_deep_turns_engine_1_slot_23_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_1_slot_24_grants,964
txs_top,bench_deep_turns_engine_1_slot_24_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_1_slot_25_grants,968
txs_top,bench_deep_turns_engine_1_slot_25_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_2_grants_per_kcycle,1000
txs_top,bench_deep_turns_engine_2_marked_bound,26560
txs_top,bench_deep_turns_engine_2_marked_bytes,16384
txs_top,bench_deep_turns_engine_2_slot_23_grants,1000
txs_top,bench_deep_turns_engine_2_slot_23_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_2_slot_24_grants,960
txs_top,bench_deep_turns_engine_2_slot_24_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_2_slot_25_grants,976
txs_top,bench_deep_turns_engine_2_slot_25_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_3_grants_per_kcycle,1000
txs_top,bench_deep_turns_engine_3_marked_bound,26560
txs_top,bench_deep_turns_engine_3_marked_bytes,17408
txs_top,bench_deep_turns_engine_3_slot_23_grants,1000
txs_top,bench_deep_turns_engine_3_slot_23_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_3_slot_24_grants,964
txs_top,bench_deep_turns_engine_3_slot_24_longest_wait_cycles,12
txs_top,bench_deep_turns_engine_3_slot_25_grants,968
txs_top,bench_deep_turns_engine_3_slot_25_longest_wait_cycles,12
txs_top,bench_engine_0_every_word_marks_per_kcycle,1000
txs_top,bench_engine_0_idle_revisit_max_cycles,128
txs_top,bench_engine_0_one_bank_enq_per_kcycle,727
txs_top,bench_engine_0_saturated_revisit_max_cycles,608
txs_top,bench_engine_0_wrapped_sublink_grants_per_kcycle,4000
txs_top,bench_engine_1_every_word_marks_per_kcycle,1000
txs_top,bench_engine_1_idle_revisit_max_cycles,128
txs_top,bench_engine_1_one_bank_enq_per_kcycle,727
txs_top,bench_engine_1_saturated_revisit_max_cycles,608
txs_top,bench_engine_1_wrapped_sublink_grants_per_kcycle,4000
txs_top,bench_engine_2_every_word_marks_per_kcycle,1000
txs_top,bench_engine_2_idle_revisit_max_cycles,128
txs_top,bench_engine_2_one_bank_enq_per_kcycle,726
txs_top,bench_engine_2_saturated_revisit_max_cycles,608
txs_top,bench_engine_2_wrapped_sublink_grants_per_kcycle,4000
txs_top,bench_engine_3_every_word_marks_per_kcycle,1000
txs_top,bench_engine_3_idle_revisit_max_cycles,128
txs_top,bench_engine_3_one_bank_enq_per_kcycle,728
txs_top,bench_engine_3_saturated_revisit_max_cycles,608
txs_top,bench_engine_3_wrapped_sublink_grants_per_kcycle,4000
txs_top,bench_enq_per_kcycle,1000
txs_top,bench_enq_per_kcycle_beside_full_queue,1000
txs_top,bench_enq_per_kcycle_credit_withheld,1000
txs_top,bench_enq_per_kcycle_filling,1000
txs_top,bench_enq_per_kcycle_table_writes,994
txs_top,bench_enq_per_kcycle_two_queues_beside_full_queue,1000
txs_top,bench_enq_stall_cycles,500
txs_top,bench_enq_stall_release_cycles,150
txs_top,bench_fed_deep_queue_deep_bytes_left,93184
txs_top,bench_fed_deep_queue_deep_grants,2849
txs_top,bench_fed_deep_queue_engine,1
txs_top,bench_fed_deep_queue_fewest_grants_per_kcycle,1000
txs_top,bench_fed_deep_queue_longest_idle_cycles,0
txs_top,bench_fed_deep_queue_short_grants,151
txs_top,bench_fed_deep_queue_window_1_grants,1000
txs_top,bench_fed_deep_queue_window_2_grants,1000
txs_top,bench_fed_deep_queue_window_3_grants,1000
txs_top,bench_four_flit_alone_drain_bound,32
txs_top,bench_four_flit_alone_drain_cycles,0
txs_top,bench_four_flit_drain_cycles,8384
txs_top,bench_four_flit_engine1_granted,64
txs_top,bench_four_flit_engine1_offers,340
txs_top,bench_four_flit_longest_wait_cycles,808
txs_top,bench_four_flit_one_flit_grants,967
txs_top,bench_four_flit_other_engine_grants,58
txs_top,bench_four_flit_same_engine_grants,60
txs_top,bench_four_flit_stopped_shared_cycles,0
txs_top,bench_four_grant_cycles_per_kcycle,1000
txs_top,bench_full_queue_release_cycles,621
txs_top,bench_grants_per_kcycle,4000
txs_top,bench_kept_front_engine,2
txs_top,bench_kept_front_marked_bound,35072
txs_top,bench_kept_front_marked_bytes,30208
txs_top,bench_kept_front_marked_bytes_window_1,8192
txs_top,bench_kept_front_marked_bytes_window_2,5632
txs_top,bench_kept_front_marked_bytes_window_3,8192
txs_top,bench_kept_front_marked_bytes_window_4,8192
txs_top,bench_kept_front_marked_kcycle_bound,11072
txs_top,bench_kept_front_marked_most_bytes_per_kcycle,8192
txs_top,bench_kept_front_marked_rate,64
txs_top,bench_kept_front_unmarked_grants_per_kcycle,970
txs_top,bench_kept_without_credit_deep_grants,1694
txs_top,bench_kept_without_credit_engine,2
txs_top,bench_kept_without_credit_other_grants,94
txs_top,bench_kept_without_credit_other_longest_wait_cycles,50
txs_top,bench_kept_without_credit_other_wait_bound,51
txs_top,bench_kept_without_credit_sublink_3_grants,12
txs_top,bench_lane_1_marked_every_cycle_bytes,0
txs_top,bench_lone_destination_bytes_per_kcycle,256000
txs_top,bench_mark_lane_revisit_max_cycles,421
txs_top,bench_mark_stall_cycles,1145
txs_top,bench_marked_every_cycle_bound,41472
txs_top,bench_marked_every_cycle_bytes,0
txs_top,bench_marked_every_cycle_mark_ops,1644
txs_top,bench_marked_rate,115
txs_top,bench_marked_rate_expected_bytes,172500
txs_top,bench_marked_rate_slot_1_bytes,172032
txs_top,bench_marked_rate_slot_4_bytes,171008
txs_top,bench_marks_per_kcycle,1000
txs_top,bench_marks_per_kcycle_table_writes,998
txs_top,bench_next_queue_class_0_first_grants,188
txs_top,bench_next_queue_class_0_longest_wait_cycles,28
txs_top,bench_next_queue_class_0_second_grants,188
txs_top,bench_next_queue_class_1_first_grants,188
txs_top,bench_next_queue_class_1_longest_wait_cycles,28
txs_top,bench_next_queue_class_1_second_grants,188
txs_top,bench_next_queue_class_2_first_grants,188
txs_top,bench_next_queue_class_2_longest_wait_cycles,28
txs_top,bench_next_queue_class_2_second_grants,188
txs_top,bench_next_queue_class_3_first_grants,184
txs_top,bench_next_queue_class_3_longest_wait_cycles,28
txs_top,bench_next_queue_class_3_second_grants,188
txs_top,bench_next_queue_engine,1
txs_top,bench_nominations_per_kcycle,1000
txs_top,bench_one_class_enq_per_kcycle,1000
txs_top,bench_one_class_nominations_per_kcycle,1000
txs_top,bench_one_slot_marks_nominations_per_kcycle,1000
txs_top,bench_one_slot_marks_revisit_max_cycles,514
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_bytes,72704
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_0_share_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_bytes,73472
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_1_share_permille,143
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_bytes,73728
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_2_share_permille,144
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_bytes,292096
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_expected_permille,571
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_class_3_share_permille,570
txs_top,bench_quanta_1024_1024_1024_4096_1_per_class_engine,0
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_bytes,73728
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_0_share_permille,144
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_bytes,73728
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_1_share_permille,144
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_bytes,73472
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_expected_permille,142
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_2_share_permille,143
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_bytes,291072
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_expected_permille,571
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_class_3_share_permille,568
txs_top,bench_quanta_1024_1024_1024_4096_8_per_class_engine,1
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_bytes,128000
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_0_share_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_bytes,126976
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_1_share_permille,248
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_bytes,128000
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_2_share_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_bytes,129024
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_class_3_share_permille,252
txs_top,bench_quanta_2048_2048_2048_2048_1_per_class_engine,2
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_bytes,127232
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_0_share_permille,248
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_bytes,126976
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_1_share_permille,248
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_bytes,128768
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_2_share_permille,251
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_bytes,129024
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_expected_permille,250
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_class_3_share_permille,252
txs_top,bench_quanta_2048_2048_2048_2048_8_per_class_engine,3
txs_top,bench_quanta_4096_8192_1_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_4096_8192_1_per_class_class_0_bytes,169984
txs_top,bench_quanta_4096_8192_1_per_class_class_0_expected_permille,333
txs_top,bench_quanta_4096_8192_1_per_class_class_0_share_permille,332
txs_top,bench_quanta_4096_8192_1_per_class_class_1_bytes,342016
txs_top,bench_quanta_4096_8192_1_per_class_class_1_expected_permille,666
txs_top,bench_quanta_4096_8192_1_per_class_class_1_share_permille,668
txs_top,bench_quanta_4096_8192_1_per_class_engine,0
txs_top,bench_quanta_4096_8192_8_per_class_bytes_per_kcycle,256000
txs_top,bench_quanta_4096_8192_8_per_class_class_0_bytes,169472
txs_top,bench_quanta_4096_8192_8_per_class_class_0_expected_permille,333
txs_top,bench_quanta_4096_8192_8_per_class_class_0_share_permille,331
txs_top,bench_quanta_4096_8192_8_per_class_class_1_bytes,342528
txs_top,bench_quanta_4096_8192_8_per_class_class_1_expected_permille,666
txs_top,bench_quanta_4096_8192_8_per_class_class_1_share_permille,669
txs_top,bench_quanta_4096_8192_8_per_class_engine,1
txs_top,bench_rate_limited_engine_grants_per_kcycle,975
txs_top,bench_rate_limited_full_destination_grants_per_kcycle,736
txs_top,bench_rate_limited_marked_bound,445536
txs_top,bench_rate_limited_marked_bytes,244736
txs_top,bench_rate_limited_reference_grants_per_kcycle,1000
txs_top,bench_rear_context_deep_grants,316
txs_top,bench_rear_context_deep_longest_wait_cycles,15
txs_top,bench_rear_context_deep_wait_bound,25
txs_top,bench_rear_context_engine,1
txs_top,bench_rear_context_engine_grants_per_kcycle,1000
txs_top,bench_rear_context_short_grants,1184
txs_top,bench_return_to_grant_fewest_cycles,7
txs_top,bench_return_to_grant_most_cycles,7
txs_top,bench_revisit_max_cycles,424
txs_top,bench_short_queues_class_0_longest_idle_cycles,0
txs_top,bench_short_queues_class_1_longest_idle_cycles,0
txs_top,bench_short_queues_class_2_longest_idle_cycles,0
txs_top,bench_short_queues_class_3_longest_idle_cycles,0
txs_top,bench_short_queues_engine,2
txs_top,bench_short_queues_grants_per_kcycle,1000
txs_top,bench_short_queues_longest_idle_cycles,0
txs_top,bench_short_queues_short_grants,36
txs_top,bench_short_same_class_deep_bytes_left,727808
txs_top,bench_short_same_class_deep_grants,1900
txs_top,bench_short_same_class_engine,2
txs_top,bench_short_same_class_fewest_grants_per_kcycle,1000
txs_top,bench_short_same_class_longest_idle_cycles,0
txs_top,bench_short_same_class_short_grants,100
txs_top,bench_short_same_class_window_1_grants,1000
txs_top,bench_short_same_class_window_2_grants,1000
txs_top,bench_single_mark_fall_bound,118528
txs_top,bench_single_mark_fall_bytes,60928
txs_top,bench_single_mark_recovery_cycles,2880
txs_top,bench_single_record_nominations_per_kcycle,1000
txs_top,bench_started_in_core_reset,13
txs_top,bench_starved_class_beside_grants_per_kcycle,4000
txs_top,bench_trial_0_return_to_grant_cycles,7
txs_top,bench_trial_10_return_to_grant_cycles,7
txs_top,bench_trial_11_return_to_grant_cycles,7
txs_top,bench_trial_1_return_to_grant_cycles,7
txs_top,bench_trial_2_return_to_grant_cycles,7
txs_top,bench_trial_3_return_to_grant_cycles,7
txs_top,bench_trial_4_return_to_grant_cycles,7
txs_top,bench_trial_5_return_to_grant_cycles,7
txs_top,bench_trial_6_return_to_grant_cycles,7
txs_top,bench_trial_7_return_to_grant_cycles,7
txs_top,bench_trial_8_return_to_grant_cycles,7
txs_top,bench_trial_9_return_to_grant_cycles,7
txs_top,bench_turn_256_every_20_class_0_bytes_left,57344
txs_top,bench_turn_256_every_20_class_0_grants,949
txs_top,bench_turn_256_every_20_class_1_grants,51
txs_top,bench_turn_256_every_20_engine,1
txs_top,bench_turn_256_every_20_engine_grants_per_kcycle,1000
txs_top,bench_turn_256_every_40_class_0_bytes_left,48640
txs_top,bench_turn_256_every_40_class_0_grants,975
txs_top,bench_turn_256_every_40_class_1_grants,25
txs_top,bench_turn_256_every_40_engine,1
txs_top,bench_turn_256_every_40_engine_grants_per_kcycle,1000
txs_top,bench_turn_512_every_20_class_0_bytes_left,75008
txs_top,bench_turn_512_every_20_class_0_grants,898
txs_top,bench_turn_512_every_20_class_1_grants,102
txs_top,bench_turn_512_every_20_engine,3
txs_top,bench_turn_512_every_20_engine_grants_per_kcycle,1000
txs_top,bench_window_end_ns,29927
txs_top,bench_window_start_ns,25483
txs_top,bench_writes_driven_in_apb_reset,4
txs_top,cell_area_um2,2343.92
txs_top,core_area_um2,74995.8
txs_top,die_area_um2,75582.7
txs_top,die_width_over_height,2
txs_top,excepted_endpoints,324
txs_top,exceptions,9
txs_top,hold_slack_ns,0.009726
txs_top,max_delays_ns,1.111
txs_top,period_ns,1.111
txs_top,power_mw,332.819
txs_top,setup_slack_ns,0.032263
txs_top,synth_cells,9559
txs_top,timed_endpoints,8652
txs_top,wire_length_um,224500
