Run 18: the RTL with deficits kept for returned words
=====================================================

Run 18 is ``make final`` on ce8662d, in the build folder of runs 16 and 17. Its RTL adds to that of run 17 the
fixes of the third design review for S4 (a removed queue's deficit is kept in its unused PK word, and a returned word
rejoins with it) and S5 case a (queues that rejoin with a returned word are held aside and put back ahead of the kept
queue by the walk), after the testbench record of run 03, section "Deficits kept for returned words". Flow and
outline are those of runs 15 to 17.

============================= =========================== =========================== ================
Figure                        run 17 (e56634e)            run 18 (ce8662d)            limit
============================= =========================== =========================== ================
cells at synthesis            143,865                     147,933
cell area at synthesis        25,323.2 um2                25,876.7 um2
placed utilization            56.4%                       57.8%                       58%
placed setup (SS, estimate)   -21.0 ps                    -14.2 ps                    -62 ps
setup, final (SS)             +21.2 ps                    +15.7 ps                    0
hold, final (SS / FF)         +35.4 / +17.8 ps            +40.4 / +16.0 ps            0
router violations             0                           0                           0
trunk nets with wire below M5 0 of 1,827                  0 of 1,927                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      34.0 / 29.2 ps              35.8 / 31.3 ps              80 ps
insertion, core_clk (SS / FF) 311.7 / 211.4 ps            313.8 / 216.2 ps            350 ps
SLVT share                    27.1% of 187,070 cells      22.7% of 193,043 cells      28%
area                          32,770 um2 (64%)            33,527 um2 (65%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
============================= =========================== =========================== ================

The worst final setup path runs from bank 6's second-stage index into the read address of its QS register file,
as before. The 896 flops of the held-aside queues raised the placed utilization to 57.8%, 0.2 points inside the
bound of the design plan. The outline is fixed, so the next change that adds state to the banks will pass that
bound, and area will have to be recovered first or the bound revisited on the evidence of routing. The layout adds
most of the area after synthesis (run 15: 22,435 hold buffers and 16,818 repair buffers, section Size of the design
plan), so hold and repair are where to look first.

Not run on run 18: the whole sign-off run and the hand-off views. Its RTL still fails the ``post_storm`` case of
``design_review`` (S1 case c).

.. image:: route_18.png
   :width: 100%
