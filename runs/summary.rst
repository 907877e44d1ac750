.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 156,969 at 7 banks (the size record of the design plan gives the cause); the sign-off size check counts
       155,800 without buffers and ties against its 150,000: *open*
     - 20
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 20
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -69.8 ps (closed by the tree and the repair on the global routes)
     - 20
   * - final worst setup slack (SS), flow
     - 0 or better
     - +14.0 ps
     - 20
   * - final worst hold slack (FF), flow
     - 0 or better
     - +15.5 ps
     - 20
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF on run 15; not run on runs 16 to 20
     - 15
   * - router violations
     - 0
     - 0
     - 15 to 20
   * - clock skew over the registers
     - 80 ps or less
     - 37.9 ps at SS, 30.6 ps at FF
     - 20
   * - clock insertion delay
     - 350 ps or less
     - 319.6 ps at SS, 219.3 ps at FF
     - 20
   * - SLVT share
     - 28% or less
     - 24.7% on the final database
     - 20
   * - clock trunk wire on M2 to M4
     - 0 nets
     - 0 of 2,119 trunk nets
     - 20
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 20
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18
     - bench on e5139c6
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 1
     - bench on e5139c6
   * - ``grant_idle_cycles``
     - 0
     - 0
     - bench on e5139c6
   * - testbench
     - all runs pass
     - 12 of 12 entries pass with no simulator seed and seeds 1 and 2 on e5139c6 (``post_storm``: ``UNMASK_TIME``
       252); on 9cbde35 ``park_every_bank`` failed ``list_order`` after a second pause
     - bench on e5139c6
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
