Run 13: the last stray trunk wire
=================================

Run 12 left clock trunk wire below M5 on 7 of 1,982 trunk nets, on its final database. Run 13 (6afcb3d) has the
RTL and the flow of run 12 up to the routing ECO, so the placement, the tree and the detailed route are the same
cell for cell. Only the ECO's last step is new.

The seven pieces, as the trunk-layer count listed them on run 12:

================================================ ===== ======= ============ ===================================
Net                                              Layer Length  Gap to pin   Nearest pin
================================================ ===== ======= ============ ===================================
``clknet_3_2__f_core_clk_tap_bank1_net``         M4    4.3 tr  1.4 tracks   buffer output (BUFx16f)
``clknet_leaf_9_core_clk_tap_bank3_net``         M2    8.3 tr  1.1 tracks   clock gate input (ICGx5p33DC)
``clknet_leaf_42_core_clk_tap_bank0_net``        M2    4.3 tr  0.6 tracks   clock gate input (ICGx6p67DC)
``clknet_leaf_59_core_clk_tap_bank0_net``        M2    4.3 tr  1.1 tracks   clock gate input (ICGx5p33DC)
``clknet_leaf_78_core_clk_tap_bank0_net``        M2    4.3 tr  1.1 tracks   clock gate input (ICGx5p33DC)
``clknet_leaf_135_core_clk_tap_bank0_net``       M2    4.3 tr  1.1 tracks   clock gate input (ICGx6p67DC)
``clknet_leaf_53_core_clk_tap_bank5_net``        M3    10.0 tr 0 tracks     buffer output (BUFx12f)
================================================ ===== ======= ============ ===================================

Five of them join a buffer's output to a clock gate a few sites away on M2, in a run from pin to pin
(``clknet_leaf_9`` runs 470 nm of M2 from the buffer's via stack at x = 283.977 um to the gate's pin at 284.383 um).
Four of the five stand in bank 0's packed rows at the west edge, where the moves of the ECO found no free room
within 60 sites and two rows. Moving more cells would not change the cause, since the router prefers the short
M2 run between two close pins to the way up to M5 and back.

Fix
---

After the move rounds, the part of each stray piece that lies beyond the reach of its nearest pin (four tracks) is
covered by a routing blockage on its layer, one track wider on either side, and the net is routed again. The
blockages of a round stay for the later rounds, so that the router cannot go back to an earlier place, and are
removed before the fill. No other net is routed again, and the router's check afterwards reports no violation. The
flow log counted the router's violations as an empty figure, because the check returns none, so the count now comes
from the report that the check writes (seen at 141 on a copy of the database with a blockage over live wire).

========================= ====================== ========================
ECO step (run 13)         Stray pieces before    Nets routed again
========================= ====================== ========================
trunk nets routed again   25 nets                25
move round 1              22                     50 (18 cells moved)
move round 2              9                      20 (5 cells moved)
move round 3              7                      11 (2 cells moved)
blockage round 1          7                      7 (7 blockages)
blockage round 2          2                      2 (9 blockages in all)
blockage round 3          2                      2 (11 in all)
blockage round 4          1                      1 (12 in all)
after round 4             0                      --
========================= ====================== ========================

Results
-------

============================= ========================= =========================
Figure                        run 12 (6e08dd3)          run 13 (6afcb3d)
============================= ========================= =========================
trunk nets with wire below M5 7 of 1,982                0 of 1,982
padding, reserved tracks      0 and 0                   0 and 0
setup, final (SS)             +22.6 ps                  +22.6 ps
hold, final (SS / FF)         +42.8 / +17.3 ps          +42.8 / +17.3 ps
router violations             0                         0
skew, core_clk (SS / FF)      35.9 / 26.3 ps            35.9 / 26.3 ps
insertion, core_clk (SS / FF) 317.8 / 214.2 ps          317.8 / 214.2 ps
SLVT share                    23.3% of 174,528 cells    23.3% of 174,528 cells
area                          31,313 um2 (61%)          31,313 um2 (61%)
scan shift, final netlist     PASS, 16 chains           PASS, 16 chains
============================= ========================= =========================

The twelve nets routed again under blockages change the timing by less than the reports' last digit. All three
rule counts are zero on the final database (``make route-checks`` on run 13).

.. image:: route_13.png
   :width: 100%
