Design review
=============

The plan had two reviews before design work and a third after the RTL freeze, each of which worked concrete cases
through it. The tables keep each fault that held for the plan, the fix that the design carries, and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg. A cover marked *open* has no passing test yet and
stands in signoff/pending. The results of the first two tables are those of the sign-off command's bench check on
the RTL of run 12, where every run passes; those of the third are runs of the testbench on the RTL of run 18
(ce8662d), with no simulator seed and with seed 1.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Words of one queue are formed and credited, and XOFF arrives with one word in the output FIFO and one on
       the return bus. The credit stays, so after XON the arbiter picks on stale credit and a refunded word is
       granted twice.
     - high
     - At XOFF the arbiter clears the class's credits, toggles the class epoch and broadcasts a flush. Banks
       refund their unpicked candidates and drop nothing else; credits of the old epoch are dropped. Words not yet
       presented are taken back in FIFO order and followed by an end marker.
     - message model; bench ``test=pause_flight`` (byte conservation with ``grant_ready`` low at XOFF): conservation
       holds, and the run passes (spread 2.71 quanta against 4)
   * - DR-2
     - An enqueue reads a queue's backlog from QS while the head engine's write-back of the same queue is pending,
       and writes stale + bytes, creating a phantom grant.
     - high
     - One owner for a queue's dynamic state (an engine's flops or QS). Posts to a queue held in an engine go to
       the flops. Every pending QS write is forwarded to later reads of the same address.
     - pipeline model; bench ``test=post_race`` (posts racing the grants of the same queues): passes
   * - DR-3
     - One queue of a class alone in bank 0 and 100 in bank 1: round robin by grant gives the lone queue half the
       class's bytes.
     - high
     - Class rounds across banks. A bank that has finished the class's round waits for the others, with up to two
       rounds of lookahead.
     - bench ``test=dwrr_banks`` (each queue's share against the DWRR bound of the specification): passes,
       spread 3.80 quanta against 4 and no idle grant cycle; its second pass, with the stimulus seed 1, passes
       since the bank scheduler fix of the testbench record of run 03 (section "Idle grant cycles of dwrr_banks
       with stimulus seed 1")
   * - DR-4
     - All work of two classes in one bank with one-segment visits: QS ports saturate, posts and ring requests
       starve, and a walk misses 300 cycles.
     - high
     - Circular lists (a rotation writes no link), masked writes of field groups, a port table per event, the walk
       owns the QS write port while it runs, aging for posts and ring requests, queues interleaved across banks,
       and single-bank rates stated in the specification.
     - bench ``test=workload`` (``grant_idle_cycles`` 0, ``unmask_cycles`` 20): passes; ``test=bank_rates``
       (single-bank rates, a ring access and an unmask under saturation): passes
   * - DR-5
     - A 23-bit backlog wraps on a large post; eight refunds of the largest quantum overflow a 15-bit deficit.
     - medium
     - Quanta in 64-byte units, backlog of 29 bits saturating with a sticky status bit, deficit of 16 bits with
       saturating refunds.
     - bench ``test=limits``: passes
   * - DR-6
     - A parked queue still stands on its active list, and XON appends it again, cutting the list. XOFF and XON two
       cycles apart strand a parked word.
     - high
     - Membership of every queue in flops, read and updated by every engine in the same cycle. The drain moves
       whole active lists. The walk starts only after the drain of the same class has finished.
     - both models; bench ``test=pause_resume`` (XOFF and XON a few cycles apart, a pause during a walk): passes
   * - DR-7
     - A bank parks its own younger candidate while an older word of the same queue is still in the FIFO, so the
       DMA gets the queue's segments out of order.
     - high
     - Unpicked candidates are refunded at the flush. Only words taken back from the output stage are parked, in
       FIFO order, and only the first of each queue; later ones are refunded.
     - bench ``test=pause_flight`` (per-queue byte order and ``left``): passes
   * - DR-8
     - A core reset alone in mid-pause clears the timers, and the class is granted while the peer is still paused.
     - medium
     - After a core reset alone every pause-enabled class starts XOFF at 65,535 quanta. Configuration follows the
       ring's reset.
     - bench ``test=resets``: passes
   * - DR-9
     - Every clock net that is not a leaf net is trunk by the rule; left to the tree builder, hundreds route on M4,
       and ``ring_clk`` enters on M4.
     - high
     - Leaf nets found by query, every other clock net held to M5 to M7 by script, ``ring_clk`` pin on M6, gates
       one level under the taps, a skew bound in the tree builder, clock cells held clear of the M5 straps, and
       the last stray pieces routed again under blockages in the routing ECO.
     - trunk-layer rule count on the final database: 0 of 1,982 trunk nets in run 13 (7 in run 12, 38 in run 10)
   * - DR-10
     - The outline was sized from the netlist before scan flops, so the core ends well above 52% once scan and hold
       buffers are in.
     - medium
     - The outline is derived from the cell area with scan flops and the macro area at 52%.
     - first synthesis cell counts (run 01); utilization check on the placed design

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A queue with a word taken back is linked into the park list while it is still linked in the active list,
       and an early XON walks it onto the active tail, cutting another queue off the circle.
     - high
     - A taken-back word is stored and its queue flagged; the queue moves only when the drain reaches it. The walk
       starts after the drain.
     - both models; bench ``test=pause_resume`` (resume before the drain has finished): passes
   * - R2-2
     - A rotation during the resume walk moves the tail, and the walk's next link write leaves the circle open.
     - high
     - The class's engine in that bank serves only after its walk has finished, so no rotation meets a walk. The
       closing link is written when the walk ends.
     - pipeline model; bench ``test=pause_resume`` (idle queues join while the walk runs, a rotation at every
       grant): passes
   * - R2-3
     - A reset synchronizer with asynchronous assertion feeds synchronous resets, so assertion near a clock edge can
       corrupt QS writes and the ETS weights.
     - high
     - Reset synchronizers are plain flop chains with no asynchronous clear, so assertion and release are both
       synchronous to the domain's clock.
     - bench ``test=reset_cases`` (each reset asserted 10 ps before an edge, configuration read back): passes;
       the crossings check of the sign-off run
   * - R2-4
     - A core reset during a ring access to QS drops the bank's pending access, and the ring node waits forever.
     - high
     - The pending register request is held in flops under the ring's reset and issued again after the core's
       initialization.
     - bench ``test=reset_cases`` (core reset while a QUEUE_CONFIG access waits in the core): passes
   * - R2-5
     - Two long queues of one class in banks 0 and 7 at one segment a round reach only two grants in three cycles,
       because of the round barrier.
     - medium
     - Banks form words up to two rounds ahead with credits tagged by round, and the arbiter changes round in the
       grant loop itself.
     - bench ``test=bank_rates`` (first and last bank, one segment a round): 1,000 grants in 1,000 cycles
   * - R2-6
     - Two QS writes per removal halve the grant rate of a bank whose queues each hold one segment.
     - medium
     - A removal writes only the tail link, since an idle queue's state is rewritten when it joins. Rotation
       writes only the state.
     - bench ``test=bank_rates`` (100 one-segment queues in bank 0, one long queue in each other bank):
       passes, no idle grant cycle

Third review
------------

The third review worked cases through the requirements and the plan documents alone, after the pick room, the round
step of a take-back and the kept queue had changed the pipeline's protocol. Each serious case is a case of the bench
run ``test=design_review``, selected by ``+case=``; the testbench record of run 03 gives the runs and the first
error lines (sections "Directed orders of the third design review" and "RTL fixes of the third design review").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Visit ends and aged posts take the bank's port ahead of take-back, refunds, drain and walk. A class with
       126 parked queues in bank 0, resumed while two one-segment queues of another class end a visit every
       other cycle, drains and walks at one step in two cycles: ``UNMASK_TIME`` 487 against 300. The reviewed
       hang under a post stream and the take-back buffer overrun do not occur in the RTL, whose post aging
       leaves one cycle in four.
     - high
     - Take-back, refund, release, drain and walk ops alternate with aged posts and register requests in the
       cycles that visit ends leave. A resume that meets the drain of its class walks the parked queues back
       beside the main op while the drain goes on (bank plan, section Walk beside the drain). A first form missed
       timing by 59.7 ps after global routing; the form as built closes with a read-clock tap in each bank (run
       19), but its cells pass the sign-off size limit (156,410 against 150,000).
     - ``+case=post_storm``: passes, ``UNMASK_TIME`` 252; ``+case=park_every_bank`` (every bank, and a second
       pause during the park): unmask 131 cycles at worst; it failed ``list_order`` after the second pause until
       an emptied queue with a younger word was made to follow the queue whose word came back before its own
       (e5139c6), and passes with no seed and seeds 1 and 2
   * - R3-2
     - A frame that pauses a class with words in the output FIFO and another class with none gets no pick in its
       first cycle, and the grant port idles at ``t + 3`` while other banks hold grantable words.
     - high
     - Classes with a word in the output FIFO are flushed first, lowest first, and the first-cycle pick needs a
       FIFO word only of the class flushed next.
     - ``+case=pause_mixed`` (both class orders): passes
   * - R3-3
     - XON, XOFF and XON a few cycles apart: the flush remembered during the resume walk re-parks, re-drains and
       re-walks all 128 queues of the bank after the class is XON again (``UNMASK_TIME`` 381).
     - high
     - A flush met in a walk parks the class at the walk's end only if it is XOFF then; otherwise the bank waits
       for the owed back end and returns to RUN. The interface specification (section Pause) states the case.
     - ``+case=pause_flicker``: passes, ``UNMASK_TIME`` 122, 96 and 36
   * - R3-4
     - A queue emptied by a word that is then taken back rejoins its list with a full quantum as deficit, so it
       gains up to one quantum at each such pause: 4.5 quanta after the fourth pause.
     - high
     - A removal keeps the deficit that a rotation would have left in the queue's unused PK word, and a word that
       comes back to the idle queue rejoins it with that deficit (plus its bytes if refunded, less the quantum for
       its ``ended`` bit). A first attempt, which kept emptied queues on their lists, hung two runs on an owed
       round end and was taken back (testbench record of run 03, sections "Emptied queues kept on their lists"
       and "Deficits kept for returned words").
     - ``+case=emptied_return``: passes, spread 2.000 quanta
   * - R3-5
     - (a) A kept queue that had left its list rejoins at the tail, so the queues rotated past it lose or gain a
       visit. (b) A closing word of an emptied ``round_end`` queue comes back, the round steps back but
       ``round_end`` does not, and its list-mates get two visits in one round.
     - high
     - (b) The oldest closing word returned in a pause sets ``round_end`` back to its queue. (a) Only a queue
       still on its list can be the kept queue; queues that rejoin with a returned word are held aside and put
       back ahead of the kept queue by the walk.
     - ``+case=round_end_return``: passes with no simulator seed and with seeds 1 and 2; its idle grant cycle in
       six while four bank-0 queues fill, before any pause, is closed by a bank that applies a buffered post to the
       head it loads (testbench record of run 03, section "Idle grant cycles while one bank fills").
       ``+case=late_removal_back`` and ``+case=closing_words_back``, the pause model's traces of the two rules,
       failed (``list_order`` at edge 1154, ``class_round`` at edge 1851): a queue whose word was younger than the
       kept queue's was held aside and put ahead of it. Only a queue whose word is older than the kept queue's is
       now held aside, and a first word that closes the round after such a pause keeps the round hold until the
       list's next word (testbench record of run 03, last section); both pass with no seed and seeds 1 and 2


The review's minor points were settled in the plan documents as follows. A taken-back word always replaces a kept
queue that a refund set (M1, as built). A queue belongs to a class by its configured class while its state is in
QS and by its engine's class while it is an engine's head (M2); a class rewritten on a backlogged queue is not
covered by a bench case. The class hold includes ``xoff``, the flush state and the take-back state directly, so only
the advance at the edge where ``xoff`` rises remains, and the round step covers it (M5). The unmask bound is stated
for any set of parked queues while other classes keep granting from the same banks (M6). A fetched parked word can
carry ``last``, ``reserved`` drops a word when it enters the grant register, and PARKED reads the registered level
of ``xoff`` (M7). The take-back buffer bound of the bank's plan and the statement of the arbiter's plan that
picked words lie at most three rounds behind the current round (M3, M4) still read as the review found them. The
review's trace of M4 breaks no rule, and M3 follows R3-1; both stand open as text faults.

Fourth review
-------------

The walk beside the drain and the read-clock taps of run 19 changed the bank's pipeline and the clock structure, so
they were reviewed in the same way, from the requirements and the plan documents alone. The reviewer's rates follow
from two rules of the bank plan: a walk step commits only beside a visit end, LOAD or RELEASE of another class, a
register read or no op, and at most one step commits in two cycles. The bench cases of this table are runs of the
testbench of 6fe4ab2 on the RTL of 4c46d0c, which give the same figures with no seed and with seeds 1 and 2
(testbench record of run 03, section "Directed orders of the fourth design review"). The figures of a fixed row's
cover are those of the fixed RTL at the commit named there.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A bank resumes 126 queues as its drain starts while the queue manager posts to it at one a cycle. Drain and
       aged posts alternate, no step commits, and the walk follows the drain: about 504 cycles against 300. The
       interface specification states no limit on posts to a resuming bank.
     - high
     - The write port was not the limit: the first stage alternated an aged post with two drain steps, and a step
       beside the drain could go neither beside a drain step nor beside a post, nor be issued while a post waited.
       Membership now tells only IDLE from LISTED, so drain and walk steps write none, and the step beside the drain
       also commits beside a drain step short of the active tail, beside a post that joins no list and beside a
       removal. It is issued while an aged post waits and is followed in the next cycle from the park link it read
       (bank plan, walk beside the drain). A refund to an idle queue joins with the deficit kept in PK, an older
       fault that the new timing reached in aside_every_bank. A resume after the park has finished, with visit ends
       of another class every other cycle and posts at the bank's limit, still leaves the service ops one cycle in
       four, about 500 cycles for 126 queues; no bench case has that traffic
     - ``+case=resume_under_posts`` passes: ``UNMASK_TIME`` 194 with posts to a granting queue, 185 with posts to a
       parked one (0b2183b, no seed and seeds 1 and 2)
   * - R4-2
     - One taken-back word that emptied its queue holds that queue aside, and a class with a queue held aside
       walks only by WALK ops, so a drain and walk of 125 queues beside another class's visit ends take about
       500 cycles.
     - high
     - Steps beside the drain run in a class with a queue held aside until the walk reaches the reopened queue or
       the first queue held aside. The drain sets a stop bit in the park link ahead of either queue, and WALK ops
       walk the rest after the drain with the walk's link choice. A walk that an XOFF stops has its queues parked
       again ahead of the park head, so the queues held aside stay the last ones walked
     - ``+case=held_aside_walk`` passes: ``UNMASK_TIME`` 279 and 246 (0b2183b); ``park_every_bank``'s second
       pause in the middle of a walk covers the return after an XOFF
   * - R4-3
     - Two classes of one bank resume together, one PARKED and one in DRAIN. The walk of the first blocks the
       steps of the second, and the two end at about 378 cycles. The order of two classes' continuations is not
       stated.
     - high
     - none yet
     - ``+case=two_class_resume``: passes, ``UNMASK_TIME`` 257 and 254; the walk of the parked class holds the
       other class's drain as reviewed
   * - R4-4
     - The plan's rates of the walk beside the drain do not follow from its own rules: with no other traffic no
       step commits, the walk of ``post_storm`` ends 126 cycles after its drain rather than a few, and 487 cycles
       does not fit a resume in the middle of the drain.
     - medium
     - the bank plan's rates are to be derived again; stopping the drain at the resume would halve the service
       ops, since the part not yet drained is already in order
     - *open*, text
   * - R4-5
     - A post to an idle queue of the class during the drain joins the park tail and ends in the middle of the
       circle (A, B, Y, C, D), where the post table and a finished park and resume put it at the active tail. A
       post during a paused drain lands the same way, so the fault is older than the change.
     - high
     - none yet; the specification has to state the place, or that it is free within the round
     - *open*, text; ``+case=post_during_drain`` reports the place (15 queues after the list's entry for a post
       30 edges into the drain, 4 after the park) and checks conservation and the DWRR bound, which pass
   * - R4-6
     - The resume and round holds are one bit a bank for all classes, so a class whose walk has ended cannot
       advance its round while another class walks in some bank, and the grant port can idle for about 250
       cycles with its words grantable in two banks. The fault is older than the change.
     - medium
     - The banks report ``resume_busy`` and ``round_hold`` a bit per class, and the arbiter keeps each class's
       round hold on its own bits, ORed over the banks into a register per class. ``STATUS.resume_busy`` is the OR
       of every bit, as before
     - ``+case=round_hold_banks`` passes: no idle grant cycle, ``UNMASK_TIME`` 128 (0b2183b, no seed and seeds 1
       and 2)
   * - R4-7
     - The budget table still gives one 50 ps macro lead, the clock section's text on the write tap's delay
       buffers reads as a contradiction, and the fast-corner hold of the read pins and the read data's setup after
       the change are not given.
     - low
     - run 19 measured them at the flow's final step (hold +13.7 ps at FF overall); the figures are to go into
       the plan
     - *open*, text

The reviewer also listed statements that the documents need before the change can be verified: the unmask time
of each traffic case and the bound's conditions, the class that gets the step when two qualify, what a pause in
the middle of the walk does to the drain's end and the kept queue's noted tail, the room inequality of the step,
what a core reset in the middle of a walk leaves, and the bench cases for the cases above. The model checker's
pause model found one more fault of the change, ``kept_tail_beside``: a step that walks the kept queue back first
noted the drain's end as the queue before it. The bank now notes nothing in that case (model-checking section of
the design plan).

Faults found in testing
-----------------------

These faults of the bank, the class rounds and the reset outputs were found by the testbench's design_review cases
and by traces of them, not by a review. Figures are runs of the testbench (``tb/run.sh design_review``) on the
commit named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - Two classes of one bank with one-segment visits, a post every fifth cycle. The continued END of the class
       that loads a head passed over another class's END once, and the aged post always took the other class's
       turn, so that class got one visit end in three (a 400-cycle window at 331 per mille). In a take-back the same
       rule made the two classes form their words in pairs, and a pause left two words in flight and two cycles
       without a grant.
     - medium
     - The END that follows a loaded head is issued only when no other class of the bank has a visit end waiting
       that loads a head, so the classes' visit ends alternate word by word (bank plan, priorities, row 7)
     - ``+case=one_bank_two_classes`` passes (worst window 497 per mille, longest wait 264 cycles) and
       ``+case=take_back_rate`` passes (``take_back_idle_run`` 1), 0b2183b, no seed and seeds 1 and 2. Run alone
       with seeds 1 to 30, take_back_rate fails with 5 of them on 96d9fee (see T-2)
   * - T-2
     - A bank alone with one-segment visits of two classes, two-segment visits of a third and posts that join idle
       queues beside register accesses leaves three or four cycles without a grant. Row 1 can spend its cycle on an
       END that removes the last queue of its list and loads no head, and posts that join idle queues fill the
       write port.
     - high
     - Rows 1 and 8 take only ENDs that load a head, an END that loads no head comes after the posts (row 9a) and
       does not count as the last END for row 1, and T-3's form hold keeps the formation slot in use (bank plan,
       priorities). A join behind a lone head held in its engine, and the removal that loads the joining queue,
       keep their links in the engine's copy, so such a word costs one QS write instead of three (bank plan,
       storage and SRAM ports per event). A post to a list whose one queue waits for its removal with no backlog
       left sets the list's round to the broadcast round, since the class round had moved the list out of the
       window (bank plan, rounds). The END of a lone queue that a post refilled waits while an END of another class
       that loads a head waits, a class that the bank has seen paused issues no op, and the write room for an op
       with two pushes leaves out the walk step that cannot commit beside it (bank plan, priorities and walk beside
       the drain)
     - ``+case=lone_bank_mixed`` passes with no seed and seeds 1 to 3 (``lone_bank_idle_run`` 1 against 2 on
       b841d45, where 2 or 3 banks failed with each seed), and design_review passes whole with no seed and seeds 1
       and 2, a5f6b66. *open* for ``take_back_rate`` run alone, which fails with 7 of the seeds 1 to 30 against 12
       on b841d45 (testbench record of run 03, idle pairs of a bank alone). On 2b63c52, with the specification's
       40 cycles to grantable work, lone_bank_mixed passes with no seed (``lone_bank_idle_run`` 1) and
       ``take_back_rate`` fails in the whole run with no seed (``take_back_idle_run`` 2)
   * - T-3
     - In one bank, beside a class that loads a head every cycle, a class with two or more segments a visit forms
       nothing after its first word, because a load takes the formation slot and an engine in the middle of a visit
       wants no op. With quanta of 128 that class got no word over thousands of cycles, against the interface
       specification's ETS rule.
     - high
     - An engine that a load or fetch keeps from forming gets the next cycle (the form hold), and the END
       predicted with a word that an engine forms from its registers gives way to another class's waiting END, so
       the classes form word by word in turn (bank plan, head engines and priorities)
     - a probe outside the bench, bank 0 with two class-1 queues of quantum 64 and two class-2 queues of quantum
       128 kept deep at equal weights: class 2 got no byte in 16,384 grants on 96d9fee and 50.5% of the bytes on
       50ecdaa, where the model's ``ets_share`` check passes, no seed and seeds 1 and 2 (testbench record of run
       03, long visits and visit ends that load no head). The bench case ``+case=one_bank_long_visits``, run on the
       RTL of 50ecdaa with no seed, gives class 2 505 per mille of bank 6's bytes, worst window 506, longest wait 5
       grants, and passes
   * - T-4
     - A queue alone in its bank whose last word is a candidate while its older words wait in the output stage
       (the pause model's last_words_out). The refund of the last word started the empty list at the broadcast
       round, which the arbiter had already stepped back for the oldest taken-back word, and each older word
       stepped it back once more. The list resumed two or three rounds behind, and the queue had two visits in
       one round (class_round from edge 906, the DWRR bound at 5 quanta from edge 1141). After a long stall the
       class round also passed a word still in the output stage by four rounds, outside the take-back's step, and
       its bank resumed a round behind.
     - medium
     - A returned word that starts a list keeps the list's round and undoes its own round step (bank plan, Rounds),
       and a class does not advance while a word of it in the output stage lies three rounds behind (arbiter plan,
       Class rounds)
     - ``+case=fresh_list_refund`` passes (spread 3.000 quanta, 106 round checks), 0ac0246, no seed and seeds 1
       and 2. The pause model's ``fresh_list_back`` finds no error (2,218,985 states, 08f50fd, ``make model``
       with 3 threads), and its variant ``fresh_round``, with the broadcast round, skips a round.
       ``last_words_out`` still fails where a post starts the list while its words are out (model-checking
       section of the design plan). The hold on a word three rounds behind never binds in the model
   * - T-5
     - Three queues of a bank at a pause in the order of the pause model's late_removal_three. A refund held aside
       was let go at the first taken-back word and stayed where it joined, so the queue ahead of it was served
       twice in the round (list_order at edge 810). With every queue's last word out the first refund started the
       empty list and was held aside, the walk linked that queue to itself, and the bank granted a 4,096-byte
       segment of it every cycle with nothing left (17,481,728 bytes against 319,488 posted). A refund that
       committed after a taken-back word in such a list joined behind it.
     - high
     - The refund held aside follows the first taken-back word's queue, a list started by returned words holds
       no queue aside, and its later refunds go in ahead of the first taken-back word's queue (bank plan, Take-back
       and refunds)
     - ``+case=late_removal_three`` passes (156 order checks, all fourteen pauses), 0ac0246, no seed and seeds 1
       and 2. The pause model's ``late_removal_pair`` finds no error (1,993,023 states, 08f50fd, ``make model``
       with 3 threads), and its variant ``aside_follows``, with the refund let go, serves a queue twice in one
       round. ``late_removal_three`` still fails where a second taken-back word of another queue follows, and
       the started list's rules are reached by no passing model check (model-checking section of the design
       plan)
   * - T-6
     - A bank that gets posts to idle queues at the port's full rate beside one-segment visits of another class takes
       one post in five cycles, and in seven while a paused class's refunds take service turns (post_storm's crowded
       phase, bank 3). A visit end takes the cycle before the post ages and fills the write buffer, and the END of
       row 1 goes ahead of the aged post's wait for room. The interface specification gives one post in four cycles.
     - medium
     - A post that has waited a cycle and lacks room holds back the ops that push writes, so the END of row 1 takes
       the cycle after the hold and the post finds room as it ages (bank plan, priorities). The bank then forms a
       word every other cycle under such posts, at the floor of a bank alone
     - ``+case=post_storm`` passes ``enqueue_rate``: 128 posts in 477 cycles against 520 (01c003b and 2d157bf, no
       seed and seeds 1 and 2). On 01c003b lone_bank_mixed failed in more banks than before. Merged with T-2's rules
       (2d157bf), design_review passes whole, lone_bank_mixed with ``lone_bank_idle_run`` 1 (testbench record of run
       03, posts and refunds beside visit ends at every word)
   * - T-7
     - A paused class in PARK waits for a REFUND, which wants room for two QS writes, while another class of the
       bank ends a one-segment visit with a rotation in every cycle through row 7. The write buffer never has the
       room, no rule holds the visit ends back for a refund, and no service op is wanted, so row 1a does not apply.
       The park starts only when the other class runs short of queues.
     - high
     - A refund or walk step that has waited two cycles and lacks room holds back the ops that push writes, as an
       aged post does (bank plan, priorities)
     - ``+case=post_storm`` passes ``unmask_time``: ``UNMASK_TIME`` 248 against 437 on 1e73316 (01c003b and
       2d157bf, no seed and seeds 1 and 2). Class 5 of bank 3 is in PARK from edge 10656 to 10665, with its refunds
       at 10660 and 10662 (01c003b)
   * - T-8
     - A post to an idle queue reaches a bank whose only queue of the class left the list with a word that is picked
       and not yet granted, before the flush of a pause, and no candidate is left (the pause model's
       last_words_out). The post sets the list's round to the broadcast round, where the list's own round is the
       one its words left. Just after a round advance that round is stale, one behind the class, and the returned
       words step the list back further, so the list resumes a round behind and its queue gets an extra visit.
       Other phases leave it up to two behind or one ahead.
     - medium
     - The post notes the distance of the list's own round from the seen round, and the first returned word of the
       class adds it back when it is a taken-back word of an IDLE queue. Any returned word of the class drops the
       note, and so does the last of the words out at the post once it is presented (T-19, bank plan, Rounds)
     - ``+case=post_starts_list`` passes (169 round checks, ``post_starts_list_spread_milli`` 2,000), no seed and
       ``+seed=1`` to 5. It failed ``class_round`` from edge 2229 (2 to 4, then 4 to 6 visits against
       the bank-1 queue) and ``dwrr_pause_bound`` from edge 2467 (5 quanta), e9b5aa5, no seed and seeds 1 and 2.
       16 of 16 trials return their words at the grant port as traced. A probe of the bank shows the stale round
       in trials 1 and 9 and another broadcast round in 6 more (testbench record of run 03). The same errors stand
       on f6ce2aa. In each of the eight failing trials the list's own round would have ended at the class round,
       but in three of them it lies one behind the seen round, as it does for a list whose words were granted, so
       the bank cannot choose between the two rounds without knowing whether the words are still out
   * - T-9
     - Two queues of a bank, the first ``round_end``, with the pause model's second last_words_out order. At the
       pause the first queue's closing word is picked and the bank forms its last word before the flush. The refund
       of the other queue's word sets the kept queue, the refund of the last word rejoins the first queue held aside
       behind it, and the first queue's taken-back closing word then sets the kept queue to the queue held aside. The
       walk enters the circle at the other queue, which is served twice in the round.
     - medium
     - A queue's own taken-back word makes it the kept queue and takes it out of the queues held aside also when
       its refund was held aside to follow a refunded queue (bank plan, Take-back and refunds). The marks of T-20
       have since replaced the kept queue and the queues held aside
     - ``+case=aside_sets_kept`` passes (258 order checks, ``aside_sets_kept_returns_as_traced`` 4, none failing),
       f6ce2aa, no seed and seeds 1 and 2. It failed ``list_order`` at edges 4978 and 6491 on e9b5aa5 (queue 0
       granted twice between two grants of queue 7)
   * - T-10
     - Three queues of a bank in the order of the pause model's late_removal_three. At the pause the second queue's
       word waits in the output stage, the third queue's is picked and the first queue's last word, which closes
       the round, is a candidate. The refund held aside follows the second queue, and the third queue's older
       taken-back word does not move it, so the walk splices the first queue in between the other two and the third
       queue skips the round. The same order fails with the third queue's word a candidate, and with the first
       queue's last word picked too.
     - medium
     - The candidates are refunded after the class's back end, so the returned words commit in age order. A queue
       that rejoins before the kept queue is set is held aside and threaded in ahead of it, and one that rejoins
       after it goes in behind the queue of the last returned word at its join (bank plan, Take-back and refunds). The
       marks of T-20 have since replaced the queues held aside and the rejoin behind the last returned word
     - ``+case=aside_follows_first`` passes (336 order checks, none failing), no seed and ``+seed=1`` to 5. It
       failed ``list_order`` in 6 of 16 trials on e9b5aa5 and f6ce2aa. With the refunds after the back end alone,
       trials 9 and 11 still failed, where the walk met the noted queue ahead of the kept queue. A splice at the
       kept queue's own step passed them and failed trial 13, where a younger queue joined the run of an older one.
       ``+case=refund_entry_order`` passes as well (5 paused trials, none missed)
   * - T-11
     - A word waits on the grant port with ``grant_ready`` low when ``core_rst_n`` falls, and ``grant_ready`` is high
       from the third edge on. ``grant_valid`` stayed high for one more edge and the word was taken at the fourth,
       from an arbiter in reset. A ring reset that meets an outstanding read sent a response header after the third
       ring edge, without its data flit. Both valid registers took the third synchronizer stage as a synchronous
       clear, so they fell at the fourth edge.
     - medium
     - ``grant_valid`` and ``ring_out_valid`` are their registers gated by the synchronized reset, as ``enq_ready``
       already was. A frame that has begun to leave before the ring reset acts ends at that edge (interface
       specification, Resets), since the asynchronous pin is seen too late to hold it back
     - ``+case=grant_reset_edge`` (4 trials) and ``+case=ring_reset_edge`` (10 offsets at 3 points each) pass,
       e2bf1a1. Both failed on 7626050 (every grant trial, ring offsets 4 and 5)
   * - T-12
     - Queue A (quantum 7,232 bytes) beside a backlogged queue B gets a post of 1,058 bytes and, four edges later,
       one of 29,488 bytes. The second post reached the engine between the forming of A's emptying word and its
       visit end, so the END rotated A with its leftover deficit plus its quantum (13,406 bytes) where A should have
       rejoined with its quantum alone.
     - medium
     - The engine notes that the visit's last word left no backlog, and a head refilled since then rotates with
       its quantum alone, as a queue that joins (bank plan, Head engines)
     - ``+case=refill_before_end`` passes (10 gaps), e2bf1a1. It failed ``dwrr_visit`` on 7626050 (gap of 4 edges)
   * - T-13
     - Queues A (11,200-byte quantum) and B of one bank and class with ``grant_ready`` mostly low, then two to four
       pauses in a row. Returns to a queue whose state is in QS took a visit end's quantum before the bytes of the
       queue's younger words came back, and the saturating subtraction stopped at zero, so A kept up to 1,344 bytes
       of credit at each pause and was served a third segment in a visit.
     - medium
     - Returns to a queue held in QS sum its deficit modulo 2^16 while the class parks, as those to an engine's
       head already did, and a load reads a sum still negative as zero (bank plan, Take-back and refunds)
     - ``+case=pause_deficit_returns`` passes (10 trials), e2bf1a1. It failed ``visit_deficit`` in 3 of 10 trials on
       7626050
   * - T-14
     - Queue Q0 with two words and Q1 to Q12 with one each, ``grant_ready`` low, then a pause. The refunds of the
       unpicked candidates committed at the flush, ahead of the older taken-back words, so Q8's refund became the
       first queue held aside and the list was entered at Q8.
     - medium
     - As T-10: the refunds commit after the class's back end, so every returned word commits in age order
     - ``+case=refund_entry_order`` passes (5 paused trials), e2bf1a1. It failed ``entry_order`` in 5 of 5 on 7626050
   * - T-15
     - Queue A in class 0 (ETS weight 1) gets 28,424 bytes with ``grant_ready`` low, so the bank forms all its words
       and A leaves its list with them still out. ``QUEUE_CONFIG`` gives A class 7 (weight 255) and 1,524 bytes are
       posted. A is IDLE from the END that removed it, so the post joined class 7, and A's new word was granted
       ahead of its last 7,944 bytes of class 0. Three queues removed from one class and bank, or two queues written
       to another class, while the class's words are out, let a post join the written class in the same way.
     - medium
     - Every removal leaves in the queue's PK word the class of the list it left, a stamp (the class's count of
       granted words plus its words out, modulo 2^21) and a valid bit, and each bank counts its words out and
       granted by class. Words of one class and bank are granted in the order in which they were formed, and a
       word taken back is never granted, so the record's last word is out while the granted count is below the
       stamp, also while it stands presented and younger words of its class are taken back. An IDLE queue whose
       live record names another class than QS is marked pending. A post to it first reads the record (a PEEK op)
       and joins the recorded class while that word is out, and a returned word joins its own class (interface
       specification, Registers). A record whose stamp the granted count has reached is cleared by a SCRUB op long
       before the count can wrap back to it (T-22), so a record never reads as out again after its last word (bank
       plan, Class changes)
     - ``+case=class_change_out`` passes, no seed and ``+seed=1`` to 5, on f452efe. It failed ``left_mismatch``
       and ``segment_order`` (6 errors, every trial) on e2bf1a1. ``+case=class_change_two_removals`` (bench of
       ee356fe) passes on f452efe, and fails ``class_before_drain`` in 5 of 5 trials and ``left_mismatch`` in 3 on
       3c685f3, design_review run whole. ``+case=class_change_removals`` (bench of 7eeecdb, the three removals and
       the two class writes in six trials) passes on f452efe, no seed and ``+seed=1`` to 3, and fails in 5 of 6
       trials on b054618 (``class_before_drain`` 22 times, ``left_mismatch`` 12, ``segment_order`` 4, first at edge
       1035). ``+case=class_write_presented`` and ``+case=class_write_old_record`` (bench of 7b58eea) pass on
       d408a86 and on c42053b, and fail on 05ad39a: the new post of a queue whose last word stood presented joins
       class 1 where class 7 is due, and a queue whose last word was granted 249 or 252 segments before its post
       joins class 6 where class 0 is due. With 505 or 1,017 segments in place of 249 (``+record_segments=505``
       or ``=1017``, each with ``+record_segments_second=760``) class_write_old_record fails ``grant_class`` and
       ``class_after_change`` in its first trial (8 errors) on d58711a and passes on 8db6dcb, as do 505 with 1,017
       and 490 with 1,021. ``+case=class_write_wrapped_record`` (505, 760 and 1,017 segments) fails its 505 and
       1,017 trials on d58711a (16 errors) and passes on 8db6dcb. The granted stamps' hold and the post bounds are
       T-22 and T-25
   * - T-16
     - Bank b holds one queue, bank b+1 eight, one class, ``grant_ready`` high, and posts to bank b+1 offered in
       every cycle. A post that missed its pickup aged and took the bank's one op slot as an ENQUEUE, so no END was
       issued in that cycle and 384 of 3,000 grant slots were empty. The first mend let every pickup restart the
       age of the posts, and then a bank whose busy queues were posted in every cycle picked up later posts no
       more than two cycles apart, so a post to an idle queue of the bank never aged and waited up to 1,997 cycles
       for its first word. The second mend restarted the age only at the oldest post's take and let no load pick
       up a younger post while the oldest was aged. With queue 39 alone in bank 4 and posts of one segment to
       eight busy queues of bank 5 in turn, in another order than their list's, each post that the aged post held
       back missed its own load and aged in turn, and 538 of 3,000 grant slots were empty.
     - medium
     - Two ages. The short one restarts at every post taken and ages the oldest post at two cycles. The long one
       restarts only when the oldest post is taken and ages it at six cycles, and only then does a load pick up no
       younger post. A post to a busy queue waits for the load that picks it up, the bank takes a post at least
       every fourth cycle, and its oldest post within eight cycles of the post ahead of it (bank plan, Port
       scheduler). The interface specification (Enqueue) states four cycles and lists the eight as a miss (T-25)
     - ``+case=posts_at_limit`` (no empty slot) and ``+case=idle_post_wait`` (9 trials, first word 18 to 25 cycles
       after the post) pass, RTL of 236be20 with the bench of ba310e6. posts_at_limit found 384 empty slots on
       7626050, and idle_post_wait fails on b054618 in trial 1 (first word 1,997 cycles after the post, the
       testbench record of run 03). ``+case=posts_in_turn`` (bench of b8404b1) leaves no empty slot on fa26d01,
       with no seed and ``+seed=1`` to 6, and 538 on 05ad39a. On fa26d01 idle_post_wait gives first words 21 to 28
       cycles after the post (19 to 24 on 05ad39a), and posts_while_pending a longest gap of 4 cycles between takes
   * - T-17
     - A class with no queue is paused and resumed. Each bank reported ``resume_busy`` for the cycle in which it
       went from PARKED to RUN with nothing parked, so ``UNMASK_TIME`` read 1 where the specification gives 0.
       After the first mend, a resume 1 to 4 cycles after the pause met the class still in PARK or DRAIN, which
       counted until RUN, and ``UNMASK_TIME`` read 3, 3, 2 and 1. After the second mend, a class whose only word
       stood presented with ``grant_ready`` low read 4, 4, 3 and 2 for resumes 1 to 4 cycles after the pause, and 1
       for later ones, because that word counted as out.
     - low
     - ``resume_busy`` is high only while the class has a queue on its active or park list or in its engine, or a
       word out that can still bring its queue back to be parked, in any mode but RUN. A word standing presented
       at the grant port is not counted (bank plan, Class modes)
     - ``+case=unmask_nothing_parked`` and ``+case=unmask_quick_resume`` (12 trials) pass, RTL of 236be20 with the
       bench of ba310e6. unmask_nothing_parked read 1 for all eight classes on 7626050, and unmask_quick_resume
       fails ``unmask_time`` on b054618 in 8 of 12 trials (the testbench record of run 03).
       ``+case=unmask_presented_word`` (bench of 0814705, eight resumes 1 to 8 cycles after the pause, the class's
       only word presented) reads 0 on ae1a1a8 and fails ``unmask_time`` in all eight on 05ad39a
   * - T-18
     - One class, a reference queue in bank 0 posted first, then two or eight queues in bank 1. The class round
       advanced in the edge at which bank 1 raised its first credit of the round, because the arbiter knew a bank
       to be mid-round only from credits already in its store. Bank 0 then served a round ahead of bank 1's queues,
       and bank 1's list skipped a round to catch up (15 quanta of spread in the two-queue form).
     - medium
     - Each bank reports a registered bit per class while its list is in RUN within the round window, and at an
       advance the arbiter holds every such bank mid-round until a credit of it is in the store (arbiter plan,
       Class rounds)
     - ``+case=late_bank_two`` and ``+case=late_bank_eight`` pass, e2bf1a1. late_bank_two failed ``dwrr_bound``
       (from edge 1552, 10 quanta against 9.9995) on 71bf79d; late_bank_eight passes there too since the bound was corrected

   * - T-19
     - The pause model's returned_words order: after an idle spell, queue 0 posts three words and starts bank 0's
       emptied list, and the post notes the list's round as one behind the seen round although no word is out.
       Queue 1 posts one word, which takes it off the list, is picked and is taken back by a pause. As the first
       returned word it gives the noted round back, and queue 0 is served twice in one round. In late_removal_pair
       a queue removed after the post gives back a note taken correctly, and queue 0 skips a round.
     - medium
     - The output stage reports each word that enters the grant register, and each bank keeps its own word standing
       there. A post notes the round only while words of the class that a pause can still take back are out, and
       counts them. Each of them that is presented or comes back counts the note down, and the note is dropped at
       zero, so only a word that was out at the post gives the distance back. The nine-pick window is gone (bank
       plan, Rounds)
     - The pause model's eight checks that ended on the note pass with the bank's rule (``NOTE_EXACT``, the
       model's form since cba9675, model-checking section of the design plan), and its variant ``note_exact``, the
       first form, serves a queue twice in one round. The eight failed on e308766. ``+case=post_starts_list``
       passes on 3c685f3, no seed and ``+seed=1`` to 5, and fails ``class_round`` from edge 2229 with the note
       never taken. With the bench of ee356fe, ``+case=note_given_back`` (16 trials in the traced orders, 224 round
       checks) and ``+case=late_removal_pair`` (12 trials, 168 round checks) pass on 3c685f3, and on 6f00149
       note_given_back fails in 9 of 32 trials (``class_window`` from edge 1107, ``class_round``) and
       late_removal_pair in 12 of 24 (``class_window``, ``class_round`` from edge 2439), design_review run whole
   * - T-20
     - Bank 2, class 5: queues 212, 226, 233 and 240 backlogged, ``grant_ready`` high, and a post of three segments
       to idle queue 219, which joins behind 240. 233 and 240 are granted, the port stalls, and a pause takes back
       219's three words, the last of which removed it, and the words of 226 and 212 formed after them. 219's
       first returned word rejoined it at the active tail, held aside, and its second made it the reopened queue.
       The walk met both at one step and entered the circle at 219 in park order, so the bank served 219, 233,
       240, 226, 212, where the Pause section of the interface specification gives 219, 226, 212, 233, 240. A
       post that refills a queue after its removal and before its words come back puts it on a list, and the
       refilled queue was then taken for one that stayed. Its removing word, refunded from the candidate FIFO,
       merged with the refill and came out as a 4,096-byte segment that its deficit did not cover (queue 351 of
       class 1 in bank 1 served after a visit of 358, and queue 352 of class 0 in bank 2 given a deficit of 4,096
       where 0 is due and served twice ahead of 359). A second refilled queue set the reopened queue where its
       post had put it, so in class 0 of bank 2 the refilled queues 219, 198 and 177 and queue 156, whose words
       came back in that order, were served 219, 198, 156, 177.
     - medium
     - The first returned word of every queue marks it in its PK word with the queue marked before it, and a word
       of a marked queue is refunded. The walk links the marked queues in the order of their marks, wherever they
       stand, enters the list at the first of them, and keeps the order of the other queues from the first marked
       queue in park order on. The last word of a backlog whose queue is on a list again is kept as its parked
       word also when it is a candidate. This replaces the reopened queue, the queues held aside and the moved
       queue of the first mend (bank plan, Take-back and refunds). The sign-off size check counts 141,843 cells at
       2c5a1a2 against 149,445 on 05ad39a, and synthesis meets the clock with 1 ps to spare on both
     - ``+case=emptied_queue_order`` (20 trials) fails ``visit_rotation`` in 3 trials on b054618 (testbench record
       of run 03, emptied_queue_order). With the marks, design_review passes whole on 2c5a1a2 (the runs of
       ``tb/run.sh`` with a build of two jobs, 51 cases in 86.5 s), emptied_queue_order and refilled_queue_banks among them. The pause model's
       ``refilled_three``, ``refilled_two`` and ``refilled_run`` (one, two and three refilled queues) find no error
       with the marks, and the variant ``marked_order``, the form before the marks in the limits of
       ``refilled_two``, serves a queue twice in one round (model-checking section of the design plan).
       ``refilled_two`` and ``refilled_run`` take 14 and 19 minutes, over the five that a check may take.
       ``+case=refilled_parked_word`` (bench of 1983ff4) reaches the order in 11 shared-port trials on 2c5a1a2,
       and none of them nor of its four output-stage trials fails ``park_entry`` or ``parked_word``,
       where every reached trial failed ``park_entry`` on 05ad39a. Its empty grant slots are T-21
   * - T-21
     - Bank 2 holds queue 632, the one queue of class 2 there, and 24 queues of class 1, and each other bank one
       class-2 queue, all of one segment a visit, with ``grant_ready`` high. A resume of class 1 meets its drain in
       bank 2, and a post refills 632, whose list had emptied, so the list's first word waits for a LOAD. The
       priorities put the next drain step (row 5) ahead of the LOAD (row 6), and the drain took every cycle until
       it had moved the whole list, 19 cycles after the join. The class round stayed with bank 2, the other banks
       held only credits of the next round, and the grant port stood idle for 12 cycles while words were
       grantable in two to four banks.
     - medium
     - The next drain or walk step gives way while a class in RUN wants a LOAD, which then takes row 6 (bank plan,
       Priorities)
     - ``+case=refilled_parked_word`` passes on a230ae6, with 12 shared-port trials reaching the order, and the
       whole bench passes (``tb/run.sh``, 12 runs). On b8d5436 the case fails ``grant_idle`` in three shared-port
       trials, with 15 empty grant slots in the design_review run and 31 in the case run alone (edges 3727 to 3738,
       6593 to 6596 and 12309 to 12323)
   * - T-22
     - Seven banks, one class, quanta of 4,096 bytes. Bank 2 holds 100 queues of one segment each, so every grant
       of them empties its queue, and every other bank one queue of 600,000 bytes. Every removal wrote its record
       and every grant of a queue's last word queued a granted stamp for the same PK write port. At six stamps
       waiting the first stage held for about eight cycles, the grant port ran dry in runs of about eleven cycles
       in every twenty-two, and posts offered in every cycle to twenty other queues of the bank were taken up to
       18 cycles apart.
     - medium
     - The stamp and the granted counts are 21 bits wide, the granted stamps and the hold are gone, and a SCRUB op
       clears every record whose stamp the granted count has reached within 1,049,600 cycles, well inside the
       2,097,121 grants for which the window test is exact (bank plan, Class changes). No op of the bank waits for
       the records
     - ``+case=emptying_grant_slots`` and ``+case=emptying_grant_posts`` (four passes each). On 48acda2 the first
       leaves 284 grant slots empty in 815 cycles and the second takes posts up to 191 cycles apart; on the RTL of
       run 38 the first leaves none and the second takes posts at most 4 cycles apart. The second case's empty
       slots are a listed miss of the interface specification (Grant), judged by the case
       ``+case=emptying_grant_posts_slots``, which is run by name only
   * - T-23
     - In class 3 of bank 3, queue 353's words of 4,096 (left 3,252) and 3,252 bytes (left 0) are candidates when a
       post refills it, and a pause takes them back. They came back as refunds, with no parked word and no mark,
       and 360 was served first after the resume. In class 7 of bank 1, the four words of queue 218 that a pause
       took back from the output stage after a refill left its deficit at 64,296 (-1,240), and the release wrote 0.
       A queue refilled after its emptying word was formed was taken for one that had left its list and joined
       again. The same shows where the refill's own words empty the queue again before the pause (queue 211 of
       bank 1).
     - medium
     - The removal and the rotation of a refilled head write the visit end's record into PK. The first returned
       word of a queue on a list whose record is live puts back the deficit that the record holds in place of the
       refill's quantum and is kept as the parked word also when it is a candidate, and the first candidate that
       comes back to an idle queue is parked (bank plan, Take-back and refunds)
     - ``+case=refilled_words_in_bank`` (8 trials, queues 353 and 360 and queues 211 and 148) and
       ``+case=refilled_visit_deficit`` (3 trials, queue 218) fail on 48acda2 in 8 and 3 trials and pass on the
       RTL of run 38
   * - T-24
     - In class 7 of bank 2, queue 156 is served across several pauses. A parked word that a resume had fetched
       into the candidates came back as a refund at the next pause and added its bytes to the deficit, which the
       fetch had never charged. The deficit grew by up to 4,096 bytes at each such pause, passed 32,767, and the
       release wrote 0, so 156 lost its place and its deficit.
     - medium
     - The candidate FIFO marks a fetched parked word, and a REFUND parks it again with the deficit unchanged, or
       returns its bytes to the backlog alone when its queue's class was written meanwhile. The same traffic with
       other seeds showed a second way out of the range: a visit that a post ended after a word that left it open
       added a quantum that no returned word took back (queue 212 of quantum 16,128 at 33,792). Such an END now
       writes a record with no deficit, and the first returned word takes the quantum out through it (bank plan,
       Take-back and refunds)
     - ``+case=parked_word_refunded`` (seed 15) fails ``visit_deficit`` on 48acda2 and passes on the RTL of run 38.
       ``+case=parked_word_refunded_seeds``, a listed miss run by name, fails seeds 1, 2, 4 and 9 of 1 to 10 on
       03c5cbb and seed 1 alone on the RTL of run 38, where a post and the queue's emptying word meet in one cycle
   * - T-25
     - The Enqueue figures of the interface specification had been weakened to eight cycles for the oldest post,
       ``t + 65`` and ``t + 72``, to fit the second age of the oldest post (T-16).
     - low
     - The specification states the earlier figures again (four cycles, ``t + 33``, ``t + 40``) and lists the two
       cases that miss them: the oldest post up to eight cycles after the post ahead while loads pick up younger
       posts, and takes up to eight cycles apart while the bank parks or returns a class beside one-segment visits
       of another class. A form that let aged posts go ahead of the service ops met four cycles in
       ``posts_during_stamp_hold`` but left park and walk steps no write room while posts to idle queues come at
       the bank's limit, which would leave the unmask time unbounded, and was not kept
     - ``+case=posts_during_stamp_hold``, a listed miss run by name, takes posts 8, 6, 6 and 4 cycles apart in
       its four trials on the RTL of run 38 (14 to 16 on 48acda2). The bench's other checks of the post bounds
       (posts_while_pending, emptying_grant_posts) pass at four cycles
