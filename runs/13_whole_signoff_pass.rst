Whole sign-off run on run 13
============================

One whole ``signoff run signoff/prq.toml --record`` was made on the final views of run 13 (flow of 6afcb3d, RTL
dab5d7b), with the testbench and pending list of 5000cfe, in modes ``func`` and ``shift`` at SS, TT and FF. Other
runs shared the machine for part of the time: a layout run, the project's checks and two mutant checks of another
RTL, all with a lower priority for the out-of-memory killer. The tools' time-outs stayed doubled (``patience = 6``).

.. image:: route_13.png
   :width: 100%

Verdict
-------

The run took 3 h 29 min and ended::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check, the one miss of the whole run on run 10, passed with the register accesses at slow core clock
rates that the testbench record of run 03 describes (sixth pass)::

    PASS  mutants      2 of 2 items passed, 1361 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught

The run wrote its 23 figures to runs/signoff.csv (the command's ``--record``; the file is generated and not
edited), in place of those of run 10.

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
bench        PASS   15 of 15     ``grant_idle_cycles`` 0, ``unmask_cycles`` 19, ``pause_mask_cycles`` 0
equiv        PASS   6 of 6       compared with ``scan_en`` = 0; scan outputs not compared
crossings    PASS   7 of 7       shift mode not searched
coverage     PASS   3 of 3
gatesim      PASS   22 of 22     every run on the synthesized and the final netlist
drc          PASS   3 of 3       113 of 561 windows; the register file a black box; 104,235 markers in 16 rules
                                 that stock blocks break too, not judged
mutants      PASS   2 of 2       general draw 26 of 30, control draw 17 of 20
lvs          PASS   7 of 7       metal and vias traced to the cells' pins; no device extracted
grid         PASS   7 of 7
macros       PASS   7 of 7
power        PASS   4 of 4       estimate: no power model of the register file
rtl          PASS   7 of 7       3 of 96,956 compare points on 20,000 random cycles
ir           PASS   2 of 2       estimate, as power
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

The timing audits of both modes (exceptions, constrained, clocks and sdc) ended at 3 h 17 min into the run.

Worst paths
-----------

Worst slack of each report of the run, in ns, with its start and end:

====== ====== ===== ======== ============================================================================
Mode   Corner Check Slack    Path
====== ====== ===== ======== ============================================================================
func   SS     setup 0.0325   ``bank[4].bank_unit.classes[4].backlog[23]`` to ``bank[4].bank_unit.queue_state.regfile/ren_in``
func   SS     hold  0.0416   ``bank[5].bank_unit.classes[7].backlog[21]`` to ``classes[7].backlog[19]/SI``
func   TT     setup 0.2622   ``grant_ready`` to ``arb.output_stage.entry[274]``
func   TT     hold  0.0276   ``bank[2].bank_unit.classes[2].deficit[13]`` to ``classes[2].backlog[12]/SI``
func   FF     setup 0.3453   ``grant_ready`` to ``arb.output_stage.entry[315]``
func   FF     hold  0.0150   ``arb.output_stage.back_data[45]`` to ``bank[0].bank_unit.word_data[7]/SI``
shift  SS     setup 0.8847   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  SS     hold  0.0416   as func SS
shift  TT     setup 0.9700   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  TT     hold  0.0276   as func TT
shift  FF     setup 1.0149   ``core_rst_n`` to ``core_reset_sync.stage_n[0]``
shift  FF     hold  0.0150   as func FF
====== ====== ===== ======== ============================================================================

The setup path at SS ends at the read enable of a bank's QS register file, whose timing view is typical only, so
its slack is an estimate. Static IR drop (each register file at 3 mW) is 2.22% on VDD and 1.60% on VSS, against
3%, and is an estimate for the same reason.

The project's own checks on run 13's final database: skew 35.9 ps at SS and 26.3 ps at FF, insertion 317.8 ps
and 214.2 ps (limits 80 and 350 ps), trunk-layer count 0 of 1,982, padding 0, reserved tracks 0, SLVT 23.3%, scan
shift through all 16 chains of the final netlist PASS, and the hand-off views built (abstract check 7 of 7). The
four-state simulation runs on the RTL in CI.

What this run does not cover
----------------------------

Two orders of the bench run ``every_queue`` fail on this RTL and stand in signoff/pending as the project's own
items: ``+take_back_cycles=0`` with no simulator seed (one idle grant cycle) and ``+crowded_queues=2`` (the DWRR
bound across pauses). The sign-off bench runs neither. The Murphi models do not cover the round step or the pick
room of the arbiter. The mutant survivors 9, 10, 18 and 25 of the general draw are listed in the testbench record
of run 03.
