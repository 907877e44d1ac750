Run 12: the arbiter fixes for take-back and repeated pauses
============================================================

The bench run ``every_queue`` (the testbench record of run 03, third pass) found two misses of the RTL: an idle grant cycle
after a take-back, and a DWRR spread of 5.000 quanta across repeated pauses. Both are fixed in the arbiter, in
commits f44585c to dab5d7b (the testbench record of run 03, fourth pass), and the repeated pauses now run in the bench by
default. Run 12 is the build of that RTL with run 11's flow, from synthesis, on the fixed outline.

.. image:: route_12.png
   :width: 100%

=============================== ============================= =============================
Figure                          run 11 (RTL 160ea42)          run 12 (RTL dab5d7b)
=============================== ============================= =============================
cells at synthesis              135,655 (31,581 registers)    132,070 (31,615 registers)
synthesis estimate              -40 ps                        -148 ps
placement                       +30.4 ps                      -27.0 ps, 54% utilization
after the tree and repair       +47.6 / +41.7 / +19.0 ps      +17.8 / +40.6 / +19.6 ps
global route after repair       --                            +19.4 / +42.5 / +19.1 ps
final                           +30.0 / +40.9 / +16.0 ps      +22.6 / +42.8 / +17.3 ps
router violations               0                             0
trunk nets with wire below M5   6 of 1,929                    7 of 1,982
padding, reserved tracks        0 and 0                       0 and 0
skew, core_clk (SS / FF)        38.5 / 25.5 ps                35.9 / 26.3 ps
insertion, core_clk (SS / FF)   302.9 / 203.9 ps              317.8 / 214.2 ps
SLVT share                      24.4%                         23.3% of 174,528 cells
area after routing              31,535 um2                    31,313 um2 (61%)
scan shift (final netlist)      PASS, 16 chains               PASS, 16 chains
=============================== ============================= =============================

Slacks are setup at SS, hold at SS and hold at FF, from the flow. The placed slack of -27.0 ps is within the
specification's 5% of the period (-62 ps) and is closed by the repair after the tree. The worst placed path runs in
bank 1, from the write buffer's address flops to ``owe_last``, a bank path that the arbiter change did not touch:
synthesis optimises across the units, so the bank paths move with any change elsewhere.

Sign-off command on the RTL of run 12 (``--only bench,coverage,mutants``)::

    PASS  bench        15 of 15 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 465 s
    OPEN  mutants      1 of 2 items passed, 1466 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Not run on run 12: the whole sign-off run, the gate-level simulation and the Murphi models (which do not model the
pick room or the round step). Its figures come from the flow, the project's checks and the sign-off command's
function checks above. The hand-off views were built from run 12, and the abstract check passed (7 of 7). A clean
clone of commit aa1c675 ran CI with an empty HOME in 19 min 28 s and passed, with mutants open as above.

The arbiter change moved the mutant draw a little. Its survivors are the ETS refill flag (9), bank 6's last flag of
class 7 in the next-round pick (10), bank 1's round hold after a resume (18), the configuration unit's acknowledge
with its state stuck (22, caught by ``pause_resume`` on the RTL of run 11), and bank 0's stage-1 valid under a
configuration request (25). The repeated pauses that now run by default in ``every_queue`` do not catch 18.
