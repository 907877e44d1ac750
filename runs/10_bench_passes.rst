Run 10: the bench passes
========================

Commit 160ea42 changes the RTL after the freeze for the three failing runs, as the testbench record of run 03 records (second
pass). The build is that of commit c3818a5, from synthesis, on the fixed outline.

.. image:: route_10.png
   :width: 100%

================================ ===========================================
Figure                           run 10 (a)
================================ ===========================================
cells at synthesis               135,655 (31,581 registers, 24,298.0 um2)
outline                          fixed, 52.1% of the area
placement                        +30.4 ps setup, TNS 0, 54% utilization
after the tree                   +37.6 / +39.9 / +19.0 ps
global route after repair        +17.7 / +41.3 / +18.7 ps
detailed route                   +27.6 / +39.6 / +15.2 ps, 0 router faults
skew, core_clk                   36.1 ps at SS, 26.2 ps at FF
insertion, core_clk              302.5 ps at SS, 205.3 ps at FF
trunk layers                     FAIL: 45 of 1,929 trunk nets
padding, reserved tracks         0 and 0
SLVT share (final database)      20.3% of 176,455 cells
scan shift (final netlist)       PASS, 16 chains
hand-off views                   built, abstract check and self-test pass
================================ ===========================================

(a) setup slack at SS, hold slack at SS, hold slack at FF, from the flow.

The sign-off command's checks on this RTL (``--only lock,design,bench,coverage,mutants``): bench 14 of 14 (all ten
runs, ``grant_idle_cycles`` 0, ``unmask_cycles`` 19, ``pause_mask_cycles`` 0), coverage passes its bar of 90% of
lines and branches, and mutants 19 of 30 caught in the general draw (63%, at least 85%) while the control-logic
draw passes. The 11 survivors are listed in signoff/pending and need sharper tests. A clean clone ran CI with
these checks in 16 min 37 s and passed. The whole sign-off run on run 10 has a record of its own, the whole sign-off run on run 10.
