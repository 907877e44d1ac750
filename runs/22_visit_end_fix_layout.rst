Run 22: the visit-end fix laid out
==================================

Run 22 is ``make final`` on 850938b, the RTL of c17a3c7: run 21's RTL with one change in the bank's first stage.
A continued visit end (row 7) now passes over another class's waiting visit end (row 8) at most once in a row, so a
class whose visits end at every word no longer starves the other classes of its bank (testbench record of run 03,
section "Visit ends of two classes in one bank"). The change adds one flop a bank. The flow is that of run 21.

The placed design starts 35 ps worse than run 21's, inside the placement gate, and the flow closed it::

    placed (estimate): setup -22.7 ps
    clock tree, slow corner: setup 8.9 ps (total 0.0 ps), hold 38.8 ps (total 0.0 ps)
    global route after repair, slow corner: setup 15.6 ps (total 0.0 ps), hold 42.7 ps (total 0.0 ps)
    detailed route, slow corner: setup 19.7 ps (total 0.0 ps), hold 41.4 ps (total 0.0 ps)
    final, fast corner: hold 16.4 ps

The routing ECO moved ten clock cells and one blockage to clear eleven trunk nets with wire below M5, after the
router had left them there, and ended with no stray trunk wire and no routing violation.

============================= =========================== =========================== ================
Figure                        run 21 (78bca77)            run 22 (850938b)            limit
============================= =========================== =========================== ================
cells, sign-off size count    148,949                     147,809                     150,000
registers at synthesis        30,722                      30,729
cell area at synthesis        25,596.2 um2                25,469.1 um2
placed utilization            56.4%                       56.5%                       62%
placed setup (SS, estimate)   +12.7 ps                    -22.7 ps
setup, final (SS)             +16.4 ps                    +19.7 ps                    0
hold, final (SS / FF)         +46.2 / +15.7 ps            +41.4 / +16.4 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,677                  0 of 1,878                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      30.6 / 24.7 ps              45.9 / 30.0 ps              80 ps
insertion, core_clk (SS / FF) 316.5 / 212.0 ps            309.4 / 205.9 ps            350 ps
SLVT share                    17.0% of 186,614 cells      16.9% of 185,393 cells      28%
area                          32,033 um2 (63%)            32,072 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

The placement checks, the clock and rule checks on the final database (``make checks route-checks``), the scan shift
on the final netlist and the equivalence check of the placed netlist (``make equiv``) pass, and the sign-off size
check passes alone (``signoff run --only size``). Run 22 has had no whole sign-off run; the whole run of this
session was made on run 21 (record of the whole sign-off run on run 21). Six cases of design_review fail on this RTL
and stand on the pending list.

.. image:: route_22.png
   :width: 100%
