Whole sign-off run on run 15
============================

One whole ``signoff run signoff/prq.toml --record`` was made on the final views of run 15 (the fixed RTL of
60909c7 with both bank and arbiter fixes of the testbench record of run 03, seventh pass), with the testbench,
design entry and pending list of 5126fb7, in modes ``func`` and ``shift`` at SS, TT and FF. Its bench had twelve
entries, the twelfth ``dwrr_banks`` with stimulus seed 1, which then failed and stood on the pending list with the
gate-level, coverage and mutant checks that it stops. A first start on 6ce7c30 was stopped after ten minutes, when
the coverage check erred on that run with no pending row, and started again with the row. Other runs shared the
machine throughout: layouts of runs 16 to 18, testbench and model runs, with a lower priority for the
out-of-memory killer. The tools' time-outs stayed doubled (``patience = 6``).

.. image:: route_15.png
   :width: 100%

Verdict
-------

The run took 4 h 36 min and ended::

    SIGNOFF OPEN prq (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every open check stands on the one failing bench entry and its pending row; every physical, timing and equivalence
check passed, and the goals, the die-area goal of the specification among them, were met. The run wrote its 23
figures to runs/signoff.csv (the command's ``--record``; the file is generated and not edited), in place of those
of run 13.

Checks
------

============ ====== ============ ==================================================================================
Check        Result Items        Note
============ ====== ============ ==================================================================================
lock         PASS   2 of 2       with the die-area goal of the specification
size         PASS   2 of 2
design       PASS   14 of 14     twelve bench entries
structure    PASS   7 of 7       30 unread inputs, all listed (``enq_data[63:34]``)
placement    PASS   4 of 4
bench        OPEN   15 of 16     ``dwrr_banks`` with stimulus seed 1: ``grant_idle`` at core edges 3713 and 3723
equiv        PASS   6 of 6       compared with ``scan_en`` = 0; scan outputs not compared
coverage     OPEN   1 of 2       cannot run while a bench entry fails
mutants      OPEN   0 of 1       cannot run while a bench entry fails
drc          PASS   3 of 3       113 of 561 windows; the register file a black box; 102,538 markers in 16 rules
                                 that stock blocks break too, not judged
gatesim      OPEN   22 of 24     the seed-1 ``dwrr_banks`` entry on the synthesized and final netlists
grid         PASS   7 of 7
rtl          PASS   7 of 7       3 of 99,812 compare points on 20,000 random cycles
macros       PASS   7 of 7
crossings    PASS   7 of 7       shift mode not searched
lvs          PASS   7 of 7       metal and vias traced to the cells' pins; no device extracted
power        PASS   4 of 4       estimate: no power model of the register file
ir           PASS   2 of 2       2.22% on VDD, 1.60% on VSS (static, estimate as power)
electrical   PASS   13 of 13
parasitics   PASS   3 of 3
slack        PASS   36 of 36     paths through the register file are estimates
corners      PASS   11 of 11
exceptions   PASS   3 of 3
clocks       PASS   16 of 16
constrained  PASS   19 of 19     the resets are timed by ``set_max_delay`` alone
sdc          PASS   21 of 21
routing      PASS   5 of 5        trunk nets held to the LEF's spacing, not to their rule's
goals        PASS   4 of 4        the die-area goal among them
others (6)   N/A                 frozen, rebuilt, antenna, levels, faults and record
============ ====== ============ ==================================================================================

The timing audits of both modes (exceptions, constrained, clocks and sdc) ended 4 h 22 min into the run, against
3 h 17 min on run 13, with the machine shared more heavily.

Worst paths
-----------

Worst slack of each timing report, in ns:

====== ====== ===== ======== ============================================================================
Mode   Corner Check Slack    Path
====== ====== ===== ======== ============================================================================
func   SS     setup 0.0215   ``bank[4].bank_unit.s2_index[6]`` to ``bank[4].bank_unit.queue_state.regfile``
func   SS     hold  0.0399   ``bank[5]...write_buffer.entries[0].address[0]`` to ``...written_address[0]``
func   TT     setup 0.2445   ``grant_ready`` to ``arb.output_stage.entry[346]``
func   TT     hold  0.0279   ``bank[1]...classes[1].deficit[5]`` to ``...classes[1].deficit[4]``
func   FF     setup 0.3316   ``grant_ready`` to ``arb.output_stage.entry[346]``
func   FF     hold  0.0160   ``arb.output_stage.entry[462]`` to ``bank[6].bank_unit.word_data[13]``
shift  SS     setup 0.9035   ``core_rst_n`` to ``core_reset_sync.stage_n[0]`` (10 ns shift clock)
shift  SS     hold  0.0399   as in ``func``
shift  TT     setup 0.9836   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  TT     hold  0.0279   as in ``func``
shift  FF     setup 1.0240   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  FF     hold  0.0160   as in ``func``
====== ====== ===== ======== ============================================================================

The worst setup path at SS ends at a register file's read address and rests on its typical-only view, so it is an
estimate. The flow's final step gave +14.7 ps at SS and +14.6 ps of hold at FF on the same database; sign-off reads
+21.5 ps and +16.0 ps.

IR drop (static, ideal supplies on the M9 pin shapes): worst 15.6 mV on VDD (2.22%) and 11.2 mV on VSS (1.60%),
against 3% per rail.

What this run does not cover
----------------------------

The RTL on main has changed since (runs 16 to 18): the seed-1 ``dwrr_banks`` order passes after a bank scheduler
fix, and four of the five serious faults of the third design review are fixed. None of those changes has had a
whole sign-off run, and the current bench still fails one case (``post_storm``).
