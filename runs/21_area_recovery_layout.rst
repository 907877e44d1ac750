Run 21: smaller words and buffers
=================================

Run 21 is ``make final`` on 78bca77, the RTL of e5139c6 (run 20's fixes and the emptied-queue splice) with its
words and buffers cut down, and the flow of run 20 unchanged.

Synthesis of e5139c6 alone gave 159,989 cells by the sign-off size count (buffers and ties aside) against
150,000, with 34,807 registers, and missed the clock by 115 ps in its estimate. Building the same RTL for 1,400 ps
met that clock with 159,741 cells, so the count did not come from the missed clock but from the structures
themselves. A count of each bank's logic by the registers that it feeds showed where they were: the words that
a bank keeps for the arbiter, the take-back buffer and the park word each carried bytes and backlog left side by
side, and the QS write buffer rotated each buffered word four ways for forwarding. The changes of 9ea3e22:

- Every word but the last of a backlog is a full segment, so bytes and backlog left go into one 22-bit size field:
  the bytes of a last word, or the backlog left after a full one. The candidate FIFOs (8 x 4 entries), the
  take-back buffer (8 entries), the park word and the words between banks and arbiter keep that field; the grant
  register and the ETS charge and refund decode it. An assertion checks that no word with backlog left is shorter
  than a segment.
- The words between banks and arbiter carry the queue's index in its bank, since the arbiter already keeps the
  bank beside each word. The queue number is formed once, at the grant register, and the banks lose their
  multiply and reciprocal.
- The park word holds the size and the link (29 bits), so the PK write and forwarding registers shrink.
- The QS write buffer compares each entry's address in place and puts only the match bits in age order. The
  second push of a cycle is always a link, so its entry takes the link alone.

==================================== ========== ========== ============= =====================
Synthesis step (sign-off count)      Cells      Registers  Estimate      Change
==================================== ========== ========== ============= =====================
e5139c6                              159,989    34,807     -115 ps
size field in FIFOs and buffers      154,557    31,447     -217 ps
write buffer forwarding in place     151,960    31,447     -186 ps
size field on the word bus           153,204    31,171     -81 ps        count up, area down
second push as a link                150,784    31,171     -41 ps
park word of size and link           149,167    30,814     +3 ps
index on the word bus (78bca77)      148,949    30,722     +2 ps
==================================== ========== ========== ============= =====================

The counts move by about a thousand cells either way with small changes, as the synthesis trades cells against its
estimate (the third step removed 276 registers and gained 1,244 cells). The bench (``tb/run.sh``) passes all twelve
runs on 78bca77 with no simulator seed and with seeds 1 and 2, with every figure as on e5139c6 (``grant_idle_cycles``
0, ``unmask_cycles`` 252 in ``post_storm``, 131 in ``park_every_bank``).

The placed design starts 82 ps better than run 20's and the flow closed it with margin::

    placed (estimate): setup 12.7 ps
    clock tree, slow corner: setup 7.8 ps (total 0.0 ps), hold 40.3 ps (total 0.0 ps)
    global route after repair, slow corner: setup 3.5 ps (total 0.0 ps), hold 46.8 ps (total 0.0 ps)
    detailed route, slow corner: setup 16.4 ps (total 0.0 ps), hold 46.2 ps (total 0.0 ps)
    final, fast corner: hold 15.7 ps

============================= =========================== =========================== ================
Figure                        run 20 (9cbde35)            run 21 (78bca77)            limit
============================= =========================== =========================== ================
cells, sign-off size count    155,800                     148,949                     150,000
registers at synthesis        34,303                      30,722
cell area at synthesis        27,041.1 um2                25,596.2 um2
placed utilization            60.8%                       56.4%                       62%
placed setup (SS, estimate)   -69.8 ps                    +12.7 ps
setup, final (SS)             +14.0 ps                    +16.4 ps                    0
hold, final (SS / FF)         +42.0 / +15.5 ps            +46.2 / +15.7 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 2,119                  0 of 1,677                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      37.9 / 30.6 ps              30.6 / 24.7 ps              80 ps
insertion, core_clk (SS / FF) 319.6 / 219.3 ps            316.5 / 212.0 ps            350 ps
SLVT share                    24.7% of 207,160 cells      17.0% of 186,614 cells      28%
area                          35,378 um2 (69%)            32,033 um2 (63%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
equivalence, placed netlist   not run                     EQUIVALENT (``make equiv``)
============================= =========================== =========================== ================

The placement checks (``make checks``) and the rule counts and clock checks on the final database
(``make route-checks``) pass. The sign-off size check, run alone on this netlist, passes, so the pending row of
the cell count goes.

.. image:: route_21.png
   :width: 100%
