Run 38: the record scrub and the take-back mends laid out
=========================================================

Run 38 is ``make final`` on 778401a, which carries the RTL of 03c5cbb. Four faults of the RTL of run 37 are mended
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
  deficit out of its 16-bit range and the release wrote 0. Such a word is now parked again uncharged.
* The Enqueue figures of the interface specification are the earlier ones again, with their misses listed.

The merged RTL first counted 152,781 cells by the sign-off size check, over its limit of 150,000. Same-function
rewrites of the bank's record tests, deficit sums and count selects (d5f72e5) brought it to 148,615, proved equal
to the merged RTL by the equivalence checker, and the last mend (03c5cbb) to 149,250, with 31,372 registers. The
synthesis estimate meets the clock by 3 ps::

    PASS  size         2 of 2 items passed, 34 s
    Note: [FLOW-040] 150826 cells, 31372 of them registers, area 25906.8; the clock of 1250 ps is met with 3 ps
          to spare, by an estimate of the layout

The flow closed the design::

    worst slack max -48.66                                          (placed, estimate)
    clock tree, slow corner: setup 4.7 ps (total 0.0 ps), hold 41.1 ps (total 0.0 ps)
    global route, slow corner: setup -13.9 ps (total -68.2 ps), hold 36.3 ps (total 0.0 ps)
    global route after repair, slow corner: setup 14.3 ps (total 0.0 ps), hold 40.2 ps (total 0.0 ps)
    detailed route, slow corner: setup 15.2 ps (total 0.0 ps), hold 40.8 ps (total 0.0 ps)
    detailed route, fast corner: setup 314.4 ps (total 0.0 ps), hold 17.3 ps (total 0.0 ps)
    thresholds: 53974 SLVT of 190633 cells (28.3%), 4410 to go back for 26%, 23653 candidates
    thresholds: 4410 cells back to LVT, 0 undone, 49564 SLVT left (26.0%)
    final, slow corner: setup 11.3 ps (total 0.0 ps), hold 37.4 ps (total 0.0 ps)
    final, fast corner: setup 308.0 ps (total 0.0 ps), hold 8.7 ps (total 0.0 ps)

The global router ended with no overflow and the detailed router with no violation. The ECO stage moved 22 clock
cells and blocked 51 boxes to take the last 10 stray pieces of trunk wire off the layers below M5, and no routing
violation was left. The worst hold path at FF after it ends at ``scan_out[1]`` (+8.7 ps, from a membership flop
of bank 0), against +17.3 ps inside the banks at detailed routing.

The first layout of the merged RTL (d5f72e5, with the flow of run 37) closed at +22.6 ps setup at SS and +17.0 ps
hold at FF, but ``make route-checks`` failed its SLVT share, 54,574 of 191,593 cells (28.5%) against the
specification's 28%, since the tighter logic took more SLVT twins in the repairs. The ECO stage now takes cells
back to their LVT twins on the routed design, where the twin's footprint and pins are the same and no wire
changes (ad56499). Its first form took cells by their own slack alone, from the most slack down, and stopped at
280 cells on this RTL: the twins' input pins load their drivers differently, so cells on nets driven from a
critical path broke the 15 ps floor in every batch. The form kept (778401a) takes only cells with 60 ps of slack
whose input drivers keep 40 ps, skips a cell whose swap alone breaks a floor, and holds each corner above 10 ps of
setup and 5 ps of hold. It cost 4.0 ps of setup at SS.

============================= =========================== ===========================
Figure                        run 37 (2e9a5b5)            run 38 (778401a)
============================= =========================== ===========================
size check                    145,791                     149,250
placed setup (estimate)       -7.1 ps                     -48.7 ps
final setup, SS               +22.9 ps                    +11.3 ps
final hold, FF                +18.0 ps                    +8.7 ps
router violations             0                           0
trunk nets below M5           0 of 1,880                  0 of 1,776
padding, reserved tracks      0 and 0                     0 and 0
skew, core_clk (SS / FF)      28.1 / 23.8 ps              34.7 / 21.3 ps
insertion, core_clk (SS / FF) 310.9 / 210.7 ps            310.4 / 205.4 ps
skew, ring_clk (SS / FF)      2.2 / 2.2 ps                1.5 / 2.5 ps
insertion, ring_clk (SS / FF) 117.1 / 80.4 ps             106.8 / 75.6 ps
SLVT share, final             24.9% of 186,289 cells      26.0% of 190,761 cells
SLVT share, placed            16.0% of 160,740 cells      17.0% of 165,830 cells
placed utilization            56.7%                       57.5%
area                          32,515 um2 (64%)            32,955 um2 (64%)
============================= =========================== ===========================

Checks made on run 38: ``make checks``, ``make route-checks`` (every item passes), ``make scan-shift-final`` (16
chains), ``make equiv`` (EQUIVALENT, the placed netlist against the RTL) and ``make four-state`` with its self-test,
all with 4 threads, and the sign-off size check. The trunk count exempts 30,902 pin access pieces of 659.018 um.
The testbench passes all 12 runs on the RTL and bench of de272eb (``tb/run.sh``, 87.7 s of simulation), with 65
design_review cases.

No whole sign-off run has been made on run 38, so it is not signed off.
