Run 37: the granted stamps of the class records laid out
========================================================

Run 37 is ``make final`` on 2e9a5b5, which carries the RTL of 8db6dcb. The grant of a word with no backlog left
now writes the class's granted count and the class into its queue's PK word, so a class record whose last word has
been granted reads as dead however many grants follow (design review T-15, bank plan, Class changes). Before it, a
record read as out again once the grants of its class fell short of a multiple of 512 by no more than the class's
words out, and class_write_wrapped_record failed its 505 and 1,017 segment trials (``grant_class``, 16 errors on
d58711a). The taken notice carries the granted word's queue index and its last bit, each bank holds eight stamps
for its PK write port, and the bank's first stage holds while six wait or the oldest has waited 31 cycles. The flow,
constraints and settings are run 36's, with one change to the ECO stage (below).

The sign-off size check counts 145,791 cells, 4,320 more than run 36, with 31,402 registers (1,255 more, as counted
from the RTL). The synthesis estimate met the clock by 4 ps::

    PASS  size         2 of 2 items passed, 94 s
    figures: synth_cells=1.4719e+05        (logic_cells 145791, registers 31402 in report.json)

The flow closed the placed design::

    placed (estimate): setup -7.1 ps
    clock tree, slow corner: setup 1.9 ps (total 0.0 ps), hold 37.2 ps (total 0.0 ps)
    global route, slow corner: setup -19.9 ps (total -138.8 ps), hold 26.8 ps (total 0.0 ps)
    global route after repair, slow corner: setup 7.2 ps (total 0.0 ps), hold 38.9 ps (total 0.0 ps)
    detailed route, slow corner: setup 23.2 ps (total 0.0 ps), hold 39.3 ps (total 0.0 ps)
    final, slow corner: setup 22.9 ps (total 0.0 ps), hold 39.0 ps (total 0.0 ps)
    final, fast corner: hold 18.0 ps

The global router ended with no overflow. The detailed router left 63 violations after its four rounds, among them
10 shorts and 8 end-of-line faults on M6, on 62 nets, which the ECO stage routed again to none. The worst setup path
at SS runs from a class backlog of bank 5 to its QS macro (+22.9 ps), and the worst hold path at FF between two
entries of bank 1's take-back buffer (+18.0 ps).

The first ECO pass on these views left 4 pieces of trunk wire below M5 (0.457 um) on one net,
``clknet_leaf_43_core_clk_tap_bank4_net``, and ``make route-checks`` failed its trunk count. The net's buffer
(BUFx12f) drives five clock gates of bank 4's membership flops, and the right end of its output pin lies under an
M5 strap. The trunk came down M5 on the first track right of the strap, beside the nearest gate, and reached the
buffer's pin through M4, M3 and M2 jogs that ended 3 to 55 nm beyond the four tracks of the pin's access. The move
rounds found no free room for the buffer or the gate within 60 sites and two rows (the rows there hold one filler
site at most), and the six blockage rounds did not remove the jog, since each blockage covered only the layer of its
piece and the jog could take another of M2 to M4. A trial with the move search widened to four rows above and below left the
same 4 pieces and was dropped. The ECO stage now blocks each stray piece's box on every layer from M2 up to the
trunk layers (2e9a5b5), and its fifth round left no stray piece, with no routing violation.

============================= =========================== ===========================
Figure                        run 36 (c42053b)            run 37 (2e9a5b5)
============================= =========================== ===========================
size check                    141,471                     145,791
placed setup (estimate)       -70.7 ps                    -7.1 ps
final setup, SS               +25.6 ps                    +22.9 ps
final hold, FF                +17.1 ps                    +18.0 ps
router violations             0                           0 (63 after detailed routing)
trunk nets below M5           0 of 1,829                  0 of 1,880
padding, reserved tracks      0 and 0                     0 and 0
skew, core_clk (SS / FF)      38.1 / 31.7 ps              28.1 / 23.8 ps
insertion, core_clk (SS / FF) 305.0 / 205.0 ps            310.9 / 210.7 ps
skew, ring_clk (SS / FF)      2.7 / 3.8 ps                2.2 / 2.2 ps
insertion, ring_clk (SS / FF) 118.6 / 80.2 ps             117.1 / 80.4 ps
SLVT share, final             23.1% of 179,344 cells      24.9% of 186,289 cells
SLVT share, placed            17.9% of 157,487 cells      16.0% of 160,740 cells
placed utilization            55.2%                       56.7%
area                          31,436 um2 (61%)            32,515 um2 (64%)
============================= =========================== ===========================

Checks made on run 37: ``make checks``, ``make route-checks`` (after the ECO change), ``make scan-shift-final``,
``make equiv`` (EQUIVALENT) and ``make four-state`` (4 threads), and the sign-off size check. The trunk count
exempts 31,501 pin access pieces of 668.807 um. The testbench passes all 12 runs on the RTL of run 37
(``tb/run.sh`` on 6b8f88a, 191 s), class_write_wrapped_record among them.

The hold that keeps every stamp within the window test's reach costs the post bounds of the interface
specification (Enqueue): the testbench case posts_during_stamp_hold, added after this run, reaches holds of 9 to 11
cycles and sees 14 to 16 cycles between post takes on the RTL of this run. A trial that also paused the drain and
walk steps while two stamps waited (the want and continue terms of both, on 5207637, not kept) gave the same
figures, because the visit ends that remove the one-segment queues write PK too.

The hand-off views were built on run 37 (``make handoff``, 4 threads, about 20 minutes on 6883226). The timing
models agree with the block's own timing on every one of 1,032 arcs at each corner, within 0.9 ps at SS, 1.0 ps at
TT and 1.1 ps at FF (``grant_ready`` hold, rise), against the tolerance of 5 ps. The comparison's self-test and the
abstract check (7 of 7) passed, and the rule counts written with the views are zero.
