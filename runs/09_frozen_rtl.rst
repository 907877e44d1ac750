Run 09: the frozen RTL through layout
=====================================

Commit 28b9ec6: the RTL with the bench fixes recorded in the testbench record of run 03 (RTL of commit f36b172, frozen), and
the macro placement by pin-column phase. 8 threads, from synthesis.

.. image:: route_09.png
   :width: 100%

The routed layout of run 09 (runs/route_09.png, from the final DEF).

Netlist and outline
-------------------

======================== ======================= =======================
Figure                   run 08 (RTL 892eefc)    run 09 (RTL f36b172)
======================== ======================= =======================
cells at synthesis       124,104                 135,385
registers                30,540                  31,483
cell area at synthesis   22,958.1 um2            24,247.3 um2
cells with scan flops    21,331.2 um2            22,689.1 um2
core                     488.97 x 99.36 um       504.31 x 101.52 um
bank pitch               61.44 um                63.70 um
======================== ======================= =======================

The outline grows with the netlist, since it is 52% of the scan-flop and macro area at 5:1. It is fixed from this
run on (376 rows of 9,339 sites). With the new bank pitch no QS position within three M5 pitches of its strap phase
gave the pin column an M3 phase of 7 or 19 nm, and the floorplan stopped; each macro now takes the nearest position
within 0.3 um that gives both phases of run 04's clean macros.

Timing
------

The placed worst slack is -132.4 ps (TNS -6.70 ns), outside the 5% target of -62 ps. All 30 worst paths start at
``bank[3].bank_unit.s2_index[4]`` and run through about 45 cells of the bank's second stage to its next index, the
SRAM read addresses and the buffer counts. The bank's second stage is where the bench fixes added the post and
formation bypass and the new port order; which of them lengthened the path was not traced::

    -132.4  bank[3].bank_unit.s2_index[4]$_SDFF_PP0_/QN   bank[3].bank_unit.s2_index[5]$_SDFF_PP0_/D
    -101.4  bank[3].bank_unit.s2_index[4]$_SDFF_PP0_/QN   bank[3].bank_unit.queue_state.regfile/ren_in

Repair after the tree closes it, and the routed design meets setup with margin. No RTL change was made for the
placed slack; the path is the first candidate if the RTL is opened again.

================================ ===========================================
Stage                            run 09 (a)
================================ ===========================================
placement                        -132.4 ps setup, 54% utilization
after the tree, before repair    -184.8 / -47.2 / -39.5 ps
after the tree                   +14.2 / +38.7 / +19.4 ps, 61% utilization
global route after repair        +23.2 / +41.8 / +16.9 ps, overflow 0
detailed route                   +29.5 / +40.9 / +16.4 ps, 0 router faults
================================ ===========================================

(a) setup slack at SS, hold slack at SS, hold slack at FF.

Own checks
----------

======================== ======================================================================================
Check                    Result
======================== ======================================================================================
skew, core_clk           PASS: 30.5 ps at SS, 24.2 ps at FF over 31,353 registers
insertion, core_clk      PASS: 313.3 ps at SS, 209.7 ps at FF
skew, ring_clk           PASS: 5.2 ps at SS, 3.6 ps at FF over 130 registers
trunk layers             FAIL: 49 of 1,912 trunk nets have routed wire on M2 to M4
padding                  PASS: 0 of 28,467 cells with six or more signal pins
reserved tracks M6, M7   PASS: 0
placement checks         PASS: utilization 54.0%, SLVT 17.7%, outline 4.97:1, pins, macros, chains
scan shift               PASS on the final netlist: 16 chains (15 of 2,089 or 2,090 flops, one of 127)
abstract                 PASS, self-test 7 of 7
CI target                ``make ci`` passed on this build
======================== ======================================================================================

Bench
-----

The sign-off command's bench check on this RTL passes 11 of 14 items: 7 of 10 runs and the figures
``grant_idle_cycles`` 0, ``unmask_cycles`` 20 and ``pause_mask_cycles`` 2. ``pause_flight`` misses the DWRR bound
(4.008 quanta against 4), ``dwrr_banks`` has 11 idle grant cycles in its drain and ``bank_rates`` 15. The Murphi
models were not run again after these RTL changes.

Whole sign-off run on run 09
----------------------------

``signoff run signoff/prq.toml`` on run 09's views, alone on the machine except for run 10 and CI. It had not ended
when this record was written, after 1 h 56 min in the timing audits of both modes at SS, so there is no verdict.
The lines reported:

============ ========= ==========================================================================================
Check        Result    Note
============ ========= ==========================================================================================
lock         PASS      2 of 2
size         PASS      2 of 2
design       PASS      14 of 14
structure    PASS      7 of 7, with the reserved enqueue bits listed
placement    PASS      4 of 4
bench        OPEN      11 of 14, the three runs of this RTL that failed
coverage     OPEN      a failing run stops it
equiv        PASS      6 of 6
crossings    PASS      7 of 7, with the handshake and resets listed
mutants      OPEN      a failing run stops it
gatesim      OPEN      12 of 20: the three failing runs, and ``limits`` from random starts 2 and 3 (4.439 quanta)
drc          PASS      3 of 3, on 110 of 550 windows, the register file a black box
lvs          PASS      7 of 7, metal and vias traced to the cells' pins
rtl          PASS      7 of 7
power        FAIL      4 of 5: the power items pass, and the open row for power no longer matched a failure
grid         PASS      7 of 7
macros       PASS      7 of 7
electrical   PASS      13 of 13
ir           FAIL      2 of 3: drop 2.22% on VDD and 1.60% on VSS (limit 3%), and the open row no longer matched
parasitics   PASS      3 of 3
slack        PASS      36 of 36
corners      PASS      11 of 11
============ ========= ==========================================================================================

Not reported: routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record. The power and IR
figures rest on the register file's missing power model and are estimates. Worst slacks from the timing
reports, in ns:

====== ====== ======= ======
Mode   Corner Setup   Hold
====== ====== ======= ======
func   SS     0.0396  0.0402
func   TT     0.2658  0.0269
func   FF     0.3430  0.0125
shift  SS     0.8950  0.0402
shift  TT     0.9774  0.0269
shift  FF     1.0203  0.0125
====== ====== ======= ======
