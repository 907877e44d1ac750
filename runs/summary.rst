.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 150,920 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       149,563 without buffers and ties against its 150,000 and passes
     - 33
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 33
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -47.8 ps (closed by repair after global routing)
     - 33
   * - final worst setup slack (SS), flow
     - 0 or better
     - +24.6 ps
     - 33
   * - final worst hold slack (FF), flow
     - 0 or better
     - +8.6 ps
     - 33
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF in the whole sign-off run on run 32 (slack 36 of 36 items; +30.2 ps
       setup at SS and +14.5 ps hold at FF inside the block)
     - 32
   * - router violations
     - 0
     - 0
     - 15 to 33
   * - clock skew over the registers
     - 80 ps or less
     - 40.6 ps at SS, 44.6 ps at FF
     - 33
   * - clock insertion delay
     - 350 ps or less
     - 316.1 ps at SS, 220.5 ps at FF
     - 33
   * - SLVT share
     - 28% or less
     - 23.2% of 191,961 cells on the final database (``make route-checks``), 17.3% placed
     - 33
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 1,831 trunk nets, with 30,889 pin access pieces of 670.910 um exempt
     - 33
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 33
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 16 (post_storm's crowded bank 249, held_aside_walk 280)
     - tb/run.sh on bbe86e4
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 3, the worst of an offset sweep (the workload's own pauses 0 to 1)
     - tb/run.sh on bbe86e4
   * - ``grant_idle_cycles``
     - 0
     - 0
     - tb/run.sh on bbe86e4
   * - testbench
     - all runs pass
     - all 12 entries pass (the sign-off bench check passed on 670898e)
     - tb/run.sh on bbe86e4
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - coverage passed; 26 of 30 general and 15 of 20 control mutants caught
     - sign-off check on 670898e
   * - static IR drop
     - 3% per rail or less
     - 2.25% on VDD and 1.59% on VSS on run 32 (estimates: each SRAM taken as 3 mW beside its Liberty power)
     - 32
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on run 32 (6f00149), 28 checks passed; run 33, which lays out the current RTL, has had no
       whole run
     - 32
