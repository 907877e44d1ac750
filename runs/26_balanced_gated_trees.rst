Run 26: balanced gated trees on the rewritten arbiter
=====================================================

Run 26 is ``make final`` on 1777804: run 25's RTL (7c8787f) and placement, with the gated clock trees built with no
skew on purpose (run 25's record gives the cause). The flow redid the clock tree and the stages after it. The tap
trees came out between 120.5 and 148.7 ps, against up to 208.4 ps on run 25, and only five delay buffers were
needed to bring the taps into line::

    core_clk_tap_bank1_net  4862 sinks  latency 130.5 - 148.7 ps  skew 18.2 ps
    core_clk_tap_centre_net 3385 sinks  latency 120.5 - 128.4 ps  skew 7.9 ps

The insertion delay at SS fell to 302.9 ps, 47 ps inside the specification's 350 ps and the lowest of any run,
and the skew to 33.0 ps. Timing closed as before::

    placed (estimate): setup -41.1 ps
    global route, slow corner: setup -12.5 ps (total -50.1 ps), hold 36.7 ps (total 0.0 ps)
    global route after repair, slow corner: setup 17.1 ps (total 0.0 ps), hold 40.5 ps (total 0.0 ps)
    detailed route, slow corner: setup 29.8 ps (total 0.0 ps), hold 39.0 ps (total 0.0 ps)
    final, fast corner: hold 17.7 ps

The global router's overflow fell from 1,351 tracks at its first routes to 0, and its tightest area reads 112% of
what the detailed router can fill over 0.6% of the die, which it routed with no violation. The routing ECO cleared
the stray trunk pieces in six blockage rounds.

============================= =========================== =========================== ================
Figure                        run 24 (a9adef6)            run 26 (1777804)            limit
============================= =========================== =========================== ================
cells, sign-off size count    150,760                     149,682                     150,000
cells at synthesis            152,188                     151,350
registers at synthesis        30,232                      30,232
cell area at synthesis        25,592.4 um2                25,551.3 um2
synthesis estimate            met by 0 ps                 met by 2 ps
placed utilization            56.6%                       56.5%                       62%
placed setup (SS, estimate)   -60.0 ps                    -41.1 ps
setup, final (SS)             +23.9 ps                    +29.8 ps                    0
hold, final (SS / FF)         +41.9 / +17.7 ps            +39.0 / +17.7 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,796                  0 of 1,869                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      35.3 / 32.9 ps              33.0 / 24.1 ps              80 ps
insertion, core_clk (SS / FF) 316.1 / 216.0 ps            302.9 / 202.8 ps            350 ps
skew, ring_clk (SS / FF)                                  6.6 / 4.5 ps                80 ps
insertion, ring_clk (SS / FF)                             164.4 / 112.0 ps            350 ps
SLVT share                    16.4% of 188,627 cells      18.4% of 188,023 cells      28%
area                          32,171 um2 (63%)            32,147 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The insertion delay at SS is set by the trunk from the north mid-edge to the far banks and the leaf trees below
the taps. The latest register is in bank 5, and no tap tree is deeper than six levels.

Checks made on run 26: the placement checks (``make checks``), the clock and rule checks on the final database
(``make route-checks``), the scan shift through all sixteen chains of the final netlist (``make
scan-shift-final``), the equivalence of the placed netlist (``make equiv``), the SLVT share on the final database
and the sign-off size check alone (``signoff run --only size``, 97 s, 149,682 cells).

Whole sign-off run
------------------

A whole sign-off run (``signoff run signoff/prq.toml --record -j 8``) was started on run 26's final views, in a
checkout of 1777804 with a copy of its build. The kernel killed it for lack of memory after 107 minutes, while
two layouts and a slack check of later runs and three testbench builds ran beside it (``Out of memory: Killed
process ... (python3) ... anon-rss:12677308kB``). It gave no verdict and wrote no figures to runs/signoff.csv. The
checks that had ended before that:

=============================== ======= ==========================================================================
Check                           Result  Items or note
=============================== ======= ==========================================================================
lock, size, design, structure   PASS    2, 2, 14 and 7 items
equiv, rtl                      PASS    6 and 7 items, with scan_en at 0; one compare point of rtl rests on random
                                        cycles (cfg.parked_sample[7])
grid, placement, macros         PASS    7, 4 and 7 items
drc, lvs                        PASS    3 and 7 items; the register file is a black box, and the kit has no LVS
                                        deck
crossings                       PASS    7 items
power, parasitics, corners      PASS    4, 3 and 11 items
electrical, slack               PASS    13 and 36 items, both modes at SS, TT and FF
bench                           OPEN    15 of 16, design_review fails (post_storm, take_back_rate) under its
                                        pending row
coverage, mutants               OPEN    cannot run while design_review fails
gatesim                         OPEN    22 of 24, design_review fails on both netlists as on the RTL
ir                              not     VDD ended at 2.25% (15.7 mV); VSS did not run
ended                           
routing, clocks, sdc,           not     killed before their end
constrained, exceptions,        ended
goals, levels, faults, record
=============================== ======= ==========================================================================

The worst slacks of its timing, in ps:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Hold SS      Setup TT     Hold TT      Setup FF     Hold FF
====== ============ ============ ============ ============ ============ ============
func   +40.9        +38.4        +284.9       +27.3        +357.5       +15.2
shift  +905.2       +38.4        +982.5       +27.3        +1,026.0     +15.2
====== ============ ============ ============ ============ ============ ============

A whole run must have the machine's memory to itself, apart from light work. The next whole run should be made on
the RTL that passes the bench.

.. image:: route_26.png
   :width: 100%
