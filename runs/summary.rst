.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 149,716 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       148,372 without buffers and ties against its 150,000 and passes
     - 32
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 32
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -18.3 ps (closed by repair after global routing)
     - 32
   * - final worst setup slack (SS), flow
     - 0 or better
     - +20.1 ps
     - 32
   * - final worst hold slack (FF), flow
     - 0 or better
     - +15.6 ps
     - 32
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 31 in its whole sign-off run (slack 36 of 36 items; +31.3 ps setup
       at SS and +15.5 ps hold at FF inside the block)
     - 31
   * - router violations
     - 0
     - 0
     - 15 to 32
   * - clock skew over the registers
     - 80 ps or less
     - 36.1 ps at SS, 28.4 ps at FF
     - 32
   * - clock insertion delay
     - 350 ps or less
     - 308.5 ps at SS, 207.2 ps at FF
     - 32
   * - SLVT share
     - 28% or less
     - 21.0% of 189,943 cells on the final database (``make route-checks``), 15.3% placed
     - 32
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 1,866 trunk nets, with 31,394 pin access pieces of 661.304 um exempt
     - 32
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 32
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
