Run 15: the fixed RTL laid out from committed files
===================================================

Run 15 is ``make final`` on b4a934c in an empty build folder: synthesis, floorplan on the fixed outline (die
508.63 x 105.84 um, core 504.31 x 101.52 um), placement, tree, routing, the routing ECO and the final views. Its RTL
is that of 60909c7, with both fixes of the testbench record of run 03, seventh pass. The flow is that of run 13.
The final DEF and netlist have the same SHA-256 sums as those of run 14, so run 15 repeats run 14 exactly from the
files on main (the GDS differs only in its time stamps).

Results
-------

============================= ========================= =========================== ================
Figure                        run 13 (6afcb3d)          run 15 (b4a934c)            limit
============================= ========================= =========================== ================
cells at synthesis            132,070                   138,573
registers at synthesis        31,615                    32,567
placed setup (SS, estimate)   -27.0 ps                  -38.5 ps
setup, final (SS)             +22.6 ps                  +14.7 ps                    0
hold, final (SS / FF)         +42.8 / +17.3 ps          +40.0 / +14.6 ps            0
router violations             0                         0                           0
trunk nets with wire below M5 0 of 1,982                0 of 1,929                  0
padding, reserved tracks      0 and 0                   0 and 0                     0
skew, core_clk (SS / FF)      35.9 / 26.3 ps            30.9 / 23.0 ps              80 ps
insertion, core_clk (SS / FF) 317.8 / 214.2 ps          304.2 / 206.4 ps            350 ps
skew, ring_clk (SS / FF)      --                        4.3 / 3.0 ps                80 ps
SLVT share                    23.3% of 174,528 cells    20.0% of 181,675 cells      28%
area                          31,313 um2 (61%)          32,093 um2 (63%)
scan shift, final netlist     PASS, 16 chains           PASS, 16 chains
============================= ========================= =========================== ================

Setup, hold and area are from the final step's report (slow and fast corners, extracted parasitics), skew and
insertion from the project's clock tree check, the rule counts from its rule check and the SLVT share from the
placement check run on ``7_final.odb``. The worst final setup path runs from bank 4's second-stage index
(``s2_index[6]``) into the read address of its QS register file, as in runs 13 and 14. The scan shift simulation
ran on ``7_final.v``: 16 chains, 15 of 2,162 or 2,163 flops and one of 127, two of them inverting.

What sets the insertion delay
-----------------------------

The latest register at SS is ``bank[2].bank_unit.classes[4].quantum[1]``, at the west end of the strip. Its launch
clock path in the timing report of the final database, with the late derate, is::

    core_clk (in)                           15.4    15.4
    core_clk_root/Y (BUFx24)                38.2    53.5
    core_clk_spine_west/Y (BUFx24)          69.7   123.2
    core_clk_tap_bank2_delay26269/Y (BUFx2) 30.8   154.1
    core_clk_tap_bank2/Y (BUFx16f)          25.4   179.5
    four levels of the tap's own tree      131.1   310.6

About 180 ps of it is the trunk. The root buffer stands at the north mid-edge (x = 253 um) and drives the west
and east spine buffers 149 um and 125 um away (x = 104 and 379 um), so most of the 70 ps on the line of
``core_clk_spine_west`` is that length of trunk wire. The spine buffer then drives the taps of banks 0 to 2, up to
64 um either side of it. The taps of banks 2 and 3 and the centre tap have BUFx2 delay cells in front of them (31 ps
on this path) that balance them against the other taps. The remaining 131 ps are the four buffer levels under a bank
tap, set by the leaf fanout of 64 and the roughly 4,600 registers of a bank. The clock tree check, which reads the
tree without the derate, gives 304.2 ps at SS, 45.8 ps (13%) inside the limit of 350 ps. The margin would grow
first by moving the spine buffers nearer the root's drop or driving each half spine from two buffers, since the
trunk wire is the largest single part.

Not run on run 15 in this record: the hand-off views, gate-level simulation and the whole sign-off run.

.. image:: route_15.png
   :width: 100%
