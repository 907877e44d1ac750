Run 29: the kept-queue fix laid out
===================================

Run 29 is ``make final`` on 51377bb, whose RTL is f6ce2aa: run 28's RTL with the fix of design-review fault T-9
(design review, section Faults found in testing). A queue held aside is made the kept queue by its own taken-back
word and leaves the queues held aside, also where its refund followed an earlier refunded queue. The flow is run
26's.

The synthesis estimate meets the clock with 4 ps, and the flow closed the placed design::

    placed (estimate): setup -45.8 ps
    global route, slow corner: setup -14.7 ps (total -45.5 ps), hold 37.9 ps (total 0.0 ps)
    global route after repair, slow corner: setup 16.7 ps (total 0.0 ps), hold 42.3 ps (total 0.0 ps)
    detailed route, slow corner: setup 21.6 ps (total 0.0 ps), hold 42.3 ps (total 0.0 ps)
    final, fast corner: hold 18.1 ps

The global router's first routes overflowed by 623 tracks, and it ended with none. The detailed router left no
violation.

============================= =========================== =========================== ================
Figure                        run 28 (57fa560)            run 29 (51377bb)            limit
============================= =========================== =========================== ================
cells, sign-off size count    148,584                     149,172                     150,000
cells at synthesis            149,939                     150,332
registers at synthesis        30,246                      30,246
synthesis estimate            met by 1 ps                 met by 4 ps
placed utilization            56.4%                       56.5%                       62%
placed setup (SS, estimate)   -102.3 ps                   -45.8 ps
setup, final (SS)             +30.7 ps                    +21.6 ps                    0
hold, final (SS / FF)         +42.7 / +17.3 ps            +42.3 / +18.1 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,769                  0 of 1,682                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      39.1 / 32.2 ps              34.9 / 26.0 ps              80 ps
insertion, core_clk (SS / FF) 307.4 / 211.9 ps            302.8 / 204.8 ps            350 ps
skew, ring_clk (SS / FF)      3.5 / 5.0 ps                2.0 / 2.5 ps                80 ps
insertion, ring_clk (SS / FF) 152.3 / 110.2 ps            124.4 / 85.5 ps             350 ps
SLVT share                    22.3% of 187,504 cells      16.4% of 186,906 cells      28%
area                          32,080 um2 (63%)            32,058 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains (11 inv.)
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The sign-off size check on run 29's synthesis (``signoff run --only size``) counts 149,172 cells.

Checks made on run 29: ``make checks``, ``make route-checks``, ``make scan-shift-final``, ``make equiv`` and the
SLVT share on the final database, the sign-off size check, and the sign-off command's slack and electrical checks
alone (``signoff run --only slack,electrical``, 43 minutes), which passed in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 2593 s
    figures: period_ns=1.25 setup_slack_ns=0.032496 hold_slack_ns=0.017036

Not run: the hand-off views and every other sign-off check. On
this RTL design_review fails two cases, post_starts_list and aside_follows_first (design review, T-8 and T-10),
and the other runs pass in the simulator with no seed and seeds 1 and 2.

.. image:: route_29.png
   :width: 100%
