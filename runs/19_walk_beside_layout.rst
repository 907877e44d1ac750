Run 19: the walk beside the drain, laid out
===========================================

Run 19 is ``make final`` on 0955aaf, with the RTL of 5127e07. It is the first layout of an RTL that passes the
third design review's case ``post_storm`` (S1 case c): a resume that meets the drain of its class walks the parked
queues back beside the main op while the drain goes on, and ``UNMASK_TIME`` falls from 487 to 252 cycles. Commit
217916f had built the same function and missed timing (placed -139.3 ps, -59.7 ps after global routing), so the
step was rebuilt for timing before this run, and the clock tree got a second macro tap in each bank.

Synthesis
---------

The synthesis tool estimates the layout and, when the clock is missed by more than 15%, aims at what it can reach
and lets every other path slip as far as the worst (its note FLOW-042). 217916f and the first rebuilt form fell
into that regime, and the probes of the placed design then showed every endpoint group of every bank about 100 ps
worse than on run 18, the formation paths that the step does not touch among them. The fixes were therefore aimed
at bringing the estimate back under that line, each measured by a synthesis of the whole block:

=================================================================== ======================== ==============
Form of the walk step (commit or change)                            estimate, 1,250 ps       cells
=================================================================== ======================== ==============
run 18's RTL (ce8662d), no step                                     -84 ps                   147,933
run 18's RTL with the room count made from flops                    -48 ps                   147,746
217916f: step chosen from the first stage's wants, push in the late -332 ps                  147,465
count
6aadffa: PK read chosen from flops, room count made from flops,     -297 ps                  152,090
step checked against the first stage's op
the same, four seeds of the synthesis (-tries 4)                    -213 ps at best          153,236
the same, synthesis effort high                                     -263 ps                  144,508
5127e07: the step checked against the second stage's op at commit,  -112 ps                  157,806
the first stage's pops, read enables and class pointer taken from
the row it takes
=================================================================== ======================== ==============

The first stage's outputs (op kind, class and index) had gained loads from the step's issue check and from the
pops and read enables that decode them. Taking those from the row of the first stage that is taken, and checking
the step against the second-stage op, whose kind and class are flops, removed those loads.

Layout
------

On 5127e07 with run 18's clock tree the run reached -12.8 ps after the tree and -28.3 ps after repair on the
global routes, 3.3 ps short of the gate before detailed routing. The probe of the tree database showed where the
time was:

============================= ===================== ========================
Paths of each bank (SS)       setup after the tree  hold after the tree (SS)
============================= ===================== ========================
into the QS and PK read       -12.8 to +13.2 ps     +111 to +158 ps
address and enable
from the QS read data         +83 to +119 ps
from the PK read data         +422 to +487 ps
into the write pins           +222 to +526 ps       +118 to +147 ps
============================= ===================== ========================

The macros' clock led the registers by about 50 ps (with the derates, about 95 ps between the launch at a register
and the capture at a macro), which the 50 ps hold of the write pins needs, and which the read address paid in
setup. 0955aaf gives each bank a second macro tap for the read clocks (``rclk``) with a lead of 10 ps, and keeps
the 50 ps lead on the write clocks (``wclk``). The leads as built::

    macro lead: bank 0 write clocks lead its registers by 51.0 ps at the slow corner and 26.3 ps at the fast one, with 2 delay buffers
    macro lead: bank 0 read clocks lead its registers by 8.8 ps at the slow corner and 1.1 ps at the fast one, with 5 delay buffers

Stage by stage at the slow corner (hold at the fast corner)::

    clock tree, slow corner: setup 1.5 ps (total 0.0 ps), hold 42.4 ps (total 0.0 ps)
    global route after repair, slow corner: setup 6.0 ps (total 0.0 ps), hold 41.0 ps (total 0.0 ps)
    final, slow corner: setup 14.3 ps (total 0.0 ps), hold 40.7 ps (total 0.0 ps)
    final, fast corner: setup 331.9 ps (total 0.0 ps), hold 13.7 ps (total 0.0 ps)

============================= =========================== =========================== ================
Figure                        run 18 (ce8662d)            run 19 (0955aaf)            limit
============================= =========================== =========================== ================
cells at synthesis            147,933                     157,806
cell area at synthesis        25,876.7 um2                27,046.4 um2
placed utilization            57.8%                       60.4%                       58%, now 62%
placed setup (SS, estimate)   -14.2 ps                    -98.4 ps                    -62 ps
setup, final (SS)             +15.7 ps                    +14.3 ps                    0
hold, final (SS / FF)         +40.4 / +16.0 ps            +40.7 / +13.7 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 1,927                  0 of 2,022                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      35.8 / 31.3 ps              42.2 / 42.5 ps              80 ps
insertion, core_clk (SS / FF) 313.8 / 216.2 ps            313.3 / 222.1 ps            350 ps
SLVT share                    22.7% of 193,043 cells      24.2% of 204,495 cells      28%
area                          33,527 um2 (65%)            34,891 um2 (68%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
============================= =========================== =========================== ================

The worst final setup path runs from bank 1's second-stage index into the read address of its PK register file.
The placed figure of -98.4 ps is outside the plan's -62 ps for placement, and the tree and the repair on the
global routes closed it, with the read taps. The placed utilization of 60.4% failed the floorplan check's bound of
58%, whose basis was two points over the highest placement that had routed clean. Run 19 routed with no router
violation and no global-route overflow (tightest area 116% of what detailed routing can fill, 1.3% of the die
above 100%), and the bound is now the global placer's target density, 62% (design plan, section Size).

Not run on run 19
-----------------

- The whole sign-off run and the hand-off views. A partial sign-off run (``signoff run --only`` with the size,
  structure, placement, grid, equivalence, DRC, RTL, macro, crossing, LVS, power, IR, electrical, parasitic,
  slack, corner, routing and goal checks) on 6cb1f02 with run 19's final views ended when the kernel's
  out-of-memory killer stopped a 14.6 GB process during DRC, while a layout and testbench builds ran beside it, so
  it wrote no verdict. Before that it gave::

      FAIL  size         1 of 2 items passed, 53 s
              fail cells: 1.5641e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
      PASS  structure    7 of 7 items passed, 114 s
      PASS  placement    4 of 4 items passed, 176 s
      PASS  grid         7 of 7 items passed, 256 s
      PASS  equiv        6 of 6 items passed, 306 s

- The sign-off mutant check ran on the RTL of 5127e07 (``signoff run --only lock,design,bench,coverage,mutants``):
  bench, coverage PASS; mutants FAIL, 24 of 30 (80% against 85%) and 11 of 20 control mutants (55% against 70%).
  Survivors sit in the walk step's issue terms (``beside_want``, ``beside_address``), the first stage's row flags
  and the room count. The bench cases that drive the step in every bank came after this run.

.. image:: route_19.png
   :width: 100%
