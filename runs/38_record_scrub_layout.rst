Run 38: the record scrub and the take-back mends laid out
=========================================================

Run 38 is ``make final`` on b5685d6, which carries the RTL of 04330c4. Four faults of the RTL of run 37 are mended
in it (design review T-22 to T-25):

* Every removal wrote its record and every grant of a queue's last word queued a granted stamp for the same PK write
  port, and the bank's first stage held while six stamps waited. With one-segment queues that empty at their grants
  a bank needs two PK writes a cycle, so the hold emptied grant slots and delayed posts. The stamp and the granted
  counts are now 21 bits wide, the stamps and the hold are gone, and a SCRUB op clears every spent record (bank
  plan, Class changes).
* A queue refilled after its emptying word was formed lost its parked word, its place or its deficit when a pause
  took its words back. The removal and the rotation of a refilled head write the visit end's record, the first
  returned word of such a queue puts back the deficit that the record holds and is parked also as a candidate, and
  the first candidate that comes back to an idle queue is parked (bank plan, Take-back and refunds).
* A fetched parked word that came back as a refund added its bytes to the deficit, so repeated pauses took the
  deficit out of its 16-bit range and the release wrote 0. Such a word is now parked again uncharged. A visit that
  a post ended after a word that left it open added a quantum that no returned word took back, and such an END now
  writes a record with no deficit, through which the first returned word takes the quantum out (04330c4).
* The Enqueue figures of the interface specification are the earlier ones again, with their misses listed.

The merged RTL first counted 152,781 cells by the sign-off size check, over its limit of 150,000. Same-function
rewrites of the bank's record tests, deficit sums and count selects (d5f72e5) brought it to 148,615, proved equal
to the merged RTL by the equivalence checker, the park of the first candidate of an idle queue (03c5cbb) to
149,250, and the record of a post-ended visit (04330c4) to 149,923, with 31,428 registers, 77 cells under the
limit. The synthesis estimate meets the clock with nothing to spare::

    Note: [FLOW-040] 151758 cells, 31428 of them registers, area 26126.7; the clock of 1250 ps is met with 0 ps
          to spare, by an estimate of the layout

The flow closed the design::

    worst slack max -62.16                                          (placed, estimate)
    clock tree, slow corner: setup 7.3 ps (total 0.0 ps), hold 41.0 ps (total 0.0 ps)
    global route after repair, slow corner: setup 16.6 ps (total 0.0 ps), hold 41.8 ps (total 0.0 ps)
    detailed route: 299 violations
    detailed route, slow corner: setup 19.3 ps (total 0.0 ps), hold 40.9 ps (total 0.0 ps)
    detailed route, fast corner: setup 298.4 ps (total 0.0 ps), hold 17.2 ps (total 0.0 ps)
    eco: 215 nets with routing violations are routed again
    eco: 0 stray pieces of trunk wire left
    thresholds: 55714 SLVT of 195152 cells (28.5%), 4975 to go back for 26%, 30132 candidates
    thresholds: 4975 cells back to LVT, 0 undone, 50739 SLVT left (26.0%)
    eco: 0 routing violations left
    final, slow corner: setup 18.3 ps (total 0.0 ps), hold 42.1 ps (total 0.0 ps)
    final, fast corner: setup 302.1 ps (total 0.0 ps), hold 17.0 ps (total 0.0 ps)

The placed estimate is 0.3 ps inside the plan's 5% of the period (62.5 ps). The global router ended with no
overflow. The detailed router left 299 violations after its rounds, which the ECO stage routed again to none, and
its trunk rounds moved 7 clock cells and blocked 9 boxes for the last 3 stray pieces of trunk wire. The worst hold
path at FF runs between two class backlogs of bank 4 (+17.0 ps).

The first layout of the merged RTL (d5f72e5, with the flow of run 37) closed at +22.6 ps setup at SS and +17.0 ps
hold at FF, but ``make route-checks`` failed its SLVT share, 54,574 of 191,593 cells (28.5%) against the
specification's 28%, since the tighter logic took more SLVT twins in the repairs. The ECO stage now takes cells
back to their LVT twins on the routed design, where the twin's footprint and pins are the same and no wire
changes (ad56499). Its first form took cells by their own slack alone, from the most slack down, and stopped at
280 cells on the RTL of 03c5cbb: the twins' input pins load their drivers differently, so cells on nets driven from
a critical path broke the 15 ps floor in every batch. The form kept (778401a) takes only cells with 60 ps of slack
whose input drivers keep 40 ps, skips a cell whose swap alone breaks a floor, and holds each corner above 10 ps of
setup and 5 ps of hold. On 03c5cbb it took 4,410 cells back, to 26.0%, at a cost of 4.0 ps of setup at SS (+11.3
ps at SS and +8.7 ps at FF at the flow's final step, whose worst hold path ended at ``scan_out[1]``). On those
views the sign-off command's slack (36 of 36 items), electrical (13 of 13), parasitics and corners checks passed,
run alone (``signoff run signoff/prq.toml --only slack,corners,parasitics,electrical,clocks,sdc,constrained,size``,
stopped after 35 minutes with these four and the size check passed, when the RTL changed again). On this run the
recovery took 4,975 cells back and cost nothing at SS.

============================= =========================== ===========================
Figure                        run 37 (2e9a5b5)            run 38 (b5685d6)
============================= =========================== ===========================
size check                    145,791                     149,923
placed setup (estimate)       -7.1 ps                     -62.2 ps
final setup, SS               +22.9 ps                    +18.3 ps
final hold, FF                +18.0 ps                    +17.0 ps
router violations             0                           0
trunk nets below M5           0 of 1,880                  0 of 1,911
padding, reserved tracks      0 and 0                     0 and 0
skew, core_clk (SS / FF)      28.1 / 23.8 ps              38.1 / 28.7 ps
insertion, core_clk (SS / FF) 310.9 / 210.7 ps            302.9 / 206.4 ps
skew, ring_clk (SS / FF)      2.2 / 2.2 ps                2.2 / 4.1 ps
insertion, ring_clk (SS / FF) 117.1 / 80.4 ps             120.6 / 82.1 ps
SLVT share, final             24.9% of 186,289 cells      26.0% of 195,280 cells
SLVT share, placed            16.0% of 160,740 cells      16.8% of 167,156 cells
placed utilization            56.7%                       58.0%
area                          32,515 um2 (64%)            33,578 um2 (66%)
============================= =========================== ===========================

Checks made on run 38: ``make checks``, ``make route-checks`` (every item passes), ``make scan-shift-final`` (16
chains), ``make equiv`` (EQUIVALENT, the placed netlist against the RTL) and ``make four-state`` with its self-test,
all with 4 threads, and the sign-off size check. The trunk count exempts 32,377 pin access pieces of 679.592 um.
The testbench passes all 12 runs on the RTL and bench of b5685d6 (``tb/run.sh``, 91.5 s of simulation), with 65
design_review cases. Of the cases run by name only, as listed misses, posts_during_stamp_hold takes posts 8, 6,
6 and 4 cycles apart, emptying_grant_posts_slots leaves 175 grant slots empty for 272 posts in 733 cycles (152
beyond the joins' allowance), and parked_word_refunded_seeds fails seed 1 alone (``visit_deficit`` at edge 3116),
where it failed seeds 1, 2, 4 and 9 on 03c5cbb.

The hand-off views were built on run 38 (``make handoff``, 4 threads). The timing models agree with the block's own
timing on every one of 1,032 arcs at each corner, within 0.9 ps at SS, 0.6 ps at TT and 0.6 ps at FF
(``grant_data[11]`` and ``enq_ready`` clock-to-output), against the tolerance of 5 ps. The abstract check passed (7
of 7), and the rule counts written with the views are zero.

The sign-off command's timing checks were run alone on run 38 (``signoff run signoff/prq.toml --only
slack,corners,parasitics,electrical,size``, 41 minutes) and passed::

    PASS  size         2 of 2 items passed, 42 s
    PASS  electrical   13 of 13 items passed, 2438 s
    PASS  parasitics   3 of 3 items passed, 2441 s
    PASS  slack        36 of 36 items passed, 2444 s
    PASS  corners      11 of 11 items passed, 2445 s
    figures: synth_cells=1.5174e+05 period_ns=1.25 setup_slack_ns=0.0249 hold_slack_ns=0.015239

A clean clone of fe5b670, which holds the RTL, bench and flow of run 38, passed the continuous-integration run
(``.ci/run`` with an empty HOME, 24 min 48 s): the flow's placement checks, early sign-off, equivalence, four-state
and scan shift with their self-tests, and ``signoff run --only lock,design,bench,coverage,mutants`` with design 14
of 14, bench 16 of 16 (83 s of simulation), coverage 98.8% of lines and 97.4% of branches, and 26 of 30 general and
14 of 20 control mutants caught (survivors general 1, 11, 21 and 27, control 91, 96, 97, 104, 106 and 107).

No whole sign-off run has been made on run 38, so it is not signed off. The checks that only a whole run makes on
its views (gate-level simulation, equivalence and RTL match of the final netlist, structure, crossings, DRC, LVS,
power, IR drop, the grid, routing, antennas, clocks, constraints and exceptions) were not run on them.
