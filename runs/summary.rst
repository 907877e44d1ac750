.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 151,758 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       149,923 without buffers and ties against its 150,000 and passes
     - 38
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 38
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -62.2 ps (5% of the period is 62.5 ps)
     - 38
   * - final worst setup slack (SS), flow
     - 0 or better
     - +18.3 ps
     - 38
   * - final worst hold slack (FF), flow
     - 0 or better
     - +17.0 ps
     - 38
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF (36 of 36 items of the slack check; +24.9 ps setup and +15.2 ps hold
       inside the block), by the slack check run alone on run 38; the whole run on run 37 gave +28.5 ps and
       +15.6 ps
     - 38 (slack check alone)
   * - router violations
     - 0
     - 0
     - 15 to 38
   * - clock skew over the registers
     - 80 ps or less
     - 38.1 ps at SS, 28.7 ps at FF
     - 38
   * - clock insertion delay
     - 350 ps or less
     - 302.9 ps at SS, 206.4 ps at FF
     - 38
   * - SLVT share
     - 28% or less
     - 26.0% of 195,280 cells on the final database (``make route-checks``, after the ECO stage's threshold
       recovery), 16.8% placed
     - 38
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 1,911 trunk nets, with 32,377 pin access pieces of 679.592 um exempt
     - 38
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 38
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 19 (held_aside_walk 280)
     - sign-off bench check on fe5b670
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 3, the worst of an offset sweep (the workload's own pauses 0 to 1)
     - sign-off bench check on fe5b670
   * - ``grant_idle_cycles``
     - 0
     - 0
     - sign-off bench check on fe5b670
   * - one grant a cycle while words are grantable in two or more banks
     - every cycle
     - missed while the rest of a class's round stands in one bank: up to two empty slots for each join into that
       bank, 70 for 40 joins 3 cycles apart, none for joins 19 or more cycles apart (lone_bank_joins), and up to one
       for each post that the bank takes for a queue on its lists, 175 for 272 posts in 733 cycles
       (emptying_grant_posts_slots); no slot is lost while its grants empty their queues (emptying_grant_slots)
     - ``tb/run.sh`` on b5685d6
   * - testbench
     - all runs pass
     - all 12 entries pass (16 of 16 items of the sign-off bench check, 83 s of simulation)
     - sign-off bench check on fe5b670
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - 98.8% of lines and 97.4% of branches; 26 of 30 general mutants caught and 14 of 20 control mutants
     - sign-off checks on fe5b670
   * - static IR drop
     - 3% per rail or less
     - 2.23% on VDD and 1.59% on VSS (estimates: each SRAM taken as 3 mW beside its Liberty power)
     - 37 (whole sign-off run)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed in both modes at SS, TT and FF
     - 37 (49650c8)
