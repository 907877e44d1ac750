Run table
=========

Each row is one run that decided something. Slacks are at the slow corner unless marked, in ps; the commit is the
one whose files made the run.

.. list-table::
   :header-rows: 1
   :widths: 6 12 18 9 9 9 9 10 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 0058bc6
     - synthesis, 8 banks
     - -124 (estimate)
     - --
     - --
     - --
     - --
     - 25,771.6
     - 01_first_synthesis.rst
   * - 02
     - c0d2ab1
     - detailed placement, 7 banks
     - -2.6
     - -2.6
     - -7.2 (before repair)
     - 0
     - --
     - 26,063
     - 02_placement.rst
   * - 03
     - 045259a
     - testbench, 7 banks
     - --
     - --
     - --
     - --
     - --
     - --
     - 03_bench.rst
   * - 04
     - 073480f
     - detailed route, final views, whole sign-off
     - +20.7 (route), sign-off setup met
     - 0
     - -4.9 at FF (sign-off)
     - 0
     - 274 (router)
     - 24,474 movable
     - 04_05_first_route.rst
   * - 05
     - not committed
     - detailed route (QS moved), placement
     - +20.7
     - 0
     - -0.8 at FF
     - 0
     - 994 (router)
     - --
     - 04_05_first_route.rst
   * - 06
     - befa931
     - final views; sign-off slack, electrical and parasitics
     - +18.1 (route), +31.9 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0
     - 0 (router)
     - 29,726
     - 06_08_route_closure.rst
   * - 07
     - 9d675c8
     - routing ECO
     - +31.2 (route)
     - 0
     - +18.0 at FF (route)
     - 0
     - 0 (router)
     - --
     - 06_08_route_closure.rst
   * - 08
     - afcdeed
     - final views, hand-off views, whole sign-off
     - +32.1 (route)
     - 0
     - +17.8 at FF (route)
     - 0
     - 0 (router)
     - 29,697
     - 06_08_route_closure.rst
   * - 09
     - 28b9ec6
     - final views, hand-off views, whole sign-off (not ended)
     - +29.5 (route), +39.6 (sign-off)
     - 0
     - +12.5 at FF (sign-off)
     - 0
     - 0 (router)
     - 31,305
     - 09_frozen_rtl.rst
   * - 10
     - c3818a5
     - final views, hand-off views; whole sign-off, SIGNOFF OPEN (mutants)
     - +27.6 (route), +34.9 (sign-off)
     - 0
     - +13.3 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 31,448
     - 10_bench_passes.rst, 10_whole_signoff.rst
   * - 11
     - 54dc31e
     - final views; clock cells clear of the M5 straps
     - +30.0 (final)
     - 0
     - +16.0 at FF (final)
     - 0
     - 0 (router)
     - 31,535
     - 11_trunk_layers.rst
   * - 12
     - 6e08dd3
     - final views, hand-off views; arbiter fixes
     - -27.0 (placed), +22.6 (final)
     - 0
     - +17.3 at FF (final)
     - 0
     - 0 (router)
     - 31,313
     - 12_arbiter_fix.rst
   * - 13
     - 6afcb3d
     - final views, hand-off views; stray trunk wire blocked in the ECO; whole sign-off, SIGNOFF PASS
     - +22.6 (final), +32.5 (sign-off)
     - 0
     - +15.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 31,313
     - 13_trunk_zero.rst, 13_whole_signoff_pass.rst
   * - 14
     - a2dfcb8 (not kept; RTL of 60909c7)
     - final views; bank and arbiter fixes for the last two bench misses
     - -38.5 (placed), +14.7 (final)
     - 0
     - +14.6 at FF (final)
     - 0
     - 0 (router)
     - 32,093
     - 14_bank_arbiter_fixes.rst
   * - 15
     - b4a934c
     - final views of the fixed RTL from committed files, the same DEF and netlist as run 14; whole sign-off,
       SIGNOFF OPEN on one failing bench entry
     - +14.7 (final), +21.5 (sign-off)
     - 0
     - +16.0 at FF (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 32,093
     - 15_fixed_rtl_layout.rst, 15_whole_signoff.rst
   * - 16
     - a25c7bf
     - final views of the RTL with the review fixes S1, S2, S3 and S5 (b) and the dwrr_banks scheduler fix
     - +1.7 (placed), +23.3 (final)
     - 0
     - +16.4 at FF (final)
     - 0
     - 0 (router)
     - 32,668
     - 16_review_fixes_layout.rst
   * - 17
     - e56634e
     - final views of the RTL with the post pickup at a head load
     - -21.0 (placed), +21.2 (final)
     - 0
     - +17.8 at FF (final)
     - 0
     - 0 (router)
     - 32,770
     - 17_post_pickup_layout.rst
   * - 18
     - ce8662d
     - final views of the RTL with the deficits kept for returned words and the held-aside queues
     - -14.2 (placed), +15.7 (final)
     - 0
     - +16.0 at FF (final)
     - 0
     - 0 (router)
     - 33,527
     - 18_returned_deficit_layout.rst
   * - 19a
     - 5127e07
     - stopped at the gate after global routing (setup -28.3 ps against -25 ps), with one macro tap a bank
     - -98.4 (placed), -28.3 (global route)
     - -855 (global route)
     - +15.4 (global route)
     - 0
     - not routed
     - 34,712
     - 19_walk_beside_layout.rst
   * - 19
     - 0955aaf
     - final views of the walk beside the drain, with a read-clock tap in each bank
     - -98.4 (placed), +14.3 (final)
     - 0
     - +13.7 at FF (final)
     - 0
     - 0 (router)
     - 34,891
     - 19_walk_beside_layout.rst
   * - 20
     - 9cbde35
     - final views of the walk beside the drain with the held-aside, round-hold and noted-tail fixes
     - -69.8 (placed), +14.0 (final)
     - 0
     - +15.5 at FF (final)
     - 0
     - 0 (router)
     - 35,378
     - 20_held_aside_fixes_layout.rst
   * - 21
     - 78bca77
     - final views of the RTL with the size field, the index on the word bus and the smaller write buffer
     - +12.7 (placed), +16.4 (final)
     - 0
     - +15.7 at FF (final)
     - 0
     - 0 (router)
     - 32,033
     - 21_area_recovery_layout.rst
   * - 22
     - 850938b
     - final views of the RTL with the visit end that gives way once to another class's
     - -22.7 (placed), +19.7 (final)
     - 0
     - +16.4 at FF (final)
     - 0
     - 0 (router)
     - 32,072
     - 22_visit_end_fix_layout.rst
   * - 23
     - 96d9fee
     - final views of the bank fixes of the fourth review, from an empty build
     - -60.6 (placed), +20.2 (final), +33.1 (sign-off slack check)
     - 0
     - +13.9 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 31,954
     - 23_bank_fixes_layout.rst
   * - 24
     - a9adef6
     - final views of the round and join fixes; sign-off size count 150,760, over the limit
     - -60.0 (placed), +23.9 (final), +30.3 (sign-off slack check)
     - 0
     - +14.7 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 32,171
     - 24_round_fixes_layout.rst
   * - 25
     - b841d45
     - final views of the arbiter rewrite; insertion delay 357.0 ps at SS, over the limit
     - -41.1 (placed), +28.8 (final)
     - 0
     - +17.8 at FF (final)
     - 0
     - 0 (router)
     - 32,304
     - 25_size_rewrite_layout.rst
   * - 26
     - 1777804
     - final views with the gated trees balanced; insertion delay 302.9 ps at SS; whole sign-off run killed
       for lack of memory after 107 minutes, every ended check passed but bench, coverage, mutants, gatesim
     - -41.1 (placed), +29.8 (final), +40.9 (sign-off slack check)
     - 0
     - +15.2 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 32,147
     - 26_balanced_gated_trees.rst
   * - 27
     - 549ee3c
     - final views of the fixes of a bank alone (T-2)
     - -38.3 (placed), +27.2 (final), +34.5 (sign-off slack check)
     - 0
     - +12.3 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 32,094
     - 27_lone_bank_fixes_layout.rst
   * - 28
     - 57fa560
     - final views of the write-room holds (T-6, T-7); every bench run passes in the simulator
     - -102.3 (placed), +30.7 (final), +38.4 (sign-off slack check)
     - 0
     - +11.5 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 32,080
     - 28_write_room_holds_layout.rst
   * - 29
     - 51377bb
     - final views of the kept-queue fix (T-9)
     - -45.8 (placed), +21.6 (final), +32.5 (sign-off slack check)
     - 0
     - +17.0 at FF (sign-off slack check)
     - 0
     - 0 (router)
     - 32,058
     - 29_kept_queue_fix_layout.rst
   * - 30
     - b7af59f
     - final views with the full trunk count (RTL of run 29)
     - +22.4 (final)
     - 0
     - +18.1 at FF (final)
     - 0
     - 0 (router)
     - 32,058
     - 30_trunk_access_count.rst
   * - 31
     - e2bf1a1
     - final views of the fault fixes T-8, T-10 to T-14 and T-16 to T-18, synthesis at the highest effort
     - -70.8 (placed), +22.9 (final)
     - 0
     - +16.6 at FF (final)
     - 0
     - 0 (router)
     - 31,604
     - 31_fault_fixes_layout.rst
   * - 31
     - e274d72
     - whole sign-off run on run 31's views (did not end: routing check running after 4 h 23 min)
     - +31.3 (sign-off)
     - 0
     - +15.5 at FF (sign-off)
     - 0
     - 3 of 3 DRC items passed
     - 31,604
     - 31_whole_signoff.rst
   * - 32
     - 6f00149
     - final views of the class change fix T-15 (run 31's flow)
     - -18.3 (placed), +20.1 (final)
     - 0
     - +15.6 at FF (final)
     - 0
     - 0 (router)
     - 32,705
     - 32_class_change_layout.rst
   * - 32
     - 6f00149
     - whole sign-off run on run 32's views: SIGNOFF PASS
     - +30.2 (sign-off)
     - 0
     - +14.5 at FF (sign-off)
     - 0
     - 3 of 3 DRC items passed
     - 32,705
     - 32_whole_signoff.rst
   * - 33
     - bbe86e4
     - final views of the counted round note T-19 and the second class record T-15 (run 32's flow)
     - -47.8 (placed), +24.6 (final)
     - 0
     - +8.6 at FF (final)
     - 0
     - 0 (router)
     - 32,933
     - 33_round_note_layout.rst
   * - 33
     - 4ba1cbd
     - sign-off slack, corners, electrical and parasitics checks alone on run 33's views: PASS
     - +28.8 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - 0
     - --
     - 32,933
     - 33_round_note_layout.rst
   * - 34
     - 945cf75
     - final views of the class records in PK T-15, the oldest post's age T-16, resume busy T-17 and the return order T-20, with the size rewrites (run 32's flow)
     - -30.5 (placed), +21.8 (final)
     - 0
     - +14.8 at FF (final)
     - 0
     - 0 (router)
     - 32,773
     - 34_bank_fixes_layout.rst
   * - 34
     - 945cf75
     - sign-off slack, corners, electrical and parasitics checks alone on run 34's views: PASS; bench, coverage and mutants alone: PASS
     - +27.9 (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - 0
     - --
     - 32,773
     - 34_bank_fixes_layout.rst
   * - 34
     - 945cf75
     - whole sign-off run, stopped by the kernel for lack of memory after 42 minutes; the nine checks that ended passed
     - --
     - --
     - --
     - --
     - --
     - 32,773
     - 34_bank_fixes_layout.rst
   * - 35
     - b8d5436
     - final views of the take-back marks T-20, the two post ages T-16, the presented word in resume busy T-17 and the granted-count class records T-15 (run 32's flow)
     - -5.4 (placed), +19.7 (final)
     - 0
     - +17.8 at FF (final)
     - 0
     - 0 (router)
     - 31,755
     - 35_take_back_marks_layout.rst
   * - 35
     - b8d5436
     - sign-off slack, corners, electrical and parasitics checks alone on run 35's views: PASS
     - +30.3 (sign-off)
     - 0
     - +14.9 at FF (sign-off)
     - 0
     - --
     - 31,755
     - 35_take_back_marks_layout.rst
   * - 36
     - c42053b
     - final views of the LOAD ahead of another class's drain and walk steps T-21 (run 32's flow)
     - -70.7 (placed), +25.6 (final)
     - 0
     - +17.1 at FF (final)
     - 0
     - 0 (router)
     - 31,436
     - 36_load_priority_layout.rst
   * - 36
     - c42053b
     - sign-off slack, corners, electrical and parasitics checks alone on run 36's views: PASS; bench and coverage alone: PASS; mutants alone: 25 of 30 general, FAIL
     - +34.5 (sign-off)
     - 0
     - +15.8 at FF (sign-off)
     - 0
     - --
     - 31,436
     - 36_load_priority_layout.rst
   * - 36
     - d58711a
     - whole sign-off run on run 36's views, stopped after 2 h 12 min with 20 checks passed and the mutant check open
     - +34.5 (sign-off)
     - 0
     - +15.8 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 31,436
     - 36_whole_signoff.rst
   * - 37
     - 2e9a5b5
     - final views of the granted stamps of the class records T-15 (run 32's flow, ECO blockage on every low layer)
     - -7.1 (placed), +22.9 (final)
     - 0
     - +18.0 at FF (final)
     - 0
     - 0 (router)
     - 32,515
     - 37_granted_stamps_layout.rst
   * - 37
     - 49650c8
     - whole sign-off run on run 37's views: SIGNOFF PASS, 28 checks passed in both modes at SS, TT and FF
     - +28.5 (sign-off)
     - 0
     - +15.6 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 32,515
     - 37_whole_signoff.rst
   * - 38
     - d5f72e5
     - final views of the merged record scrub and take-back mends with run 37's flow; SLVT share 28.5%, over 28%
     - +22.6 (final)
     - 0
     - +17.0 at FF (final)
     - 0
     - 0 (router)
     - 33,128
     - 38_record_scrub_layout.rst
   * - 38
     - 778401a
     - final views of the RTL of 03c5cbb with the ECO stage's threshold recovery (SLVT 26.0%)
     - -48.7 (placed), +11.3 (final)
     - 0
     - +8.7 at FF (final)
     - 0
     - 0 (router)
     - 32,955
     - 38_record_scrub_layout.rst
   * - 38
     - b5685d6
     - final views of the RTL of 04330c4 (record of a visit ended by a post), the run 38 of the documents
     - -62.2 (placed), +18.3 (final)
     - 0
     - +17.0 at FF (final)
     - 0
     - 0 (router, after the ECO stage)
     - 33,578
     - 38_record_scrub_layout.rst
