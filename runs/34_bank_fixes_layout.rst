Run 34: the class records in PK, the oldest post's age, resume busy and the return order laid out
===================================================================================================

Run 34 is ``make final`` on 945cf75, the RTL of run 33 with four bank fixes and same-function rewrites of five
units. Every removal writes the class of the list the queue left into the queue's PK word, with a stamp of the
class's formed words, in place of the two class records of run 33 (design review T-15). The age of the posts
restarts only when the oldest post is taken (T-16). ``resume_busy`` is high only while the class has a queue on
its lists or in an engine, or a word out (T-17). A later returned word of a queue that rejoined during the pause no
longer sets the reopened queue, and a queue refilled after its removal is held aside and moved by the walk (T-20).
The arbiter's ETS unit, output FIFO and credit stores, the pause timers and the QS write buffer were rewritten to
fewer cells with the same function, proved by equivalence against 46fd246 (design plan, size record). The flow,
constraints and settings are run 32's. The bench of this commit adds class_change_removals, idle_post_wait,
unmask_quick_resume and emptied_queue_order, which fail on run 33's RTL and pass here, lone_bank_joins for the
throughput miss that the interface specification lists, and posts_while_pending.

The sign-off size check counts 149,445 cells against its 150,000, 118 fewer than run 33, and the synthesis
estimate met the clock by 1 ps::

    PASS  size         2 of 2 items passed, 78 s
    figures: synth_cells=1.5082e+05        (logic_cells 149445 in report.json)

The flow closed the placed design::

    placed (estimate): setup -30.5 ps
    clock tree, slow corner: setup 5.5 ps (total 0.0 ps), hold 41.1 ps (total 0.0 ps)
    global route, slow corner: setup -12.7 ps (total -31.2 ps), hold 42.4 ps (total 0.0 ps)
    global route after repair, slow corner: setup 12.3 ps (total 0.0 ps), hold 44.9 ps (total 0.0 ps)
    detailed route, slow corner: setup 21.9 ps (total 0.0 ps), hold 44.5 ps (total 0.0 ps)
    detailed route, fast corner: hold 14.8 ps
    final, slow corner: setup 21.8 ps (total 0.0 ps), hold 44.5 ps (total 0.0 ps)
    final, fast corner: hold 14.8 ps

The global router's first routes at the routing stage overflowed by 4,412 tracks, against 6,170 in run 33, and it
ended with none. The detailed router and the ECO stage left no violation. The worst hold path at FF is a scan shift
path between two entries of bank 5's QS write buffer, +14.8 ps, and the scan path between the write buffers of
banks 1 and 2 that limited run 33 is no longer the worst.

============================= =========================== =========================== ================
Figure                        run 33 (bbe86e4)            run 34 (945cf75)            limit
============================= =========================== =========================== ================
cells, sign-off size count    149,563                     149,445                     150,000
cells at synthesis            150,920                     150,835
registers at synthesis        31,372                      31,246
placed utilization            57.7%                       57.6%                       62%
placed setup (SS, estimate)   -47.8 ps                    -30.5 ps
setup, final (SS)             +24.6 ps                    +21.8 ps                    0
hold, final (SS / FF)         +39.1 / +8.6 ps             +44.5 / +14.8 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,831                  0 of 1,912                  0
pin access pieces exempt      30,889 (670.910 um)         31,715 (674.451 um)
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      40.6 / 44.6 ps              32.9 / 23.7 ps              80 ps
insertion, core_clk (SS / FF) 316.1 / 220.5 ps            305.4 / 206.1 ps            350 ps
skew, ring_clk (SS / FF)      4.7 / 3.4 ps                1.4 / 1.5 ps                80 ps
insertion, ring_clk (SS / FF) 135.3 / 92.3 ps             131.9 / 88.4 ps             350 ps
SLVT share, final             23.2% of 191,961 cells      18.0% of 190,162 cells      28%
SLVT share, placed            17.3% of 167,817 cells      14.4% of 167,306 cells      28%
area                          32,933 um2 (64%)            32,773 um2 (64%)
scan shift, final netlist     PASS, 16 chains (7 inv.)    PASS, 16 chains (1 inv.)
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

Checks made on run 34: ``make checks``, ``make route-checks``, ``make scan-shift-final``, ``make equiv`` and ``make
four-state``, all passing (3 and 4 threads), and the sign-off size check. The testbench (``tb/run.sh``) passes 12
of 12 runs, design_review in 96 s.
The sign-off command's timing checks, run alone on run 34's views (``signoff run signoff/prq.toml --only
slack,corners,electrical,parasitics -j 8`` on 945cf75, 49 minutes), passed::

    PASS  electrical   13 of 13 items passed, 2905 s
    PASS  parasitics   3 of 3 items passed, 2914 s
    PASS  slack        36 of 36 items passed, 2920 s
    PASS  corners      11 of 11 items passed, 2921 s
    figures: period_ns=1.25 setup_slack_ns=0.027891 hold_slack_ns=0.011966

The worst setup path at SS runs from a class deficit of bank 5 to its PK read address (+27.9 ps), and the worst
hold path at FF from the arbiter's pick class register to bank 5's word register (+12.0 ps). The bench, coverage
and mutant checks run alone (``--only bench,coverage,mutants -j 4`` on 945cf75, 48 minutes) passed::

    PASS  bench        16 of 16 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 2875 s

Coverage is 98.6% of lines and 97.4% of branches. The mutant check catches 26 of 30 general mutants (bar 85%) and
14 of 20 control mutants (bar 70%). The survivors are general 0 (the round note's record of a word in the grant
register), 1 (a high bit of an ETS deficit in the owing compare), 11 and 21, and control 90, 99, 100, 101 and 102
(the hold of a refilled queue at a take-back, ``refilled_back``) and 108.

The hand-off views were built on run 34 (``make handoff PRQ_THREADS=4``, 18 minutes): every arc of the SS, TT and
FF models lies within 0.9 ps of the block's own timing (SS, ``grant_valid`` clock-to-output), the abstract check
passes its seven items, and the three rule counts read 0. A whole sign-off run on run 34 (``signoff run
signoff/prq.toml --record -j 10``) was stopped by the kernel for lack of memory after 42 minutes, while four
testbench builds of other work ran beside it. The checks that had ended passed::

    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  bench        16 of 16 items passed, 383 s
    PASS  crossings    7 of 7 items passed, 479 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  rtl          6 of 6 items passed, 711 s

The command's own process held 11.5 GB when it was stopped, beside two timing sessions of about 8 GB each, so a
whole run needs the machine's memory to itself. Run 34 has no whole sign-off run.

.. image:: route_34.png
   :width: 100%
