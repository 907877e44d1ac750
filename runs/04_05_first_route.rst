Run 04: first pass through clock tree, routing and sign-off
===========================================================

Commit 073480f, 8 threads, build of the 7-bank netlist of run 02.

.. image:: route.png
   :width: 100%

The routed layout of this run (runs/route.png, from the final DEF).

Clock tree and routing
----------------------

================================ ============================================================================
Stage                            Result
================================ ============================================================================
clock trunk                      8 register taps (7 banks and the centre), 7 macro taps, spine on y 54.00 um
macro lead                       44 to 55 ps at SS, 18 to 26 ps at FF
after tree repair                setup +44.8 ps, hold +18.6 ps (SS); hold +5.1 ps (FF)
global route after repair        setup +14.5 ps, hold +24.2 ps (SS); hold +7.6 ps (FF); overflow 0
detailed route                   setup +20.7 ps (SS); 274 violations left after 4 rounds
================================ ============================================================================

All 274 router violations lie at the pin edges of two macros, the QS of bank 2 and of bank 4 (M4 spacing,
end-of-line and shorts against the macros' own supply pins). The other twelve macros routed clean. The extractor
then keeps no parasitics (49 faults), so the final stage writes the DEF, netlist and GDS and fails before the SPEF.
A routing ECO that tears up and reroutes the 79 nets named in the violations left 247.

Own checks on the routed database
---------------------------------

``checks/clock_tree.tcl`` and ``checks/rules.tcl`` on 6_route.odb of this run:

======================== ======================================================================================
Check                    Result
======================== ======================================================================================
skew, core_clk           PASS: 46.3 ps at SS, 39.8 ps at FF over 30,410 registers (limit 80 ps)
insertion, core_clk      PASS: 315.4 ps at SS, 218.0 ps at FF (limit 350 ps)
skew, ring_clk           PASS: 2.7 ps at SS, 1.3 ps at FF over 130 registers
padding                  PASS: 0
reserved tracks M6, M7   PASS: 0
trunk layers             FAIL: 1,745 of 1,745 trunk nets have wire on M2 to M4, the buffers' pin access
                         among it; the count does not yet tell pin access from trunk wire
======================== ======================================================================================

Whole sign-off run
------------------

One whole ``signoff run signoff/prq.toml`` on these views, both modes, SS, TT and FF. It was still running at the
time of this record; the lines reached:

============ ========= ==========================================================================================
Check        Result    Note
============ ========= ==========================================================================================
lock         PASS
design       PASS      14 of 14
size         PASS
placement    PASS
grid         PASS      7 of 7
drc          PASS      3 of 3 (110 of 550 windows)
macros       PASS      7 of 7
corners      PASS      11 of 11
bench        OPEN      6 of 14, the rest in signoff/pending
slack        FAIL      34 of 36: setup met in both modes at every corner; hold at FF -4.9 ps, 11 endpoints
electrical   FAIL      13 pins over the 0.32 ns slew at SS; 11 ports meet logic with no buffer
lvs          FAIL      one short, VDD to VSS to two nets of bank 2, at the QS pin edge above
parasitics   FAIL      20 nets without parasitics, the clock nets named like their buffers
rtl          ERROR     the netlist gives a clock buffer and its net one name; so also structure, crossings, equiv,
                       power, ir and gatesim
coverage     ERROR     the bench does not pass; so also mutants
============ ========= ==========================================================================================

The name clash comes from the clock-tree script, which named each trunk net after its buffer; the script now adds
a suffix to the nets. The routing, clocks and rest of the run were not reached when this record was written.

Experiments on the two macros (run 05)
--------------------------------------

The seven QS macros sit at three phases against the M3 track grid (the bank pitch is not a whole number of M3
pitches). Those at two of the phases routed clean, and the two failing ones share the third. Moving the two QS
macros one strap step west gave 994 violations at the same two macros; moving them three steps east failed
detailed placement (DPL-0033) in the sliver left behind. Both were taken back, and the floorplan stays as in
run 02. The cause at these two pin edges is still open.
