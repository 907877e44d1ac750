Run 31: the bank, output and round fixes laid out at the highest synthesis effort
=================================================================================

Run 31 is ``make final`` on e2bf1a1. Its RTL carries the fixes of design-review faults T-8, T-10 to T-14 and T-16
to T-18 (design review, section Faults found in testing): the valid outputs gated by their synchronized resets,
the refilled queue that rejoins with its quantum alone, returned deficits summed modulo 2^16 in QS, refunds
committed after the class's taken-back words, the post age restarted by every post taken, the unmask count that
ignores a class with nothing parked, and a bank that goes on into the next class round held mid-round until its
first credit is in. T-15 (class_change_out) is not fixed. The flow is run 30's.

Synthesis first ran at its default effort on this RTL and gave 152,070 cells, 150,447 by the sign-off size check,
over its 150,000. The counts of the seven identical banks spread from 18,610 to 19,379 cells, so the excess came
from the search and not from the RTL's structure. ``synthesize -effort max`` keeps the best of several builds and
gave 143,154 cells (141,840 by the size check), with the estimate met by 2 ps at both efforts::

    PASS  size         2 of 2 items passed, 102 s
    figures: logic_cells=141840

The flow closed the placed design::

    placed (estimate): setup -70.8 ps
    global route, slow corner: setup -20.7 ps (total -150.1 ps), hold 34.8 ps (total 0.0 ps)
    global route after repair, slow corner: setup 12.2 ps (total 0.0 ps), hold 44.1 ps (total 0.0 ps)
    detailed route, slow corner: setup 22.9 ps (total 0.0 ps), hold 43.5 ps (total 0.0 ps)
    detailed route, fast corner: hold 17.8 ps
    final, fast corner: hold 16.6 ps

The global router's first routes overflowed by 1,792 tracks and it ended with none; the detailed router left no
violation.

============================= =========================== =========================== ================
Figure                        run 30 (b7af59f)            run 31 (e2bf1a1)            limit
============================= =========================== =========================== ================
cells, sign-off size count    149,172                     141,840                     150,000
cells at synthesis            150,332                     143,154
registers at synthesis        30,246                      30,099
placed utilization            56.5%                       55.2%                       62%
placed setup (SS, estimate)   -45.8 ps                    -70.8 ps
setup, final (SS)             +22.4 ps                    +22.9 ps                    0
hold, final (SS / FF)         +42.3 / +18.1 ps            +43.5 / +16.6 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,682                  0 of 2,021                  0
pin access pieces exempt      29,553 (623.598 um)         33,348 (712.412 um)
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      34.9 / 26.0 ps              28.7 / 24.9 ps              80 ps
insertion, core_clk (SS / FF) 302.8 / 204.8 ps            315.6 / 216.6 ps            350 ps
skew, ring_clk (SS / FF)      2.0 / 2.5 ps                4.2 / 3.4 ps                80 ps
insertion, ring_clk (SS / FF) 124.4 / 85.5 ps             142.9 / 96.8 ps             350 ps
SLVT share, final             16.4% of 186,906 cells      18.9% of 181,722 cells      28%
SLVT share, placed            14.9% of 165,575 cells      12.5% of 159,201 cells      28%
area                          32,058 um2 (63%)            31,604 um2 (62%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains (8 inv.)
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

Checks made on run 31: ``make checks``, ``make route-checks`` (with the SLVT share on the final database),
``make scan-shift-final`` and ``make equiv``, all passing, and the sign-off size check. A whole sign-off run on
run 31 followed (its own record). The testbench on e2bf1a1 (``tb/run.sh``) passes every run but design_review,
which fails only class_change_out (T-15). Not run: the hand-off views.

.. image:: route_31.png
   :width: 100%
