.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000
     - 135,655 (7 banks)
     - 10
   * - placed worst setup slack (SS)
     - -62 ps or better
     - +30.4 ps (-132.4 ps in run 09)
     - 10
   * - routed worst setup slack (SS), flow
     - 0 or better
     - +27.6 ps
     - 10
   * - worst setup slack at sign-off
     - 0 or better
     - +39.6 ps at SS, met in both modes at SS, TT and FF
     - 09
   * - worst hold slack at sign-off
     - 0 or better
     - +12.5 ps at FF, met in both modes at SS, TT and FF
     - 09
   * - router violations
     - 0
     - 0
     - 08 to 10
   * - clock skew over the registers
     - 80 ps or less
     - 36.1 ps at SS, 26.2 ps at FF
     - 10
   * - clock insertion delay
     - 350 ps or less
     - 302.5 ps at SS, 205.3 ps at FF
     - 10
   * - SLVT share
     - 28% or less
     - 20.3% on the final database
     - 10
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 45 of 1,929 trunk nets
     - 10
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 10
   * - ``unmask_cycles``
     - 300 or fewer
     - 19
     - 10
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 0
     - 10
   * - ``grant_idle_cycles``
     - 0
     - 0
     - 10
   * - testbench
     - all runs pass
     - 10 of 10 runs, 14 of 14 items; coverage passes; mutants 19 of 30
     - 10
   * - static IR drop
     - 3% per rail or less
     - 2.22% on VDD, 1.60% on VSS (estimate: no SRAM power model)
     - 09
   * - sign-off
     - SIGNOFF PASS
     - not reached
     - 09
