Run 23: the bank fixes of the fourth review laid out
====================================================

Run 23 is ``make final`` on 96d9fee from an empty build folder, on a new build machine. Its RTL is run 22's with the
bank fixes that the fourth design review and the bench called for (design review, sections Fourth review and Faults
found in testing): the resume and round holds kept per class, walk steps beside the drain that hold a queue set
aside, beside steps that commit beside posts and removals, the refund deficit read from PK, membership reduced to
idle and listed, and the continued visit end that gives way to another class's visit end. The flow is that of run
22.

The placed design starts 38 ps worse than run 22's, and the flow closed it::

    placed (estimate): setup -60.6 ps (bank 0's s2_index into its QS register file)
    clock tree, slow corner: setup 1.0 ps (total 0.0 ps), hold 37.2 ps (total 0.0 ps)
    global route, slow corner: setup -11.3 ps (total -35.7 ps), hold 30.1 ps (total 0.0 ps)
    global route after repair, slow corner: setup 14.0 ps (total 0.0 ps), hold 38.4 ps (total 0.0 ps)
    detailed route, slow corner: setup 20.2 ps (total 0.0 ps), hold 42.6 ps (total 0.0 ps)
    final, fast corner: hold 15.1 ps

The global router's overflow fell from 1,204 tracks at its first routes to 0, and the detailed router ended with
no violation. The routing ECO moved ten clock cells and placed seven blockages to clear the trunk nets that the
router had left with wire below M5, and ended with no stray trunk wire and no routing violation.

Timing repair used more SLVT cells than on run 22. The share rose from 15.6% after placement to 23.7% on the final
database (16.9% on run 22), within the specification's 28%, so the margin for the next layouts is 4.3 points.

============================= =========================== =========================== ================
Figure                        run 22 (850938b)            run 23 (96d9fee)            limit
============================= =========================== =========================== ================
cells, sign-off size count    147,809                     148,772                     150,000
cells at synthesis            149,017                     150,544
registers at synthesis        30,729                      30,120
cell area at synthesis        25,469.1 um2                25,407.8 um2
synthesis estimate            met                         met by 4 ps
placed utilization            56.5%                       56.1%                       62%
placed setup (SS, estimate)   -22.7 ps                    -60.6 ps
setup, final (SS)             +19.7 ps                    +20.2 ps                    0
hold, final (SS / FF)         +41.4 / +16.4 ps            +42.6 / +15.1 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,878                  0 of 1,678                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      45.9 / 30.0 ps              38.4 / 34.6 ps              80 ps
insertion, core_clk (SS / FF) 309.4 / 205.9 ps            311.7 / 211.6 ps            350 ps
SLVT share                    16.9% of 185,393 cells      23.7% of 186,978 cells      28%
area                          32,072 um2 (63%)            31,954 um2 (62%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   EQUIVALENT                  EQUIVALENT
============================= =========================== =========================== ================

Checks made on run 23: the placement checks (``make checks``), the clock and rule checks on the final database
(``make route-checks``), the scan shift through all sixteen chains of the final netlist (``make
scan-shift-final``), the equivalence of the placed netlist (``make equiv``), the SLVT share on the final database,
the sign-off command's size, slack and electrical checks alone (``signoff run --only size,slack,electrical``), and its
layout checks alone (below).

The sign-off command's checks alone (``signoff run signoff/prq.toml --only size,slack,electrical``, 46 minutes,
the four timing runs two at a time) passed::

    PASS  size         2 of 2 items passed, 54 s
    PASS  electrical   13 of 13 items passed, 2774 s
    PASS  slack        36 of 36 items passed, 2777 s
    figures: synth_cells=1.5054e+05 period_ns=1.25 setup_slack_ns=0.033137 hold_slack_ns=0.013902

====== ====== ===== ======== ========================================================================================
Mode   Corner Check Slack    Path
====== ====== ===== ======== ========================================================================================
func   SS     setup 0.0331   ``bank[2].bank_unit.classes[4].deficit[5]`` to ``bank[2].bank_unit.park.regfile`` (estimate)
func   SS     hold  0.0407   ``bank[5]...classes[1].backlog[25]`` to ``...classes[2].backlog[25]`` (scan input)
func   TT     setup 0.2580   ``grant_ready`` to ``arb.output_stage.entry[221]``
func   FF     setup 0.3458   ``grant_ready`` to ``arb.output_stage.entry[221]``
func   FF     hold  0.0139   ``bank[3]...candidates[4].fifo.entries[3].data[12]`` to ``bank[3]...back_buffer.read_pointer[1]``
shift  SS     setup 0.8975   ``core_rst_n`` to ``core_reset_sync.stage_n[0]`` (10 ns shift clock)
====== ====== ===== ======== ========================================================================================

No pin breaks the slew or capacitance limits at any corner (worst slew 0.273 ns against 0.32 at SS, worst load
14.3 fF against 23.04 at FF).

The layout checks of the sign-off command alone (``signoff run signoff/prq.toml --only
drc,lvs,ir,power,routing,placement,macros,grid,parasitics,antenna``, 81 minutes with six jobs) passed nine checks,
with antenna not applicable (the kit has no antenna rules)::

    PASS  placement    4 of 4 items passed, 193 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 472 s
    PASS  drc          3 of 3 items passed, 1676 s
            note: 105519 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  macros       7 of 7 items passed, 3250 s
    PASS  parasitics   3 of 3 items passed, 3265 s
    PASS  power        4 of 4 items passed, 3629 s
    PASS  ir           2 of 2 items passed, 4063 s
    PASS  routing      5 of 5 items passed, 4864 s
    figures: die_area_um2=53833 core_area_um2=51197 cell_area_um2=27852 wire_length_um=1.2125e+06 power_mw=136.43

The static IR drop is 2.25% on VDD (15.7 mV, at bank 6's PK register file) and 1.59% on VSS (11.1 mV, at bank 4's
QS register file), against 3% per rail; both are estimates, because the register file has no power model and is
taken at the specification's 3 mW.

``make handoff`` built every view on run 23 in 10 minutes. The timing models, each written in a run of its own
corner, agree with the block on all 1,032 arcs (worst 0.9 ps at SS, 0.5 ps at FF and 0.7 ps at TT against a
tolerance of 5 ps), the abstract's check passed 7 of 7 with the reserved tracks open on M6 (414) and M7 (1,987),
and the rule counts read from the final database are 0, 0 and 0.

Not run on run 23: a whole sign-off run and the gate-level simulation. The bench fails one case
of design_review on this RTL (lone_bank_mixed), which stands on the pending list.

.. image:: route_23.png
   :width: 100%
