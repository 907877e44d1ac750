Run 17: the RTL with the post pickup at a head load
===================================================

Run 17 is ``make final`` on e56634e, in the build folder of run 16, where synthesis and every later stage ran again
because the RTL changed. Its RTL adds to that of run 16 the bank's pickup of a buffered post at a head load (the
testbench record of run 03, section "Idle grant cycles while one bank fills"), which closes the idle grant cycle in
six that ``design_review`` showed while one bank fills. Flow and outline are those of runs 15 and 16.

============================= =========================== =========================== ================
Figure                        run 16 (a25c7bf)            run 17 (e56634e)            limit
============================= =========================== =========================== ================
cells at synthesis            141,016                     143,865
cell area at synthesis        25,011.6 um2                25,323.2 um2
placed utilization            56.0%                       56.4%                       58%
placed setup (SS, estimate)   +1.7 ps                     -21.0 ps                    -62 ps
setup, final (SS)             +23.3 ps                    +21.2 ps                    0
hold, final (SS / FF)         +41.2 / +16.4 ps            +35.4 / +17.8 ps            0
router violations             0                           0                           0
trunk nets with wire below M5 0 of 1,919                  0 of 1,827                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      37.4 / 31.7 ps              34.0 / 29.2 ps              80 ps
insertion, core_clk (SS / FF) 317.3 / 218.2 ps            311.7 / 211.4 ps            350 ps
skew, ring_clk (SS / FF)      4.7 / 5.2 ps                1.1 / 3.3 ps                80 ps
SLVT share                    24.3% of 187,159 cells      27.1% of 187,070 cells      28%
area                          32,668 um2 (64%)            32,770 um2 (64%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
============================= =========================== =========================== ================

The worst final setup path runs from bank 5's second-stage index into the read address of its QS register file,
as in the runs before, so the pickup's adder into the engine registers does not set the clock. The SLVT share rose
to 27.1%, 0.9 points inside the limit. Which paths took the extra SLVT cells was not traced, and the next RTL change
that adds depth to the bank needs this margin checked first.

Not run on run 17: the whole sign-off run and the hand-off views. The RTL still fails three cases of
``design_review``: S1 case c (``post_storm``), S4 (``emptied_return``) and S5 case a (``round_end_return`` with
simulator seed 1).

.. image:: route_17.png
   :width: 100%
