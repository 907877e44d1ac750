Run 24: the round and join fixes laid out
=========================================

Run 24 is ``make final`` on a9adef6. Its RTL is run 23's with the fixes that the bench cases one_bank_long_visits,
lone_bank_mixed, fresh_list_refund and late_removal_three called for (design review, section Faults found in
testing, rows T-2 to T-5): the formation cycle after a load, the visit-end order of the first stage, the join
links kept in the head engine, the round kept by a returned word that starts an empty list, the refund held aside
that follows the first taken-back word, and the arbiter's round hold for a word three rounds behind. The flow is
that of run 23.

The synthesis estimate meets the clock with no time to spare, the placed design starts at -60.0 ps, and the flow
closed it::

    placed (estimate): setup -60.0 ps
    global route, slow corner: setup -13.8 ps (total -34.8 ps), hold 23.5 ps (total 0.0 ps)
    global route after repair, slow corner: setup 13.5 ps (total 0.0 ps), hold 42.9 ps (total 0.0 ps)
    detailed route, slow corner: setup 23.9 ps (total 0.0 ps), hold 41.9 ps (total 0.0 ps)
    final, fast corner: hold 17.7 ps

The global router's overflow fell from 1,714 tracks at its first routes to 0, and its tightest area reads 113% of
what the detailed router can fill over 0.7% of the die, which it routed with no violation. The routing ECO moved
twelve clock cells to clear eleven trunk nets that the router had left with wire below M5.

The fixes cost cells. The sign-off size check counts 150,760 cells at synthesis, buffers and ties aside, against
its limit of 150,000 (``signoff run --only size``). Measured
change by change on their own branches, the arbiter's round hold took about 460 cells, the bank's rules for lists
started by returned words about 460, the join links about 350 and the formation cycle 56; together they add 1,988
cells to run 23's count. The next commit, 7c8787f, rewrites the arbiter's round
compares with the same function and brings the count to 149,682, under the limit; it has not been laid out.

============================= =========================== =========================== ================
Figure                        run 23 (96d9fee)            run 24 (a9adef6)            limit
============================= =========================== =========================== ================
cells, sign-off size count    148,772                     150,760                     150,000
cells at synthesis            150,544                     152,188
registers at synthesis        30,120                      30,232
cell area at synthesis        25,407.8 um2                25,592.4 um2
synthesis estimate            met by 4 ps                 met by 0 ps
placed utilization            56.1%                       56.6%                       62%
placed setup (SS, estimate)   -60.6 ps                    -60.0 ps
setup, final (SS)             +20.2 ps                    +23.9 ps                    0
hold, final (SS / FF)         +42.6 / +15.1 ps            +41.9 / +17.7 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,678                  0 of 1,796                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      38.4 / 34.6 ps              35.3 / 32.9 ps              80 ps
insertion, core_clk (SS / FF) 311.7 / 211.6 ps            316.1 / 216.0 ps            350 ps
SLVT share                    23.7% of 186,978 cells      16.4% of 188,627 cells      28%
area                          31,954 um2 (62%)            32,171 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The insertion delay at SS, 316.1 ps, is set by the trunk from the north mid-edge to the far banks and the leaf
trees below the taps, as on runs 13 to 23, and keeps 33.9 ps to the specification's 350 ps. The SLVT share fell
back to 16.4% because the repair needed fewer SLVT swaps than on run 23.

Checks made on run 24: the placement checks (``make checks``), the clock and rule checks on the final database
(``make route-checks``), the scan shift through all sixteen chains of the final netlist (``make
scan-shift-final``), the equivalence of the placed netlist (``make equiv``), the SLVT share on the final database
the sign-off size check alone, and the sign-off command's slack and electrical checks alone (``signoff run
--only slack,electrical``, 49 minutes), which passed with +30.3 ps of setup at SS and +14.7 ps of hold at FF in
both modes::

    PASS  slack        36 of 36 items passed, 2949 s
    figures: period_ns=1.25 setup_slack_ns=0.030265 hold_slack_ns=0.014689

Not run on run 24: the sign-off command's layout checks,
a whole sign-off run, the gate-level simulation and the hand-off views. On this RTL the bench fails one case of
design_review (lone_bank_mixed) with no seed and seeds 1 and 2, and the other runs and cases pass.

.. image:: route_24.png
   :width: 100%
