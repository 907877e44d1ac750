.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Target
     - Required
     - Measured
     - Run
   * - cells at synthesis
     - about 50,000 (estimate)
     - 149,939 at 7 banks on run 28 (the size record of the design plan gives the cause); the sign-off size check
       counts 148,584 without buffers and ties against its 150,000 and passes, and 149,172 on the later T-9 fix
     - 28
   * - die outline
     - 53,834 um2 or less, fixed at the freeze
     - 508.63 x 105.84 um, 53,833 um2
     - 15 to 28
   * - placed worst setup slack (SS)
     - -62 ps or better
     - -102.3 ps (closed by repair after global routing)
     - 28
   * - final worst setup slack (SS), flow
     - 0 or better
     - +30.7 ps
     - 28
   * - final worst hold slack (FF), flow
     - 0 or better
     - +17.3 ps
     - 28
   * - worst setup and hold slack at sign-off
     - 0 or better
     - met in both modes at SS, TT and FF: on run 26 in the timing of a whole sign-off run that did not finish (+40.9 ps setup at SS, +15.2 ps hold at FF), on run 28 by the
       slack check alone (+38.4 ps setup at SS, +11.5 ps hold at FF), and on run 29 (+32.5 ps, +17.0 ps)
     - 26, 28, 29
   * - router violations
     - 0
     - 0
     - 15 to 28
   * - clock skew over the registers
     - 80 ps or less
     - 39.1 ps at SS, 32.2 ps at FF
     - 28
   * - clock insertion delay
     - 350 ps or less
     - 307.4 ps at SS, 211.9 ps at FF (357.0 ps on run 25, fixed on run 26)
     - 28
   * - SLVT share
     - 28% or less
     - 16.4% of 186,906 cells on the final database (``make route-checks``), 14.9% placed
     - 29 and b7af59f
   * - clock trunk wire below M5, pin access aside
     - 0 nets
     - 0 of 1,682 trunk nets, with 29,553 pin access pieces of 623.598 um exempt. The layout of run 29's flow,
       rebuilt on 7626050, has 9 nets (11 pieces, 1.0 um) by this count, which the former count passed as
       pieces of four tracks or less
     - b7af59f, 29
   * - padding, reserved-track faults
     - 0
     - 0 and 0
     - 28
   * - ``unmask_cycles`` (workload)
     - 300 or fewer
     - 18 (post_storm's crowded bank 248)
     - sign-off bench on 474171a
   * - ``pause_mask_cycles``
     - 4 or fewer
     - 3, the worst of an offset sweep (the workload's own pauses 0 to 1)
     - sign-off bench on 0160ab2
   * - ``grant_idle_cycles``
     - 0
     - 0
     - sign-off bench on 474171a
   * - testbench
     - all runs pass
     - all 12 entries pass on 474171a (RTL of run 28); the later cases of the model checker's traces fail on
       T-8 and T-10 (post_starts_list, aside_follows_first): *open*
     - sign-off bench on 474171a
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - on 474171a coverage passed and 24 of 30 and 15 of 20 mutants were caught: mutants *open*
     - sign-off check on 474171a
   * - static IR drop
     - 3% per rail or less
     - 2.25% on VDD on run 26 (VSS not computed); 2.25% on VDD and 1.59% on VSS on run 23 (estimates: no SRAM power model)
     - 23, 26
   * - sign-off
     - SIGNOFF PASS
     - not signed off; the whole run on run 26 was stopped for lack of memory with bench, coverage, mutants and gate-level open; run 13 gave SIGNOFF PASS on an earlier RTL
     - 13, 26
