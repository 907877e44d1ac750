Run 28: the write-room holds laid out
=====================================

Run 28 is ``make final`` on 57fa560. Its RTL is run 27's with the fixes of design-review faults T-6 and T-7
(design review, section Faults found in testing): a post that has waited a cycle, and a refund or walk step that
has waited two, hold back the ops that push QS writes while the write buffer lacks room for them. On this RTL
every run of the testbench passes in the simulator with no seed and seeds 1 to 5 (testbench record of run 03).
The flow is run 26's.

The synthesis estimate meets the clock with 1 ps. The placed design starts further behind than run 27, at
-102.3 ps, and the global router's first routes overflowed by 4,848 tracks against 1,840, but repair and the
router closed both::

    placed (estimate): setup -102.3 ps
    global route, slow corner: setup -16.8 ps (total -115.8 ps), hold 32.0 ps (total 0.0 ps)
    global route after repair, slow corner: setup 20.8 ps (total 0.0 ps), hold 42.0 ps (total 0.0 ps)
    detailed route, slow corner: setup 30.7 ps (total 0.0 ps), hold 42.7 ps (total 0.0 ps)
    final, fast corner: hold 17.3 ps

============================= =========================== =========================== ================
Figure                        run 27 (549ee3c)            run 28 (57fa560)            limit
============================= =========================== =========================== ================
cells, sign-off size count    149,870                     148,584                     150,000
cells at synthesis            151,420                     149,939
registers at synthesis        30,232                      30,246
synthesis estimate            met by 3 ps                 met by 1 ps
placed utilization            56.5%                       56.4%                       62%
placed setup (SS, estimate)   -38.3 ps                    -102.3 ps
setup, final (SS)             +27.2 ps                    +30.7 ps                    0
hold, final (SS / FF)         +42.5 / +17.8 ps            +42.7 / +17.3 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,725                  0 of 1,769                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      27.5 / 32.5 ps              39.1 / 32.2 ps              80 ps
insertion, core_clk (SS / FF) 306.7 / 211.1 ps            307.4 / 211.9 ps            350 ps
skew, ring_clk (SS / FF)      2.0 / 2.4 ps                3.5 / 5.0 ps                80 ps
insertion, ring_clk (SS / FF) 141.4 / 99.2 ps             152.3 / 110.2 ps            350 ps
SLVT share                    22.6% of 187,353 cells      22.3% of 187,504 cells      28%
area                          32,094 um2 (63%)            32,080 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The placed estimate of -102.3 ps is the worst since run 19. The synthesis estimate names the same kind of path as
before (a bank's list pointer into the PK register file's read address), and the repair after global routing
closed it with 20.8 ps to spare, so no change to the flow was made.

Checks made on run 28: ``make checks``, ``make route-checks``, ``make scan-shift-final``, ``make equiv``, the
SLVT share on the final database, the sign-off command's slack and electrical checks alone (``signoff run --only
slack,electrical``, 41 minutes), which passed in both modes at SS, TT and FF::

    PASS  slack        36 of 36 items passed, 2464 s
    figures: period_ns=1.25 setup_slack_ns=0.038395 hold_slack_ns=0.011496

and ``make handoff`` on 9d7b743 (12 minutes, four threads), which built every
view, passed the abstract check's seven items and compared 1,032 arcs of each timing model within 1.0 ps.

The sign-off command's bench, coverage and mutant checks ran on 474171a, the RTL and bench of run 28 (``signoff
run --only bench,coverage,mutants``, 30 minutes). The bench passed all its runs and coverage its items, and both
checks failed only on their pending rows, which then held nothing that failed. The mutant check stayed open::

    FAIL  bench        16 of 17 items passed, 316 s
            fail pending/run/test=design_review: nothing fails under the pending row prq:bench:run/test=design_review: remove the row
    FAIL  coverage     3 of 4 items passed, 337 s
            fail pending/*: nothing fails under the pending row prq:coverage: remove the row
    OPEN  mutants      1 of 2 items passed, 1779 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passed with 15 of 20. The survivors of the general draw are 10 (the ETS refill reach), 11 (the
arbiter's last-of-round flag of bank 6, class 7), 20 (the write-buffer room count of bank 2), 23 (service wanted
in PARK in bank 1), 25 (the held-aside walk mark of bank 2) and 26 (the first-pending mode of bank 1). The bench
cases of the three model-checker traces came after this run and fail on this RTL (design review, T-8 to T-10),
so the bench is open again on later commits.

.. image:: route_28.png
   :width: 100%
