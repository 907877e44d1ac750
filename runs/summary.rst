.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000
     - 135,385 (7 banks, frozen RTL)
     - 09
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -132.4 ps (frozen RTL); -19.0 ps before the bench fixes
     - 09, 07
   * - routed worst setup slack (SS), flow
     - 0 or better
     - +29.5 ps
     - 09
   * - worst setup slack at sign-off
     - 0 or better
     - +42.4 ps at SS, met in both modes at SS, TT and FF
     - 08
   * - worst hold slack at sign-off
     - 0 or better
     - +16.5 ps at FF, met in both modes at SS, TT and FF
     - 08
   * - router violations
     - 0
     - 0
     - 08, 09
   * - clock skew over the registers
     - 80 ps or less
     - 30.5 ps at SS, 24.2 ps at FF
     - 09
   * - clock insertion delay
     - 350 ps or less
     - 313.3 ps at SS, 209.7 ps at FF
     - 09
   * - SLVT share
     - 28% or less
     - 17.7% placed (09), 21.0% routed (08)
     - 09, 08
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 49 of 1,912 trunk nets
     - 09
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 09
   * - ``unmask_cycles``
     - 300 or fewer
     - 20
     - 09
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 2
     - 09
   * - ``grant_idle_cycles``
     - 0
     - 0
     - 09
   * - testbench
     - all runs pass
     - 7 of 10 runs (11 of 14 items with the figures)
     - 09
   * - static IR drop
     - 3% per rail or less
     - not measured: the workload run failed on run 08's netlist
     - 08
   * - sign-off
     - SIGNOFF PASS
     - not reached
     - 08
