Whole sign-off run on run 10
============================

One whole ``signoff run signoff/prq.toml --record`` was made on the final views of run 10 (build of c3818a5, RTL
160ea42), in modes ``func`` and ``shift`` at SS, TT and FF, alone on the machine but for light runs beside it. It
started at commit 0aa94de with the tools' time-outs doubled (``patience = 6``), since the timing audit of one mode
ran past an hour in run 09. A first start on af70a78 was stopped after 23 minutes, when its gate-level simulation
showed that every item passed under a pending row that no longer matched a failure. The row was removed and the
run started again.

.. image:: route_10.png
   :width: 100%

Verdict
-------

The run took 3 h 45 min and ended::

    SIGNOFF OPEN prq (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every check that judges the layout, the timing and the function passed. The one miss is the mutant check, 19 of 30
drawn mutants caught against 26, which stood in signoff/pending with that figure::

    OPEN  mutants      1 of 2 items passed, 1699 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

The design is therefore not signed off. The run wrote its 23 figures to runs/signoff.csv (the command's
``--record``; the file is generated and not edited).

Checks
------

============ ====== ============ ==================================================================================
Check        Result Items        Note
============ ====== ============ ==================================================================================
lock         PASS   2 of 2
size         PASS   2 of 2
design       PASS   14 of 14
structure    PASS   7 of 7       30 unread inputs, all listed (``enq_data[63:34]``)
placement    PASS   4 of 4
bench        PASS   14 of 14     ``grant_idle_cycles`` 0, ``unmask_cycles`` 19, ``pause_mask_cycles`` 0
grid         PASS   7 of 7
equiv        PASS   6 of 6       compared with ``scan_en`` = 0; scan outputs not compared
coverage     PASS   3 of 3
gatesim      PASS   20 of 20
macros       PASS   7 of 7
drc          PASS   3 of 3       113 of 561 windows; the register file a black box; 106,143 markers in 16 rules
                                 that stock blocks break too, not judged
power        PASS   4 of 4       estimate: no power model of the register file
mutants      OPEN   1 of 2       general draw 19 of 30; control draw passes
ir           PASS   2 of 2       estimate, as power
rtl          PASS   7 of 7       1 of 96,854 compare points on 20,000 random cycles
crossings    PASS   7 of 7       shift mode not searched
lvs          PASS   7 of 7       metal and vias traced to the cells' pins; no device extracted
electrical   PASS   13 of 13
parasitics   PASS   3 of 3
slack        PASS   36 of 36     paths through the register file are estimates
corners      PASS   11 of 11
exceptions   PASS   3 of 3
constrained  PASS   19 of 19     the resets are timed by ``set_max_delay`` alone
clocks       PASS   16 of 16
sdc          PASS   21 of 21
routing      PASS   5 of 5       trunk nets held to the LEF's spacing, not to their rule's
goals        PASS   3 of 3
others (6)   N/A                 frozen, rebuilt, antenna, levels, faults and record: nothing frozen, no rebuilt
                                 view, no antenna rules in the kit, no hardened block, no listed fault, and the
                                 figures recorded but not compared
============ ====== ============ ==================================================================================

The timing audits of both modes at SS (exceptions, constrained, clocks and sdc) took 2 h 30 min of the run.

Worst paths
-----------

Worst slack of each report of the run, in ns, with its start and end:

====== ====== ===== ======== ============================================================================
Mode   Corner Check Slack    Path
====== ====== ===== ======== ============================================================================
func   SS     setup 0.0349   ``bank[5].bank_unit.round_seen[22]`` to ``bank[5].bank_unit.park.regfile/raddr_in[4]``
func   SS     hold  0.0393   ``bank[0].bank_unit.write_buffer.head[1]`` to ``write_buffer.entries[0].address[4]``
func   TT     setup 0.2652   ``grant_ready`` to ``arb.output_stage.entry[198]``
func   TT     hold  0.0253   ``bank[0].bank_unit.write_buffer.head[1]`` to ``write_buffer.entries[0].address[4]``
func   FF     setup 0.3503   ``grant_ready`` to ``arb.output_stage.entry[77]``
func   FF     hold  0.0133   ``bank[3].bank_unit.word_data[12]`` to ``bank[0].bank_unit.word_data[11]``
shift  SS     setup 0.9078   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  SS     hold  0.0393   ``bank[0].bank_unit.write_buffer.head[1]`` to ``write_buffer.entries[0].address[4]``
shift  TT     setup 0.9845   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  TT     hold  0.0253   ``bank[0].bank_unit.write_buffer.head[1]`` to ``write_buffer.entries[0].address[4]``
shift  FF     setup 1.0269   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  FF     hold  0.0133   ``bank[3].bank_unit.word_data[12]`` to ``bank[0].bank_unit.word_data[11]``
====== ====== ===== ======== ============================================================================

The setup path at SS ends at the read address of a bank's PK register file, whose timing view is typical only, so its slack is
an estimate. Static IR drop (TT, each register file at 3 mW) is 2.22% on VDD and 1.61% on VSS, against 3%, and is an
estimate for the same reason.

The project's own checks on run 10's final database: skew 36.7 ps at SS and 26.2 ps at FF, insertion 302.5 ps and
205.4 ps (limits 80 and 350 ps), padding 0, reserved tracks 0, SLVT 20.3%, trunk-layer count 38 of 1,929 (FAIL),
scan shift through all 16 chains of the final netlist PASS. The four-state simulation runs on the RTL in CI.
