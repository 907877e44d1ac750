Runs 06 to 08: a clean route and the whole sign-off on it
=========================================================

The netlist is the 7-bank one of run 02 (RTL of commit 892eefc). Each run starts from synthesis on 8 threads.

.. image:: route_08.png
   :width: 100%

The routed layout of run 08 (runs/route_08.png, from the final DEF).

Run 06: the QS pin edges
------------------------

Commit befa931. In run 04 the router left 274 violations, all at the pin columns of the QS macros of banks 2 and 4,
where it reached the pins through VIA45 on an M5 track inside the macro and patched M4 back over the ends of the
macro's supply pins::

    violation type: Lef58EolKeepOut
        srcs: net:bank\[2\].bank_unit._03838_ net:VSS
        bbox = (140.9800, 71.8560) - (141.0160, 71.8560) on Layer M4

Every macro shares the M5 phase of its pin column (16 nm), and the M3 phase was the one difference: the two failing
QS macros had their pin column 31 nm east of an M3 track, the five clean ones 7 or 19 nm. A QS at 31 nm now moves
48 nm east (one M5 pitch, which keeps the M5 phase and gives 7 nm). The run also buffers every data port, repairs
slew before timing at global route, and keeps 20 ps of hold margin (5 ps before).

================================ ============================= =============================
Figure                           run 04                        run 06
================================ ============================= =============================
placed worst setup slack (SS)    -2.6 ps                       -19.8 ps (TNS -66.3 ps)
after the tree (a)               +44.8 / +18.6 / +5.1 ps       +43.4 / +40.9 / +19.9 ps
detailed route, router faults    274                           0
detailed route (a)               +20.7 ps / n.a.               +18.1 / +46.6 / +8.3 ps
parasitics                       none (extraction failed)      written
================================ ============================= =============================

(a) setup slack at SS, hold slack at SS, hold slack at FF; run 04 reported no fast-corner hold after routing.

``signoff run --only slack,electrical,parasitics`` on run 06's views: slack 36 of 36 (setup +31.9 ps at SS, hold
+5.5 ps at FF, both modes), parasitics 3 of 3, and port buffers pass. Electrical failed on slew at SS in both modes::

    fail slew/func/SS: 84 pins over; worst enq.enqueue_index[6]$_DFFE_PP_/SE 0.3428 ns (at most 0.32)

The scan enable tree was repaired only at placement, because the functional case analysis keeps later repairs
off it. The abstract written from run 06 also showed the strap vias' M6 pads (two rows of cuts, 132 nm tall) 46 nm
from the wire on 194 of the 405 reserved M6 tracks, where the kit asks 72 nm next to wide metal.

The trunk-layer count was 172 of 1,848 trunk nets when every segment of over four tracks counted, and 108 once the
ways into a net's pins were left out (metal within four tracks of one of its pins). The rest is routed wire on M4:
runs of 0.3 to 12.6 um, where M6, the one horizontal trunk layer, was full. Routing the 110 nets again with M5 as
the lowest layer left 94 and raised new violations elsewhere; with M6 at the default spacing it left 43.

Runs 07 and 08: strap vias, trunk spacing and slew
--------------------------------------------------

Run 07 (commit 9d675c8) gives the M5 to M8 stacks one row of cuts, keeps the trunk rule's double spacing on M5 and
M7 only, and routes the stray trunk nets again in the routing ECO. Run 08 (commit afcdeed) adds the slew repair of
the scan enable tree at global route, with the case analysis lifted and 15% of the limit kept free.

================================ ============================= =============================
Figure                           run 07                        run 08
================================ ============================= =============================
placed worst setup slack (SS)    -19.0 ps (TNS -40.2 ps)       the same placement
after the tree (a)               +30.5 / +41.8 / +19.9 ps      the same tree
global route after repair (a)    +24.1 / +42.9 / +19.4 ps      +23.9 / +42.9 / +18.7 ps
global route overflow            0                             0
detailed route (a)               +31.2 / +43.1 / +18.0 ps      +32.1 / +43.1 / +17.8 ps
router faults                    0                             0
trunk nets with wire on M2-M4    38, then 32 after the ECO     37 after the ECO
area after routing               n.a.                          29,697 um2, 61% of the core
================================ ============================= =============================

(a) setup slack at SS, hold slack at SS, hold slack at FF.

Own checks on run 08
--------------------

``make route-checks`` and ``make scan-shift-final`` on run 08's final database and netlist, and the placement
check's SLVT item on the final database:

======================== ======================================================================================
Check                    Result
======================== ======================================================================================
skew, core_clk           PASS: 32.6 ps at SS, 28.0 ps at FF over 30,410 registers (limit 80 ps)
insertion, core_clk      PASS: 310.5 ps at SS, 213.8 ps at FF (limit 350 ps)
skew, ring_clk           PASS: 3.8 ps at SS, 6.1 ps at FF over 130 registers
trunk layers             FAIL: 37 of 1,798 trunk nets have routed wire on M2 to M4
padding                  PASS: 0 of 26,341 cells with six or more signal pins
reserved tracks M6, M7   PASS: 0
SLVT share               PASS: 21.0% of 161,912 cells (limit 28%)
scan shift               PASS: 16 chains (15 of 2,026 or 2,027 flops, one of 127), a pattern through each
abstract                 PASS: no obstruction within 48 nm of the 405 M6 and 1,927 M7 reserved tracks, and no
                         supply pad written; self-test 7 of 7
======================== ======================================================================================

The 37 trunk nets are ways into the input pins of clock buffers and gates that run 200 to 300 nm on M4, just
beyond four tracks, and the root net ``core_clk``, whose way from the M7 pin down to the root buffer has 819 nm
of M4. Of the stray segments next to a pin, 18 of 33 have that pin under or beside an M5 strap, against 24% of all
trunk pins, so the straps account for some but not all of them. The count stands in signoff/pending.

The final stage's check of the wiring reports 216 loops on leaf clock nets (on M1, inside the cells' pins), which
the router does not count as violations.

Whole sign-off run on run 08
----------------------------

``signoff run signoff/prq.toml`` on run 08's views, both modes, SS, TT and FF, on the RTL of commit 892eefc. The
run did not end: at 1 h 58 min the machine's out-of-memory killer stopped the command's main process, while a
partial sign-off run of run 09 ran beside it, so no verdict and no report.json were written. These lines had been
reported:

============ ========= ==========================================================================================
Check        Result    Note
============ ========= ==========================================================================================
lock         PASS      2 of 2
design       PASS      14 of 14
size         PASS      2 of 2
structure    FAIL      5 of 6: ``enq_data[63:34]`` unread, which the specification reserves (now listed)
bench        OPEN      6 of 14, the rest in signoff/pending at the time
coverage     ERROR     the workload run fails, so nothing is measured
mutants      ERROR     the workload run fails with no mutant on
equiv        PASS      6 of 6
crossings    FAIL      1 of 2: the ring and core handshake had no crossing entries (now listed)
gatesim      FAIL      2 of 20: the runs that fail on the RTL, and ``resets`` from one random start
placement    PASS      4 of 4
drc          PASS      3 of 3, on 110 of the die's 550 windows, the register file a black box
grid         PASS      7 of 7
lvs          PASS      7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
rtl          PASS      7 of 7
power, ir    ERROR     the workload run fails on the final netlist, so no activity was measured
macros       PASS      7 of 7
electrical   PASS      13 of 13 (slew, capacitance, port buffers)
parasitics   PASS      3 of 3
slack        PASS      36 of 36
corners      PASS      11 of 11
============ ========= ==========================================================================================

Not reported when the run stopped: routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record.
The timing audit of both modes at SS had run for 66 minutes, one port at a time. The early run of CI covers sdc,
constrained and exceptions on the placed design only.

Worst slacks from the run's timing reports, in ns:

====== ====== ======= ======
Mode   Corner Setup   Hold
====== ====== ======= ======
func   SS     0.0424  0.0415
func   TT     0.2787  0.0280
func   FF     0.3575  0.0165
shift  SS     0.8892  0.0415
shift  TT     0.9742  0.0280
shift  FF     1.0183  0.0165
====== ====== ======= ======

The macros' paths are estimates, because the register file has a typical view only.
