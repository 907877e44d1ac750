.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 147,933 at 7 banks (the size record of the design plan gives the cause)
     - 18
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 18
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -14.2 ps
     - 18
   * - final worst setup slack (SS), flow
     - 0 or better
     - +15.7 ps
     - 18
   * - final worst hold slack (FF), flow
     - 0 or better
     - +16.0 ps
     - 18
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 15; not run on runs 16 to 18
     - 15
   * - router violations
     - 0
     - 0
     - 15 to 18
   * - clock skew over the registers
     - 80 ps or less
     - 35.8 ps at SS, 31.3 ps at FF
     - 18
   * - clock insertion delay
     - 350 ps or less
     - 313.8 ps at SS, 216.2 ps at FF
     - 18
   * - SLVT share
     - 28% or less
     - 22.7% on the final database
     - 18
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 1,927 trunk nets
     - 18
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 18
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18
     - bench on ce8662d
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 1
     - bench on ce8662d
   * - ``grant_idle_cycles``
     - 0
     - 0
     - bench on ce8662d
   * - testbench
     - all runs pass
     - 11 of 12 entries pass; ``design_review`` fails its case ``post_storm`` (``UNMASK_TIME`` 487 against 300)
     - bench on ce8662d
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - not measured on the current RTL, because a bench entry fails; 26 of 30 and 17 of 20 on the RTL of run 15
       before the review fixes
     - 15
   * - static IR drop
     - 3% per rail or less
     - see the record of the whole sign-off run on run 15 (estimate: no SRAM power model)
     - 15
   * - sign-off
     - SIGNOFF PASS
     - not signed off on the current RTL; run 13 gave SIGNOFF PASS on an earlier RTL
     - 13, 15
