.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 150,835 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       149,445 without buffers and ties against its 150,000 and passes
     - 34
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 34
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -30.5 ps (closed by repair after global routing)
     - 34
   * - final worst setup slack (SS), flow
     - 0 or better
     - +21.8 ps
     - 34
   * - final worst hold slack (FF), flow
     - 0 or better
     - +14.8 ps
     - 34
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF by the slack check run alone on run 34 (36 of 36 items; +27.9 ps setup
       at SS and +12.0 ps hold at FF inside the block); run 32's whole run gave +30.2 ps and +14.5 ps
     - 34
   * - router violations
     - 0
     - 0
     - 15 to 34
   * - clock skew over the registers
     - 80 ps or less
     - 32.9 ps at SS, 23.7 ps at FF
     - 34
   * - clock insertion delay
     - 350 ps or less
     - 305.4 ps at SS, 206.1 ps at FF
     - 34
   * - SLVT share
     - 28% or less
     - 18.0% of 190,162 cells on the final database (``make route-checks``), 14.4% placed
     - 34
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 1,912 trunk nets, with 31,715 pin access pieces of 674.451 um exempt
     - 34
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 34
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 16 (post_storm's crowded bank 249, held_aside_walk 280)
     - tb/run.sh on 945cf75
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 3, the worst of an offset sweep (the workload's own pauses 0 to 1)
     - tb/run.sh on 945cf75
   * - ``grant_idle_cycles``
     - 0
     - 0
     - tb/run.sh on 945cf75
   * - one grant a cycle while words are grantable in two or more banks
     - every cycle
     - missed while the rest of a class's round stands in one bank: up to two empty slots for each join into that
       bank, 70 for 40 joins 3 cycles apart, none for joins 19 or more cycles apart (lone_bank_joins)
     - tb/run.sh on 945cf75
   * - testbench
     - all runs pass
     - all 12 entries pass (the sign-off bench check passed on 945cf75)
     - tb/run.sh on 945cf75
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - coverage passed; 26 of 30 general and 17 of 20 control mutants caught
     - sign-off check on 08b5244
   * - static IR drop
     - 3% per rail or less
     - 2.25% on VDD and 1.59% on VSS on run 32 (estimates: each SRAM taken as 3 mW beside its Liberty power)
     - 32
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on run 32 (6f00149), 28 checks passed; run 34, which lays out the current RTL, has had no
       whole run (its slack, corners, electrical, parasitics, bench, coverage and mutant checks run alone pass)
     - 32
