.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000
     - 132,070 (7 banks)
     - 12
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -27.0 ps
     - 12
   * - final worst setup slack (SS), flow
     - 0 or better
     - +22.6 ps
     - 12
   * - final worst hold slack (FF), flow
     - 0 or better
     - +17.3 ps
     - 12
   * - worst setup slack at sign-off
     - 0 or better
     - +34.9 ps at SS, met in both modes at SS, TT and FF
     - 10
   * - worst hold slack at sign-off
     - 0 or better
     - +13.3 ps at FF, met in both modes at SS, TT and FF
     - 10
   * - router violations
     - 0
     - 0
     - 08 to 12
   * - clock skew over the registers
     - 80 ps or less
     - 35.9 ps at SS, 26.3 ps at FF
     - 12
   * - clock insertion delay
     - 350 ps or less
     - 317.8 ps at SS, 214.2 ps at FF
     - 12
   * - SLVT share
     - 28% or less
     - 23.3% on the final database
     - 12
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,982 trunk nets
     - 13
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 12
   * - ``unmask_cycles``
     - 300 or fewer
     - 19
     - 12
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 0
     - 12
   * - ``grant_idle_cycles``
     - 0
     - 0
     - 12
   * - testbench
     - all runs pass
     - 11 of 11 runs, 15 of 15 items; coverage passes; mutants 25 of 30
     - 12
   * - static IR drop
     - 3% per rail or less
     - 2.22% on VDD, 1.61% on VSS (estimate: no SRAM power model)
     - 10
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 27 checks pass, mutants open
     - 10
