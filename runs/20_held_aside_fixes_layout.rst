Run 20: the walk beside the drain with the held-aside and round-hold fixes
==========================================================================

Run 20 is ``make final`` on 9cbde35, the flow of run 19 with the RTL fixes that followed it:

- only a queue whose returned word is older than the kept queue's is held aside, and a refund held aside is
  dropped when the first taken-back word sets the kept queue (ab40e43);
- after a pause that took back a word of a queue still on its list, a first word that closes the round keeps the
  round hold until the list's next word is formed (4a3a2a1);
- a drain step that parks the reopened queue again clears its walked mark, and a taken-back closing word restores
  ``round_end`` over one that a refund restored (8cd204d);
- a walk step that walks the reopened queue back first notes no tail (9cbde35, the pause model's
  ``kept_tail_beside``).

The fixes sit in the second stage's register updates and add 224 flops (34,303 against 34,079). The synthesis
estimate fell back over the 15% line (-210 ps, latest path from the second-stage class to the PK read address), but
the placed design came out better than run 19's, and the flow closed it::

    clock tree, slow corner: setup 2.1 ps (total 0.0 ps), hold 38.1 ps (total 0.0 ps)
    global route after repair, slow corner: setup 12.7 ps (total 0.0 ps), hold 43.2 ps (total 0.0 ps)
    final, slow corner: setup 14.0 ps (total 0.0 ps), hold 42.0 ps (total 0.0 ps)
    final, fast corner: setup 345.2 ps (total 0.0 ps), hold 15.5 ps (total 0.0 ps)

============================= =========================== =========================== ================
Figure                        run 19 (0955aaf)            run 20 (9cbde35)            limit
============================= =========================== =========================== ================
cells at synthesis            157,806                     156,969
cells, sign-off size check    156,410                     155,800                     150,000
cell area at synthesis        27,046.4 um2                27,041.1 um2
placed utilization            60.4%                       60.8%                       62%
placed setup (SS, estimate)   -98.4 ps                    -69.8 ps                    -62 ps
setup, final (SS)             +14.3 ps                    +14.0 ps                    0
hold, final (SS / FF)         +40.7 / +13.7 ps            +42.0 / +15.5 ps            0
router violations             0                           0                           0
global-route overflow         0                           0                           0
trunk nets with wire below M5 0 of 2,022                  0 of 2,119                  0
padding, reserved tracks      0 and 0                     0 and 0                     0
skew, core_clk (SS / FF)      42.2 / 42.5 ps              37.9 / 30.6 ps              80 ps
insertion, core_clk (SS / FF) 313.3 / 222.1 ps            319.6 / 219.3 ps            350 ps
SLVT share                    24.2% of 204,495 cells      24.7% of 207,160 cells      28%
area                          34,891 um2 (68%)            35,378 um2 (69%)
scan shift, final netlist     PASS, 16 chains             PASS, 16 chains
============================= =========================== =========================== ================

The worst final setup path runs from a class's backlog in bank 3 to the clock-gate enable of a candidate FIFO
entry. The sign-off size check, run alone on this netlist, counts 155,800 cells against 150,000, so the design
cannot be signed off until about 6,000 cells are recovered.

Bench on 9cbde35 (``tb/run.sh``): eleven of twelve runs pass; ``design_review`` passes ``post_storm`` (252),
``late_removal_back``, ``closing_words_back`` and ``last_words_out`` and fails ``park_every_bank``::

    ERROR list_order at core edge 8839: queue 105 granted no times between two grants of queue 357 (bank 0, class 0, one segment a visit)

A probe of bank 0 in the failing trial shows the cause. At the pause the words of queues 50, 15, 51 and 52 came back
as refunds in that order; queue 50 became the kept queue, and queue 15, which its refunded word had emptied, was not
held aside (its word is younger than the kept queue's) and rejoined at the active tail. The circle had been 50, 15,
51, 52, so after the walk, which enters it at queue 50, queue 15 comes after 52. An emptied queue whose word lies
between the kept queue's and the next ones has to rejoin right after the queue whose word came back before its own.
This is the third design review's S5 case a in a form that the bench had not reached. Commit e5139c6, after this
run, holds such a queue to follow the queue whose word came back just before its own and splices it in there with
the walk's link writes (72 flops a bank); ``park_every_bank`` and all twelve runs then pass with no simulator seed
and seeds 1 and 2 (``tb/run.sh``). That RTL has not been laid out.

Not run on run 20: the whole sign-off run, the sign-off mutant and coverage checks (they need every bench run to
pass), the equivalence check outside CI and the hand-off views.

.. image:: route_20.png
   :width: 100%
