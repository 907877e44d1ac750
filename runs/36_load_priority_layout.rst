Run 36: the LOAD ahead of another class's drain and walk steps laid out
=======================================================================

Run 36 is ``make final`` on c42053b, the RTL of run 35 with one more bank fix. While a class in RUN wants a LOAD,
the drain or walk step of another class that would follow its last one gives way, and the LOAD takes the bank's
op slot (design review T-21). Before it, a post that refilled the only class-2 queue of bank 2 waited 19 cycles for
its LOAD while class 1's drain held the op slot every cycle, the arbiter counted bank 2 as mid-round for class 2
with no credit, and the grant port stood idle for up to 12 cycles with words grantable in two to four banks
(refilled_parked_word, 15 ``grant_idle`` errors on b8d5436 in the design_review run). The step's select takes one
more term, from flops. The flow, constraints and settings are run 32's.

The sign-off size check counts 141,471 cells, and the synthesis estimate met the clock by 2 ps::

    PASS  size         2 of 2 items passed, 98 s
    figures: synth_cells=1.4273e+05        (logic_cells 141471 in report.json)

The flow closed the placed design::

    placed (estimate): setup -70.7 ps
    clock tree, slow corner: setup 2.2 ps (total 0.0 ps), hold 39.7 ps (total 0.0 ps)
    global route, slow corner: setup -27.6 ps (total -509.8 ps), hold 29.5 ps (total 0.0 ps)
    global route after repair, slow corner: setup 13.8 ps (total 0.0 ps), hold 40.8 ps (total 0.0 ps)
    detailed route, slow corner: setup 24.8 ps (total 0.0 ps), hold 39.8 ps (total 0.0 ps)
    final, slow corner: setup 25.6 ps (total 0.0 ps), hold 39.8 ps (total 0.0 ps)
    final, fast corner: hold 17.1 ps

The placed estimate misses the plan's budget of -62 ps (design plan, Budgets) by 8.7 ps. Its worst path runs from
bank 2's second-stage index to its PK macro, the PK request address, which the new term does not touch; run 35
placed the same path at -5.4 ps, and the repair after global routing closed it. The cause of the difference was not
traced. The global router ended with no overflow, and the detailed router and the ECO stage left no violation. The
ECO stage moved 14 clock cells and set 20 blockages to take the last 24 pieces of trunk wire off M1 to M4. The worst
setup path at SS runs from a class backlog of bank 4 to its PK macro (+25.6 ps), and the worst hold path at FF from
bank 0's PK write register to a class quantum (+17.1 ps).

============================= =========================== =========================== ================
Figure                        run 35 (b8d5436)            run 36 (c42053b)            limit
============================= =========================== =========================== ================
size check                    141,641                     141,471                     150,000
placed setup (estimate)       -5.4 ps                     -70.7 ps                    -62 ps (budget)
final setup, SS               +19.7 ps                    +25.6 ps                    0
final hold, FF                +17.8 ps                    +17.1 ps                    0
router violations             0                           0                           0
trunk nets below M5           0 of 1,855                  0 of 1,829                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      37.9 / 35.8 ps              38.1 / 31.7 ps              80 ps
insertion, core_clk (SS / FF) 318.6 / 214.7 ps            305.0 / 205.0 ps            350 ps
skew, ring_clk (SS / FF)      2.0 / 1.4 ps                2.7 / 3.8 ps                80 ps
insertion, ring_clk (SS / FF) 125.2 / 83.7 ps             118.6 / 80.2 ps             350 ps
SLVT share, final             24.7% of 181,566 cells      23.1% of 179,344 cells      28%
SLVT share, placed            17.2% of 157,609 cells      17.9% of 157,487 cells      28%
placed utilization            55.3%                       55.2%                       62%
area                          31,755 um2 (62%)            31,436 um2 (61%)
============================= =========================== =========================== ================

Checks made on run 36: ``make checks``, ``make route-checks``, ``make scan-shift-final``, ``make equiv`` and ``make
four-state`` (4 threads), and the sign-off size check. The trunk count exempts 30,409 pin access pieces of 646.913
um.

The sign-off command's timing checks, run alone on run 36's views (``signoff run signoff/prq.toml --only
slack,corners,electrical,parasitics -j 8`` on c42053b, 55 minutes, beside the bench, coverage and mutant checks and
the hand-off views), passed::

    PASS  electrical   13 of 13 items passed, 3286 s
    PASS  parasitics   3 of 3 items passed, 3286 s
    PASS  slack        36 of 36 items passed, 3292 s
    PASS  corners      11 of 11 items passed, 3292 s
    figures: period_ns=1.25 setup_slack_ns=0.034501 hold_slack_ns=0.01583

The bench, coverage and mutant checks run alone (``--only bench,coverage,mutants -j 4`` on c42053b, 55 minutes)::

    PASS  bench        16 of 16 items passed, 741 s
    PASS  coverage     3 of 3 items passed, 1102 s
    FAIL  mutants      1 of 2 items passed, 3290 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Coverage is 98.8% of lines and 97.5% of branches. The mutant check catches 25 of 30 general mutants, one short of
its bar, and 14 of 20 control mutants (bar 70%). The general survivors are 0 (bank 5's record of its own word
standing in the grant register), 1 (a high bit of an ETS deficit in the owing compare), 11 (a bank's advance flag in
the arbiter's mid-round hold), 21 (a bit of the write buffer's room count) and 27 (the mode compare that clears bank
1's round hold of a resumed list whose first word is still to form), and the control survivors 91, 96, 97, 104, 106
and 107. The miss stands in signoff/pending.

The hand-off views were built on run 36 (``make handoff PRQ_THREADS=4``, 20 minutes): every arc of the SS, TT and
FF models lies within 2.3 ps of the block's own timing (TT, ``ring_in_valid`` hold), and within 1.0 ps at SS and
0.7 ps at FF, the abstract check passes its seven items, the self-tests of both checks pass, and the three rule
counts read 0. Not run on run 36: a whole sign-off run.

.. image:: route_36.png
   :width: 100%
