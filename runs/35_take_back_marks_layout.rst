Run 35: the take-back marks, the two post ages and the granted-count class records laid out
============================================================================================

Run 35 is ``make final`` on b8d5436, the RTL of run 34 with four bank fixes and two arbiter rewrites. The bank
orders the queues whose words a pause takes back by a mark in each queue's PK word, with the queue marked before
it, and the walk links the marked queues in that order; a refilled queue's removing word is kept as its parked
word (design review T-20). The class record of a removal is stamped from the class's granted count, 9 bits wide
(T-15). The oldest post has a second age of six cycles, and only that age stops the pickups of younger posts
(T-16). A word standing presented at the grant port no longer keeps its class resume busy (T-17). The credit
stores and the output stage of the arbiter were rewritten with the same function, proved by equivalence unit by
unit against 63209c1 (design plan, size record). The flow, constraints and settings are run 32's. Run 35 was made
to see the timing of the take-back marks, which replace the reopened queue and the queues held aside, before the
last bank fix of the round (the LOAD ahead of another class's drain step, run 36) was ready.

The marks take the reopened queue, the queues held aside and their walk notes out of every class of every bank,
and the sign-off size check counts 141,641 cells against its 150,000, 7,804 fewer than run 34. The synthesis
estimate met the clock by 1 ps::

    PASS  size         2 of 2 items passed, 40 s
    figures: synth_cells=1.4291e+05        (logic_cells 141641 in report.json)

The flow closed the placed design::

    placed (estimate): setup -5.4 ps
    clock tree, slow corner: setup 6.9 ps (total 0.0 ps), hold 41.3 ps (total 0.0 ps)
    global route, slow corner: setup -13.3 ps (total -72.9 ps), hold 40.5 ps (total 0.0 ps)
    global route after repair, slow corner: setup 15.4 ps (total 0.0 ps), hold 41.4 ps (total 0.0 ps)
    detailed route, slow corner: setup 19.7 ps (total 0.0 ps), hold 41.8 ps (total 0.0 ps)
    final, slow corner: setup 19.7 ps (total 0.0 ps), hold 41.8 ps (total 0.0 ps)
    final, fast corner: hold 17.8 ps

The global router ended with no overflow (25.5% of the tracks used, 1.3% of the die above what detailed routing can
fill). The detailed router left 274 violations after its four rounds, mostly end-of-line spacing on M2 to M5 and
dead ends, and the ECO stage's routing left none. The worst setup path at SS runs from a class backlog of bank 0
to its PK macro (+19.7 ps), and the worst hold path at FF is a scan shift path between two entries of bank 6's QS
write buffer (+17.8 ps).

============================= =========================== =========================== ================
Figure                        run 34 (945cf75)            run 35 (b8d5436)            limit
============================= =========================== =========================== ================
size check                    149,445                     141,641                     150,000
placed setup (estimate)       -30.5 ps                    -5.4 ps
final setup, SS               +21.8 ps                    +19.7 ps                    0
final hold, FF                +14.8 ps                    +17.8 ps                    0
router violations             0                           0                           0
trunk nets below M5           0 of 1,912                  0 of 1,855                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      32.9 / 23.7 ps              37.9 / 35.8 ps              80 ps
insertion, core_clk (SS / FF) 305.4 / 206.1 ps            318.6 / 214.7 ps            350 ps
SLVT share, final             18.0% of 190,162 cells      24.7% of 181,566 cells      28%
SLVT share, placed            14.4% of 167,306 cells      17.2% of 157,609 cells      28%
placed utilization            57.6%                       55.3%                       62%
area                          32,773 um2 (64%)            31,755 um2 (62%)
============================= =========================== =========================== ================

Checks made on run 35: ``make checks``, ``make route-checks``, ``make scan-shift-final`` (16 chains), ``make
equiv`` (EQUIVALENT) and ``make four-state``, all passing (4 threads). The testbench (``tb/run.sh``) on b8d5436
passed 11 of 12 runs: design_review failed only refilled_parked_word, by 15 ``grant_idle`` errors in its
shared-port trials (run 36 gives their cause and fix). The SLVT share rose from 18.0% to 24.7% of the final cells,
with fewer cells and the same repair, and was not traced.

The sign-off command's timing checks, run alone on run 35's views (``signoff run signoff/prq.toml --only
slack,corners,electrical,parasitics -j 8`` on b8d5436, 48 minutes), passed::

    PASS  electrical   13 of 13 items passed, 2831 s
    PASS  parasitics   3 of 3 items passed, 2840 s
    PASS  slack        36 of 36 items passed, 2848 s
    PASS  corners      11 of 11 items passed, 2848 s
    figures: period_ns=1.25 setup_slack_ns=0.030333 hold_slack_ns=0.014882

.. image:: route_35.png
   :width: 100%
