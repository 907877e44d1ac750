.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 149,017 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       147,809 without buffers and ties against its 150,000 and passes
     - 22
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 22
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -22.7 ps
     - 22
   * - final worst setup slack (SS), flow
     - 0 or better
     - +19.7 ps
     - 22
   * - final worst hold slack (FF), flow
     - 0 or better
     - +16.4 ps
     - 22
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 21 (+25.2 ps setup at SS, +14.6 ps hold at FF); run 22 not run
     - 21
   * - router violations
     - 0
     - 0
     - 15 to 22
   * - clock skew over the registers
     - 80 ps or less
     - 45.9 ps at SS, 30.0 ps at FF
     - 22
   * - clock insertion delay
     - 350 ps or less
     - 309.4 ps at SS, 205.9 ps at FF
     - 22
   * - SLVT share
     - 28% or less
     - 16.9% on the final database
     - 22
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,878 trunk nets
     - 22
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 22
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18
     - bench on 5b9e9a7
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 1
     - bench on 5b9e9a7
   * - ``grant_idle_cycles``
     - 0
     - 0
     - bench on 5b9e9a7
   * - testbench
     - all runs pass
     - 11 of 12 entries pass on 5b9e9a7; design_review fails six cases (fourth review R4-1, R4-2, R4-6, two
       single-bank gaps, a short ETS window): *open*
     - bench on 5b9e9a7
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - on 4c46d0c coverage passed and 23 of 30 and 10 of 20 mutants were caught; on 5b9e9a7 neither can run
       while design_review fails: *open*
     - whole sign-off run on run 21
   * - static IR drop
     - 3% per rail or less
     - 2.23% on VDD, 1.59% on VSS (estimate: no SRAM power model)
     - 21
   * - sign-off
     - SIGNOFF PASS
     - not signed off; the whole run on run 21 gave SIGNOFF OPEN, 27 passed, mutants open; run 13 gave SIGNOFF
       PASS on an earlier RTL
     - 13, 21
