.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 151,350 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       149,682 without buffers and ties against its 150,000 and passes (150,760 and a miss on run 24's RTL)
     - synthesis of 7c8787f
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 24
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -60.0 ps
     - 24
   * - final worst setup slack (SS), flow
     - 0 or better
     - +23.9 ps
     - 24
   * - final worst hold slack (FF), flow
     - 0 or better
     - +17.7 ps
     - 24
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 21 (+25.2 ps setup at SS, +14.6 ps hold at FF) and on run 23
       by the slack check alone (+33.1 ps setup at SS, +13.9 ps hold at FF), and on run 24 by the slack check
       alone (+30.3 ps setup at SS, +14.7 ps hold at FF)
     - 21, 23, 24
   * - router violations
     - 0
     - 0
     - 15 to 24
   * - clock skew over the registers
     - 80 ps or less
     - 35.3 ps at SS, 32.9 ps at FF
     - 24
   * - clock insertion delay
     - 350 ps or less
     - 316.1 ps at SS, 216.0 ps at FF
     - 24
   * - SLVT share
     - 28% or less
     - 16.4% on the final database
     - 24
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,796 trunk nets
     - 24
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 24
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18
     - bench on a9adef6
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 1
     - bench on a9adef6
   * - ``grant_idle_cycles``
     - 0
     - 0
     - bench on a9adef6
   * - testbench
     - all runs pass
     - 11 of 12 entries pass on a9adef6; design_review fails one of its 23 cases, lone_bank_mixed (two
       cycles without a grant from a bank alone): *open*
     - bench on a9adef6
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - on 4c46d0c coverage passed and 23 of 30 and 10 of 20 mutants were caught; on a9adef6 neither can run
       while design_review fails: *open*
     - whole sign-off run on run 21
   * - static IR drop
     - 3% per rail or less
     - 2.25% on VDD, 1.59% on VSS (estimate: no SRAM power model)
     - 23
   * - sign-off
     - SIGNOFF PASS
     - not signed off; the whole run on run 21 gave SIGNOFF OPEN, 27 passed, mutants open; run 13 gave SIGNOFF
       PASS on an earlier RTL
     - 13, 21
