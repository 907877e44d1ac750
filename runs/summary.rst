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
     - 12, 13
   * - final worst setup slack (SS), flow
     - 0 or better
     - +22.6 ps
     - 12, 13
   * - final worst hold slack (FF), flow
     - 0 or better
     - +17.3 ps
     - 12, 13
   * - worst setup slack at sign-off
     - 0 or better
     - +32.5 ps at SS (estimate, into a register file), met in both modes at SS, TT and FF
     - 13
   * - worst hold slack at sign-off
     - 0 or better
     - +15.0 ps at FF, met in both modes at SS, TT and FF
     - 13
   * - router violations
     - 0
     - 0
     - 08 to 13
   * - clock skew over the registers
     - 80 ps or less
     - 35.9 ps at SS, 26.3 ps at FF
     - 12, 13
   * - clock insertion delay
     - 350 ps or less
     - 317.8 ps at SS, 214.2 ps at FF
     - 12, 13
   * - SLVT share
     - 28% or less
     - 23.3% on the final database
     - 12, 13
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,982 trunk nets
     - 13
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 12, 13
   * - ``unmask_cycles``
     - 300 or fewer
     - 19
     - 13
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 0
     - 13
   * - ``grant_idle_cycles``
     - 0
     - 0
     - 13
   * - testbench
     - all runs pass
     - 11 of 11 runs, 15 of 15 items; coverage passes; mutants 26 of 30 and 17 of 20
     - 13
   * - static IR drop
     - 3% per rail or less
     - 2.22% on VDD, 1.60% on VSS (estimate: no SRAM power model)
     - 13
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 28 checks pass, 6 not applicable
     - 13
