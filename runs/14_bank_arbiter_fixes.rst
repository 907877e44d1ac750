Run 14: the bank and arbiter fixes for the last two bench misses
================================================================

Run 14 (a2dfcb8) builds the RTL with the two fixes of the testbench record of run 03, seventh pass: each bank keeps
the queue of the oldest word that came back after a flush and enters the resumed list there, and the arbiter picks
in the first cycle of a pause that is sure to free a place in the output stage. The flow is that of run 13.
Commit a2dfcb8 stood on a branch that the repository did not keep; its RTL is that of 60909c7 on main.

Synthesis gives 138,573 cells, 32,567 of them registers (132,070 and 31,615 in run 12). The 952 new registers are
the kept queue and its tail, 17 a class in each bank. The synthesis estimate of the layout misses the clock by
146 ps (148 ps in run 12), and the layout meets it.

Results
-------

============================= ========================= =========================
Figure                        run 13 (6afcb3d)          run 14 (a2dfcb8)
============================= ========================= =========================
cells at synthesis            132,070                   138,573
placed setup (SS)             -27.0 ps                  -38.5 ps
setup, final (SS)             +22.6 ps                  +14.7 ps
hold, final (SS / FF)         +42.8 / +17.3 ps          +40.0 / +14.6 ps
router violations             0                         0
trunk nets with wire below M5 0 of 1,982                0 of 1,929
padding, reserved tracks      0 and 0                   0 and 0
skew, core_clk (SS / FF)      35.9 / 26.3 ps            30.9 / 23.0 ps
insertion, core_clk (SS / FF) 317.8 / 214.2 ps          304.2 / 206.4 ps
SLVT share                    23.3% of 174,528 cells    20.0% of 181,675 cells
area                          31,313 um2 (61%)          32,093 um2 (63%)
scan shift, final netlist     PASS, 16 chains           PASS, 16 chains
============================= ========================= =========================

The worst placed path runs from bank 4's second-stage index into the read address of its queue-state register file,
as in earlier runs, and not through the new logic. The routing ECO moved 18 clock cells and blocked 7 stray pieces
in three rounds, after which no trunk net has wire below M5.

Not run on run 14: the whole sign-off run, the hand-off views, gate-level simulation and the Murphi models, which
cover neither the kept queue nor the pick in the first cycle of a pause.

.. image:: route_14.png
   :width: 100%
