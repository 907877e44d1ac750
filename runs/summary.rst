.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 150,449 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       148,949 without buffers and ties against its 150,000 and passes
     - 21
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 21
   * - placed worst setup slack (SS)
     - -62 ps or better
     - +12.7 ps
     - 21
   * - final worst setup slack (SS), flow
     - 0 or better
     - +16.4 ps
     - 21
   * - final worst hold slack (FF), flow
     - 0 or better
     - +15.7 ps
     - 21
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 15; not run on runs 16 to 21
     - 15
   * - router violations
     - 0
     - 0
     - 15 to 21
   * - clock skew over the registers
     - 80 ps or less
     - 30.6 ps at SS, 24.7 ps at FF
     - 21
   * - clock insertion delay
     - 350 ps or less
     - 316.5 ps at SS, 212.0 ps at FF
     - 21
   * - SLVT share
     - 28% or less
     - 17.0% on the final database
     - 21
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,677 trunk nets
     - 21
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 21
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18
     - bench on 78bca77
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 1
     - bench on 78bca77
   * - ``grant_idle_cycles``
     - 0
     - 0
     - bench on 78bca77
   * - testbench
     - all runs pass
     - 12 of 12 entries pass with no simulator seed and seeds 1 and 2 on 78bca77 (``post_storm``: ``UNMASK_TIME``
       252)
     - bench on 78bca77
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - coverage passes; mutants 23 of 30 and 10 of 20: *open*
     - CI on e3f4a7f
   * - static IR drop
     - 3% per rail or less
     - see the record of the whole sign-off run on run 15 (estimate: no SRAM power model)
     - 15
   * - sign-off
     - SIGNOFF PASS
     - not signed off on the current RTL; run 13 gave SIGNOFF PASS on an earlier RTL
     - 13, 15
