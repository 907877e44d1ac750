Run 33: the counted round note and the second class record laid out
===================================================================

Run 33 is ``make final`` on bbe86e4, the RTL of run 32 with two bank fixes. A post that starts an emptied list
notes the list's round only while words of the class that a pause can take back are out, counts those words down as
they are presented or come back, and the note is given back only by one of them (design review T-19, 3c685f3). A
removal that would replace a live class record without the moved bit goes to a second record of the bank, and a
class write to that queue while its count runs moves it into its class's record (T-15, 0ba7c7b). The flow,
constraints and settings are run 32's. The bench of this commit adds note_given_back, late_removal_pair and
class_change_two_removals, which fail on run 32's RTL and pass here.

The sign-off size check counts 149,563 cells against its 150,000, 1,191 more than run 32, and the synthesis
estimate met the clock by 2 ps::

    PASS  size         2 of 2 items passed, 65 s
    figures: synth_cells=1.5091e+05        (logic_cells 149563 in report.json)

The flow closed the placed design::

    placed (estimate): setup -47.8 ps
    clock tree, slow corner: setup 6.0 ps (total 0.0 ps), hold 35.1 ps (total 0.0 ps)
    global route, slow corner: setup -31.0 ps (total -110.5 ps), hold 34.5 ps (total 0.0 ps)
    global route after repair, slow corner: setup 18.5 ps (total 0.0 ps), hold 37.7 ps (total 0.0 ps)
    detailed route, slow corner: setup 25.2 ps (total 0.0 ps), hold 39.5 ps (total 0.0 ps)
    detailed route, fast corner: hold 10.8 ps
    final, slow corner: setup 24.6 ps (total 0.0 ps), hold 39.1 ps (total 0.0 ps)
    final, fast corner: hold 8.6 ps

The global router's first routes overflowed by 6,170 tracks, against 2,288 in run 32, and it ended with none. The
detailed router and the ECO stage left no violation. Hold at FF fell from +19.1 ps after the repair at global route
to +8.6 ps on the extracted wires. The worst hold path is a scan shift path from bank 1's write buffer to bank 2's,
whose capture clock arrives 45 ps after its launch clock, through one hold buffer. It meets the 8 ps hold
uncertainty, but with less margin than run 32's +15.6 ps.

============================= =========================== =========================== ================
Figure                        run 32 (6f00149)            run 33 (bbe86e4)            limit
============================= =========================== =========================== ================
cells, sign-off size count    148,372                     149,563                     150,000
cells at synthesis            149,716                     150,920
registers at synthesis        31,203                      31,372
placed utilization            57.3%                       57.7%                       62%
placed setup (SS, estimate)   -18.3 ps                    -47.8 ps
setup, final (SS)             +20.1 ps                    +24.6 ps                    0
hold, final (SS / FF)         +43.5 / +15.6 ps            +39.1 / +8.6 ps             0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,866                  0 of 1,831                  0
pin access pieces exempt      31,394 (661.304 um)         30,889 (670.910 um)
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      36.1 / 28.4 ps              40.6 / 44.6 ps              80 ps
insertion, core_clk (SS / FF) 308.5 / 207.2 ps            316.1 / 220.5 ps            350 ps
skew, ring_clk (SS / FF)      2.1 / 2.3 ps                4.7 / 3.4 ps                80 ps
insertion, ring_clk (SS / FF) 113.4 / 79.6 ps             135.3 / 92.3 ps             350 ps
SLVT share, final             21.0% of 189,943 cells      23.2% of 191,961 cells      28%
SLVT share, placed            15.3% of 165,703 cells      17.3% of 167,817 cells      28%
area                          32,705 um2 (64%)            32,933 um2 (64%)
scan shift, final netlist     PASS, 16 chains (14 inv.)   PASS, 16 chains (7 inv.)
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

Checks made on run 33: ``make checks``, ``make route-checks``, ``make scan-shift-final`` and ``make equiv``, all
passing (4 threads), and the sign-off size check. The testbench (``tb/run.sh``) passes 12 of 12 runs. The sign-off
command's timing checks, run alone on run 33's views (``signoff run signoff/prq.toml --only
slack,corners,electrical,parasitics -j 8`` on 4ba1cbd, 59 minutes), passed::

    PASS  electrical   13 of 13 items passed, 3535 s
    PASS  parasitics   3 of 3 items passed, 3546 s
    PASS  slack        36 of 36 items passed, 3553 s
    PASS  corners      11 of 11 items passed, 3554 s
    figures: period_ns=1.25 setup_slack_ns=0.028816 hold_slack_ns=0.007506

The worst hold path at FF is the scan path between the write buffers of banks 1 and 2 that the flow reported. Not
run on run 33: a whole sign-off run and the hand-off views, which are of run 32.

.. image:: route_33.png
   :width: 100%
