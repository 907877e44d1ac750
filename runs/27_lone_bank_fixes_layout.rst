Run 27: the fixes of a bank alone laid out
==========================================

Run 27 is ``make final`` on 549ee3c. Its RTL is run 26's with the fixes of design-review fault T-2 (design review,
section Faults found in testing): a post to a list whose one queue waits for its removal takes the broadcast
round, the END of a refilled lone queue and a class that the bank has seen paused give way, and the write room
for an op with two pushes leaves out the walk step that cannot commit beside it. The flow is run 26's.

The synthesis estimate meets the clock with 3 ps, the placed design starts at -38.3 ps, and the flow closed it::

    placed (estimate): setup -38.3 ps
    global route, slow corner: setup -18.0 ps (total -161.9 ps), hold 25.7 ps (total 0.0 ps)
    global route after repair, slow corner: setup 11.0 ps (total 0.0 ps), hold 43.0 ps (total 0.0 ps)
    detailed route, slow corner: setup 27.1 ps (total 0.0 ps), hold 42.5 ps (total 0.0 ps)
    final, fast corner: hold 17.8 ps

The global router's overflow fell from 1,840 tracks at its first routes to 0, and the detailed router left no
violation. The gated trees were balanced as on run 26.

============================= =========================== =========================== ================
Figure                        run 26 (1777804)            run 27 (549ee3c)            limit
============================= =========================== =========================== ================
cells, sign-off size count    149,682                     149,870                     150,000
cells at synthesis            151,350                     151,420
registers at synthesis        30,232                      30,232
synthesis estimate            met by 2 ps                 met by 3 ps
placed utilization            56.5%                       56.5%                       62%
placed setup (SS, estimate)   -41.1 ps                    -38.3 ps
setup, final (SS)             +29.8 ps                    +27.2 ps                    0
hold, final (SS / FF)         +39.0 / +17.7 ps            +42.5 / +17.8 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,869                  0 of 1,725                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      33.0 / 24.1 ps              27.5 / 32.5 ps              80 ps
insertion, core_clk (SS / FF) 302.9 / 202.8 ps            306.7 / 211.1 ps            350 ps
skew, ring_clk (SS / FF)      6.6 / 4.5 ps                2.0 / 2.4 ps                80 ps
insertion, ring_clk (SS / FF) 164.4 / 112.0 ps            141.4 / 99.2 ps             350 ps
SLVT share                    18.4% of 188,023 cells      22.6% of 187,353 cells      28%
area                          32,147 um2 (63%)            32,094 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The size count keeps 130 cells to the specification's 150,000.

Checks made on run 27: ``make checks``, ``make route-checks``, ``make scan-shift-final``, ``make equiv``, the
SLVT share on the final database, the sign-off size check alone (``signoff run --only size``), and the sign-off
command's slack and electrical checks alone (``signoff run --only slack,electrical``, 39 minutes), which passed
in both modes at SS, TT and FF::

    PASS  electrical   13 of 13 items passed, 2328 s
    PASS  slack        36 of 36 items passed, 2331 s
    figures: period_ns=1.25 setup_slack_ns=0.034523 hold_slack_ns=0.012251

Not run: every other sign-off check and the hand-off views. On this RTL the bench passes lone_bank_mixed, and design_review fails
post_storm (design review T-6 and T-7) and take_back_rate with no seed.

.. image:: route_27.png
   :width: 100%
