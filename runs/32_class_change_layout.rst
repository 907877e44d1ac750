Run 32: the class change fix laid out
=====================================

Run 32 is ``make final`` on 6f00149. Its RTL is run 31's with the fix of design-review fault T-15 (merge f758aad):
the output stage reports the bank and class of each word taken, each bank counts its words out by class, and a
join from idle of a queue removed while its class's words are out takes the class of the list it left. The flow,
constraints and settings are run 31's.

The fix added about 6,500 cells at synthesis, and the sign-off size check counts 148,372 against its 150,000::

    PASS  size         2 of 2 items passed, 87 s
    figures: synth_cells=1.497e+05        (logic_cells 148372 in report.json)

The synthesis estimate met the clock by 5 ps. The flow closed the placed design::

    placed (estimate): setup -18.3 ps
    clock tree, slow corner: setup 7.3 ps (total 0.0 ps), hold 37.5 ps (total 0.0 ps)
    global route, slow corner: setup -15.5 ps (total -21.8 ps), hold 31.8 ps (total 0.0 ps)
    global route after repair, slow corner: setup 12.9 ps (total 0.0 ps), hold 44.0 ps (total 0.0 ps)
    detailed route, slow corner: setup 20.2 ps (total 0.0 ps), hold 43.5 ps (total 0.0 ps)
    final, slow corner: setup 20.1 ps (total 0.0 ps), hold 43.5 ps (total 0.0 ps)
    final, fast corner: hold 15.6 ps

The global router's first routes overflowed by 2,288 tracks and it ended with none; the detailed router and the
ECO stage left no violation. The whole flow took 10 minutes with 8 threads.

============================= =========================== =========================== ================
Figure                        run 31 (e2bf1a1)            run 32 (6f00149)            limit
============================= =========================== =========================== ================
cells, sign-off size count    141,840                     148,372                     150,000
cells at synthesis            143,154                     149,716
registers at synthesis        30,099                      31,203
placed utilization            55.2%                       57.3%                       62%
placed setup (SS, estimate)   -70.8 ps                    -18.3 ps
setup, final (SS)             +22.9 ps                    +20.1 ps                    0
hold, final (SS / FF)         +43.5 / +16.6 ps            +43.5 / +15.6 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 2,021                  0 of 1,866                  0
pin access pieces exempt      33,348 (712.412 um)         31,394 (661.304 um)
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      28.7 / 24.9 ps              36.1 / 28.4 ps              80 ps
insertion, core_clk (SS / FF) 315.6 / 216.6 ps            308.5 / 207.2 ps            350 ps
skew, ring_clk (SS / FF)      4.2 / 3.4 ps                2.1 / 2.3 ps                80 ps
insertion, ring_clk (SS / FF) 142.9 / 96.8 ps             113.4 / 79.6 ps             350 ps
SLVT share, final             18.9% of 181,722 cells      21.0% of 189,943 cells      28%
SLVT share, placed            12.5% of 159,201 cells      15.3% of 165,703 cells      28%
area                          31,604 um2 (62%)            32,705 um2 (64%)
scan shift, final netlist     PASS, 16 chains (8 inv.)    PASS, 16 chains (14 inv.)
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

Checks made on run 32: ``make checks``, ``make route-checks`` (with the SLVT share on the final database),
``make scan-shift-final`` and ``make equiv``, all passing (4 threads), and the sign-off size check. The testbench,
coverage and mutant checks on this RTL and bench passed when run alone on cf408ff (testbench record of run 03). A
whole sign-off run on run 32 followed (its own record). Not run: the hand-off views.

.. image:: route_32.png
   :width: 100%
