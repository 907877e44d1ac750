Run 30: trunk count with the pin access defined
===============================================

The trunk-layer count passed every trunk piece below M5 whose box spanned four tracks of its layer or less,
wherever it lay. A trunk on M4 drawn as 25 collinear pieces of 160 nm counted 0, against 1 for the same 4 um as
one piece, and so did an M5 trunk that steps to another M5 track through a 144 nm M4 jog. The routing ECO used the
same test, so it never saw such pieces either.

Now every wire segment and patch of a trunk net below M5 counts, however short, unless it is a pin's access. A
piece is a pin's access when it lies wholly inside the box of one of the net's pins (cell or port), grown by four
tracks of the piece's own layer (``clock_access_tracks``). Vias are not counted. The count prints the number and
length of the access pieces it passes, along the centre line for wire and the long side for patches. Both layouts
above are self-test cases of ``make checks-test`` and fail the count, as does a cell set with 3 of 10 cells in SLVT
for the share check. The former count passed both trunk cases, so 4 of the 16 self-test checks fail with it.

Recount of the final database of 7626050
----------------------------------------

7626050 has run 29's RTL and flow, and its rebuilt layout gives run 29's figures. The full count finds stray
trunk wire that the former count passed::

    FAIL trunk_layers                9  of 1682 trunk nets, 11 pieces of 1.002 um below M5, 29535 pieces of 623.618 um exempt as pin access: ...

======================================================= ===== ========== ========== =============================
Net                                                     Layer Length     Gap to pin Nearest pin
======================================================= ===== ========== ========== =============================
``core_clk_macro_read_bank6_delay_net29401``            M2    2.8 tracks 1.6 tracks delay buffer input (BUFx2)
``core_clk_macro_read_bank0_delay_net29374``            M2    2.8 tracks 1.6 tracks delay buffer output (BUFx2)
``clknet_leaf_12_core_clk_tap_bank2_net``               M2    2.8 tracks 1.6 tracks clock gate input (ICGx5p33DC)
``clknet_leaf_3_core_clk_tap_bank5_net``                M2    2.9 tracks 1.6 tracks buffer output (BUFx16f)
``clknet_leaf_31_core_clk_tap_bank6_net``               M2    2.9 tracks 0.6 tracks clock gate input (ICGx5p33DC)
``clknet_leaf_31_core_clk_tap_bank6_net``               M3    0.8 tracks 3.5 tracks clock gate input (ICGx5p33DC)
``clknet_leaf_31_core_clk_tap_bank6_net``               M2    2.9 tracks 1.6 tracks buffer output (BUFx12f)
``clknet_leaf_44_core_clk_tap_bank3_net``               M2    2.9 tracks 1.1 tracks clock gate input (ICGx5p33DC)
``clknet_leaf_2_core_clk_tap_bank3_net``                M4    1.0 tracks 3.1 tracks buffer output (BUFx12f)
``clknet_0_bank_3__bank_unit_candidates_6__fifo__004_`` M4    1.0 tracks 3.1 tracks buffer output (BUFx12f)
``clknet_1_0__f_bank_3__bank_unit__03878_``             M4    3.3 tracks 0.3 tracks buffer output (BUFx12f)
======================================================= ===== ========== ========== =============================

The lengths are along the layer's tracks, and the two M4 pieces of one track are patches.

Eight of the pieces, on six nets, are M2 runs of about three tracks (one with an M3 step) between two pins of one
net that stand a few sites apart, as in run 13. The router takes the short run low down in place of the way up to
M5 and back. The other three are via landings just beyond the four tracks, two M4 patches and one M4 segment.

Fix
---

The ECO's stray test is now the count's own, so the moves and the blockages take the short pieces as well. A
stray piece that lay off to the side of its nearest pin, within that pin's span along the layer, got no blockage
before, and is now blocked along its whole length. No setting's value changed.

``make final`` on b7af59f, from the synthesis of 7626050 (same inputs), ran the ECO as follows:

========================= ================ ============================== ================================
ECO step                  Stray pieces     Nets routed again              7626050, former test
========================= ================ ============================== ================================
trunk nets routed again   20 nets          20                             11 nets
move round 1              21               38 (15 cells moved)            9 pieces, 18 nets (8 cells)
move round 2              14               19 (7 cells moved)             3, 5 (2 cells)
move round 3              7                9 (3 cells moved)              2, 3 (1 cell)
blockage round 1          7                4 (7 blockages)                2, 2 (2 blockages)
blockage round 2          2                2 (9 blockages in all)         1, 1 (3 in all)
blockage round 3          1                1 (10 in all)                  1, 1 (4 in all)
after round 3             0                --                             0 by the former test
========================= ================ ============================== ================================

Results
-------

============================= ================================ ================================ =========
Figure                        7626050 (former ECO)             b7af59f                          limit
============================= ================================ ================================ =========
trunk nets with stray wire    9 of 1,682 (11 pieces, 1.002 um) 0 of 1,682                       0
pin access pieces exempt      29,535 (623.618 um)              29,553 (623.598 um)
padding, reserved tracks      0 and 0                          0 and 0                          0
router violations             0                                0                                0
wiring check faults           220                              223
setup, final (SS)             +21.6 ps                         +22.4 ps                         0
hold, final (SS / FF)         +42.3 / +18.1 ps                 +42.3 / +18.1 ps                 0
skew, core_clk (SS / FF)      34.9 / 26.0 ps                   34.9 / 26.0 ps                   80 ps
insertion, core_clk (SS / FF) 302.8 / 204.8 ps                 302.8 / 204.8 ps                 350 ps
SLVT share, placed            14.9% of 165,575 cells           14.9% of 165,575 cells           28%
SLVT share, final             16.4% of 186,906 cells           16.4% of 186,906 cells           28%
============================= ================================ ================================ =========

The figures of b7af59f are from ``make route-checks``, which now also measures the SLVT share on the final
database, from the SLVT item of ``checks/placement.tcl`` on the placed database, and from the flow's logs. Those of
7626050 are from the same checks read on its final and placed databases. The placed netlist and the routed
database before the ECO are the same files in both layouts (equal md5 sums).

Every fault of the final stage's wiring check is a loop on M1 inside a cell's pin, on the tree builder's
``clknet_leaf`` nets, as in run 06, and the router counts none of them as a violation. The three new loops are on
``clknet_leaf_12_core_clk_tap_bank2_net`` and ``clknet_leaf_3_core_clk_tap_bank5_net`` of the table above and on
``clknet_leaf_19_core_clk_tap_bank4_net``.

``make handoff`` on b7af59f built and checked every view, and its index gives the trunk count with its 29,553
access pieces (623.598 um). Every timing model arc was within 0.9 ps of the block (SS 0.9, TT 0.6, FF 0.5 ps), and
the abstract check passed its seven items.

The scan shift on the final netlist passed (``make scan-shift-final``: 16 chains, 11 inverting). Not run on
b7af59f: the sign-off command and the equivalence check, whose input, the placed netlist, is unchanged.
