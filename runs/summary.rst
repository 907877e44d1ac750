.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 143,154 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       141,840 without buffers and ties against its 150,000 and passes
     - 31
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 31
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -70.8 ps (closed by repair after global routing)
     - 31
   * - final worst setup slack (SS), flow
     - 0 or better
     - +22.9 ps
     - 31
   * - final worst hold slack (FF), flow
     - 0 or better
     - +16.6 ps
     - 31
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 31 in its whole sign-off run (slack 36 of 36 items; +31.3 ps setup
       at SS and +15.5 ps hold at FF inside the block)
     - 31
   * - router violations
     - 0
     - 0
     - 15 to 31
   * - clock skew over the registers
     - 80 ps or less
     - 28.7 ps at SS, 24.9 ps at FF
     - 31
   * - clock insertion delay
     - 350 ps or less
     - 315.6 ps at SS, 216.6 ps at FF
     - 31
   * - SLVT share
     - 28% or less
     - 18.9% of 181,722 cells on the final database (``make route-checks``), 12.5% placed
     - 31
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 2,021 trunk nets, with 33,348 pin access pieces of 712.412 um exempt
     - 31
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 31
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 16 (post_storm's crowded bank 249, held_aside_walk 280)
     - tb/run.sh on b8ad1f6
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 3, the worst of an offset sweep (the workload's own pauses 0 to 1)
     - tb/run.sh on b8ad1f6
   * - ``grant_idle_cycles``
     - 0
     - 0
     - tb/run.sh on b8ad1f6
   * - testbench
     - all runs pass
     - all 12 entries pass (the sign-off bench check passed on cf408ff)
     - tb/run.sh on cf408ff
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - coverage passed; 26 of 30 general and 14 of 20 control mutants caught
     - sign-off check on cf408ff
   * - static IR drop
     - 3% per rail or less
     - 2.24% on VDD and 1.60% on VSS on run 31 (estimates: each SRAM taken as 3 mW beside its Liberty power)
     - 31
   * - sign-off
     - SIGNOFF PASS
     - not signed off: the fix of T-15 is not laid out, and run 31's whole run judged its RTL with the pending rows
       of that commit; run 13 gave SIGNOFF PASS on an earlier RTL
     - 31
