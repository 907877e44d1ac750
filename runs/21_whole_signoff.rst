Whole sign-off run on run 21
============================

One whole ``signoff run signoff/prq.toml --record -j 10`` was made on the final views of run 21 (the RTL of
9ea3e22 with the flow of run 20), in its own checkout of 4c46d0c with a copy of that build, in modes ``func`` and
``shift`` at SS, TT and FF. The bench had its twelve entries, every one passing on that RTL. Other work shared the
machine: testbench builds and runs, the Murphi models, the layout of run 22, ``make handoff`` and a CI run of a
clean clone. The tools' time-outs stayed doubled (``patience = 6``).

.. image:: route_21.png
   :width: 100%

Checks
------

The run took 4 h 13 min, most of it in the timing audits (exceptions, constrained, clocks and sdc, ended after
3 h 57 min), and ended::

    SIGNOFF OPEN prq (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The one open check is the mutant check, on its pending row. The run wrote its 32 figures to runs/signoff.csv (the
command's ``--record``; the file is generated and not edited), in place of those of run 15.

============ ====== ============ ==================================================================================
Check        Result Items        Note
============ ====== ============ ==================================================================================
lock         PASS   2 of 2       with the die-area goal of the specification
size         PASS   2 of 2       148,949 cells, buffers and ties aside, against 150,000
design       PASS   14 of 14     twelve bench entries
structure    PASS   7 of 7       30 unread inputs, all listed (``enq_data[63:34]``)
bench        PASS   16 of 16     the runs took 52 s in all
grid         PASS   7 of 7
equiv        PASS   6 of 6       compared with ``scan_en`` = 0; scan outputs not compared
coverage     PASS   3 of 3
crossings    PASS   7 of 7       shift mode not searched
placement    PASS   4 of 4
macros       PASS   7 of 7
gatesim      PASS   24 of 24     every entry on the synthesized and final netlists
drc          PASS   3 of 3       113 of 561 windows; the register file a black box; 105,672 markers in 15 rules
                                 that stock blocks break too, not judged
power        PASS   4 of 4       estimate: no power model of the register file
mutants      OPEN   0 of 2       23 of 30 (76.7%, at least 85) and 10 of 20 control (50%, at least 70); its pending
                                 row
rtl          PASS   7 of 7       1 of 94,277 compare points on 20,000 random cycles
lvs          PASS   7 of 7       metal and vias traced to the cells' pins; no device extracted
ir           PASS   2 of 2       2.23% on VDD, 1.59% on VSS (static, estimate as power)
electrical   PASS   13 of 13
parasitics   PASS   3 of 3
slack        PASS   36 of 36     paths through the register file are estimates
corners      PASS   11 of 11
exceptions   PASS   3 of 3
constrained  PASS   19 of 19     the resets are timed by ``set_max_delay`` alone
clocks       PASS   16 of 16
sdc          PASS   21 of 21
routing      PASS   5 of 5
goals        PASS   4 of 4       the die-area goal among them
others (6)   N/A                 frozen, rebuilt, antenna, levels, faults and record
============ ====== ============ ==================================================================================

Worst paths
-----------

Worst slack of each timing report, in ns:

====== ====== ===== ======== ============================================================================
Mode   Corner Check Slack    Path
====== ====== ===== ======== ============================================================================
func   SS     setup 0.0252   ``bank[5].bank_unit.s2_index[5]`` to ``bank[5].bank_unit.park.regfile``
func   SS     hold  0.0448   ``bank[0]...classes[2].backlog[21]`` to ``...classes[2].backlog[22]``
func   TT     setup 0.2809   ``grant_ready`` to ``arb.output_stage.entry[163]``
func   TT     hold  0.0285   ``bank[1]...classes[5].deficit[8]`` to ``...classes[0].deficit[0]``
func   FF     setup 0.3628   ``grant_ready`` to ``arb.output_stage.entry[144]``
func   FF     hold  0.0146   ``enq.enqueue_bytes[17]`` to ``bank[3].bank_unit.posts[3].data[17]``
shift  SS     setup 0.8903   ``core_rst_n`` to ``core_reset_sync.stage_n[0]`` (10 ns shift clock)
shift  SS     hold  0.0448   as in ``func``
shift  TT     setup 0.9723   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  TT     hold  0.0285   as in ``func``
shift  FF     setup 1.0181   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  FF     hold  0.0146   as in ``func``
====== ====== ===== ======== ============================================================================

The worst setup path at SS ends at a register file's read address and rests on its typical-only view, so it is an
estimate. The flow's final step gave +16.4 ps at SS and +15.7 ps of hold at FF on the same database; sign-off reads
+25.2 ps and +14.6 ps.

IR drop (static, ideal supplies on the M9 pin shapes): worst 15.6 mV on VDD (2.23%) and 11.1 mV on VSS (1.59%),
against 3% per rail.

What this run does not cover
----------------------------

The RTL on main has changed since: the visit-end fix of c17a3c7 (run 22), and the bench has gained cases, six of
which fail on that RTL (testbench record of run 03, last sections). Run 22 has had no whole sign-off run.
