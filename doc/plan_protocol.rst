Model checking of the list protocol
-----------------------------------

Three Murphi models, checked with rumur by ``make model`` outside CI, hold the list protocol to its properties:
ownership (a queue is on at most one list, and its membership flops agree), data (bytes are conserved, and every
queue's words are granted in order, none lost or granted twice), rounds (3-bit round tags stay inside the window in
which they compare exactly), DWRR across pauses, and progress (once traffic stops and the class resumes, every
posted byte is granted). In all of them, a message or event that a state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Model
     - Size
     - What it holds
   * - messages
     - 2 banks, 1 class, 2 queues (1 in the last bank), 2 candidates a bank, output FIFO of 2, 2 posts of 1 or 3
       bytes and at most 4 bytes a queue, 2 XOFFs
     - enqueue, pick, credit, flush, return, park, refund, drain, walk, the walk beside the drain, XOFF and XON
       as messages between the arbiter and the banks, with class rounds and their lookahead
   * - bank pipeline
     - 1 bank, 3 queues, 2 candidates, 3 posts and 2 XOFFs, queues of 2 to 4 entries, and one queue of another
       class
     - the bank cycle by cycle with its QS and PK tables, membership flops, head engine, candidate FIFO,
       refunds, drain and walk, the walk step beside the drain with ``drain_end``, and only the stalls and
       bypasses that the bank section states
   * - pause
     - 2 banks, 1 class, 2 queues in bank 0 and 1 in bank 1, 2 candidates a bank, output FIFO of 2, 2 posts of 1
       or 3 one-byte words, 1 XOFF
     - take-back and refunds with their undo bits (ended, closed), the refunds of the candidates one at a time
       after the back end, so that the returns of a pause commit oldest first, the list round stepped back by
       each returned word, the arbiter's round step on a taken-back word, the hold of the class round from the
       pause to the end of the walks and after a closing first word, the deficit that a removal leaves in PK for
       a returned word, the mark that a queue's first returned word sets with the queue marked before it, the
       later words of a marked queue, which are refunded and place nothing, the removing word of a refilled
       queue kept as its parked word also when it is a candidate, the walk's links that put the marked queues
       first in the order of their returns and split the other queues at the first marked one, ``round_end`` set
       back by the oldest returned closing word, the walk beside the drain with its stop at the first marked
       queue, the list that returned words start at its own round, the round note of a post that starts an
       emptied list, and the hold of the class round while a word in the output stage lies three rounds behind.
       The rules that the marks replaced (the kept queue, the queues held aside and moved, the rejoins behind
       the last returned word) are kept in the model as its form with ``MARKED_ORDER`` false

The pause model gives every queue a quantum of one byte and every word one byte, so each word is one visit. Its
DWRR check is a visit count against the class round: a queue that stays on its lists has each granted visit in
the round after its last one, so it is neither served twice in one round nor skips one. A stint starts when a
queue joins a list, and visits of different stints are not compared. With one pause, a queue on a list holds
exactly one quantum, counted as its deficit plus its parked word, and the model checks this as well. The walk
writes the links that the RTL writes, and its last step checks that the list it leaves is one circle through every
walked queue with the tail linked to the head. The model takes three timing facts of the RTL
as given: the banks take a pick and form the words of the current round before the class advances, every bank has
seen a flush before the first word of it comes back, and a bank has seen a round step before the taken-back word
that caused it arrives. An idle class advances only with the output stage empty.

The first of these facts does not hold after a resume whose first word closed the round, when the next word is a
parked word that waits for its LOAD and FETCH. The model lets the bank fall one round behind there, and the round
hold that the bank keeps after a closing first word (``CLOSING_HOLD``) keeps the class from advancing.

The walk beside the drain needs two parked queues and one queue still on the active list in one bank, which the
message and pause models at their sizes never have. Both therefore also run one bank of three queues with three
posts, as the returned-words check does. The bank pipeline model has one class, and the op of another class that a
walk step needs beside it is modelled as an input. It is a rotation, a removal or a join of one queue of that
class, and it is issued only in a cycle in which a walk step is issued. It takes the main op slot, so the drain
waits that cycle, and the step then meets it in the second stage. That queue's membership is checked against its
list. The op's pushes count toward the two pushes of a cycle but not toward the buffer depth, because the model has
no room stalls for its own ops.

Each model has a second form for each rule that it found or covers: ``murphi/run.sh variants`` turns the rule back
to its first form, and the run must then find its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Counterexample in the first form, and the decision
   * - round catch-up
     - A list whose round stayed behind the broadcast round kept its 3-bit round tag, which then aliased a later
       round. A list's round now catches up with the broadcast round when the bank sees a new one.
   * - owed last
     - A visit that ended without forming a word moved the bank to the next round without a word marked ``last``,
       so the arbiter's round never closed. The bank now owes the round end and marks the next word it forms
       ``last``.
   * - engine link update
     - A link write to the queue that the head engine holds left the engine's copy stale, so the engine followed
       the old link. The engine now takes every link write to the queue it holds.
   * - link with state
     - A join whose tail is the engine's head writes the tail's link into the engine's copy only, and with the
       rotation's write-back of the state alone the rotated queue kept its stale link in QS, so the list no
       longer matched its order. Every write-back of the engine's head now carries the link.
   * - engine waits for walk
     - A rotation during the resume walk moved the tail and left the circle open (second review, case 2). The
       class's engine now serves only after its walk has finished.
   * - kept queue
     - The walk entered the circle at the park list's head, which the words formed after the last granted word
       had rotated past their queues, so a queue already served in the round was served again in it. The walk
       now makes the queue of the oldest returned word the head.
   * - round step
     - A taken-back word left the class round ahead of the round that the word reopened in its list. The list
       then formed behind the class round and caught up at its next word, and its queue skipped a round. A
       taken-back word now sets the class round back to its own round.
   * - returned deficit
     - A returned word to an IDLE queue joined with a full quantum and skipped the undo of its ``ended`` bit, so a
       queue whose emptying word was taken back came out of the pause with a quantum beside its parked word. The
       removal now leaves the deficit of a rotation in PK, and the returned word joins with it.
   * - held aside
     - The kept queue was set by any returned word, also one whose queue had left its list. The kept queue is now
       set only by a word whose queue stayed on its list, and the first queue that rejoins is held aside and
       threaded in ahead of the kept queue. In one bank of three queues the first form made a rejoined queue the
       kept queue, the walk entered the circle there, and a queue that the list had been rotated past was served
       twice in one round.
   * - beside a removal
     - A walk step beside the drain that committed beside an END of another class that removed its head took the
       membership write port, so the removed queue stayed ACTIVE on no list. The step is dropped beside such an
       END.
   * - moved park head
     - A walk step issued while the step before it was in its second stage read the same park head. Committed,
       it walked that queue a second time, and the run stops where it reads the park link that the first step
       left undefined. A step whose index is no longer the park head is dropped.
   * - drain end
     - A drain that ran on past the tail that the active list had when the walk beside it began drained the
       queues walked back, and the two chased each other around the circle for as long as the walk kept up.
       In the message model's fixed serving schedule they never stopped. The drain now stops at ``drain_end``.
   * - round_end back
     - A word that closed the round and took ``round_end``'s queue off the list came back. The round stepped back,
       but ``round_end`` stayed on the queue ahead, which then had a second visit in the round. The first closing
       word that comes back in a pause now sets ``round_end`` to its queue.
   * - older aside
     - A queue that rejoined with a returned word was held aside and threaded in ahead of the kept queue whatever
       the age of its word. In ``late_removal_back`` queue 1 rejoined with a refund younger than queue 0's and was
       threaded in ahead of it, its word closed the round again before queue 0's word was formed, and queue 0
       skipped a round. A queue is now held aside only while no kept queue is set, which with the returns in age
       order means only with a word older than the kept queue's.
   * - kept tail first
     - A walk step beside the drain that walked the kept queue back first noted the drain's end as the queue
       ahead of it. In one bank of four queues a post joined the park list after the drain's end, and the walk
       left its tail unlinked to its head. A step that walks the kept queue back first now notes no tail.
   * - fresh round
     - The refund of a queue's last word that started the empty list took the broadcast round, which the arbiter
       had already stepped back for an older taken-back word, and each older word then stepped it back once more.
       In ``fresh_list_back`` the list resumed behind the class round and its queue skipped a round. A returned
       word that starts the list now keeps the list's round and undoes its own step.
   * - aside follows
     - A refund held aside was let go when the first taken-back word, of another queue, set the kept queue, and its
       queue stayed where it had joined. In ``late_removal_pair`` the walk entered the circle at the kept queue with
       the queue ahead of it in the round next, which was then served twice in the round that the refund's word
       closes. A queue that rejoins after the kept queue is set now goes in behind the queue of the last returned
       word, ahead of the queue that followed it, and the variant leaves it at the active tail.
   * - refilled aside
     - A queue that a post refilled after the word that removed it, with that word still out at the pause, is on a
       list when the word comes back, so the word sets the kept queue. The walk enters the circle at the queue and
       goes on in park order, so a queue that the list had been rotated past before the refill comes back ahead of
       the queue whose word was formed after the refilled queue's, and ``refilled_three`` found it served twice in
       one round. ``REFILLED_ASIDE`` holds such a queue aside when its removing word comes back, and
       ``MOVED_ASIDE`` also where it is not the active tail, skipped by the walk where it stands and linked in
       ahead of the kept queue. The variants ``refilled_kept`` (neither) and ``refilled_at_tail`` (the first
       alone) run ``refilled_three`` in the forms without them. Both rules held one refilled queue at a time, and
       the marks replaced them (below).
   * - marked order
     - With two refilled queues, or emptied ones whose later words came back between them, the kept queue and
       the queues held aside placed only the first of them, and the next one set the kept queue where a post had
       put it. ``MARKED_ORDER`` marks every queue by its first returned word with the queue marked before it, and
       the walk links the marked queues in that order whatever their lists. The variant ``marked_order`` runs
       ``refilled_two`` in the form before the marks.
   * - refunds last
     - The candidates were refunded at the flush, ahead of the older taken-back words. A refunded queue that was
       still on its list set the kept queue, so the walk entered the circle at a queue younger than the oldest
       word. The candidates are now refunded one at a time after the class's back end, and every return of a
       pause commits oldest first.
   * - round note
     - A post that started a list emptied by words still out took the seen round. When the pause took those words
       back, their undo steps left the list off its own round (the first fault of ``last_words_out`` on commit
       08f50fd). The post now notes the distance of the list's own round from the seen one, and the first
       returned word gives it back when it is a taken-back word of an IDLE queue.
   * - note count
     - The note was taken whenever the two rounds differed and lasted three picks, so a word formed after the post
       gave the distance back and a queue was served twice in one round or skipped one (Round note, below). The
       note is now taken only while picked words of the bank are out, and it counts them until the grant register
       has loaded the last.

Two rules of the pause model have no variant. With ``CLOSING_HOLD`` false, the bank may fall one round behind while
it fetches the parked word after a closing first word. The visit check compares a queue's round tags, and a list one
round behind keeps its tags in order and catches up without skipping one, so the model finds no error in the
settings of ``late_removal_back`` (864,080 states in 44 s on commit 0c11c53, built as ``murphi/run.sh`` builds
``late_removal_back`` with ``CLOSING_HOLD`` false, 4 threads). The lag shows only against the other banks, which the
testbench's class round check compares. With ``BESIDE_STOPS_ASIDE`` false, the walk steps beside the drain also take
the kept queue and the first queue held aside, with the link of an ordinary step. Only ``returned_words_three``
reaches a step beside the drain with a queue held aside (1,706,304 states as built by ``murphi/run.sh`` on commit
3bb13fb, against 1,703,472 on commit 0c11c53, when such a class walked only by WALK ops), and with the rule off it
finds no error either (1,706,616 states, built as ``murphi/run.sh`` builds ``returned_words_three`` with
``BESIDE_STOPS_ASIDE`` false, commit 3bb13fb, 3 threads). The other pause checks keep their state counts. The
testbench, the order checks of held_aside_walk and aside_every_bank cover it.

The class round hold on a word three rounds behind (``LAG_HOLD``) has no variant either. It never binds at the
model's sizes, since an output stage of two words cannot hold words of four rounds of a class: ``fresh_list_back``
explored the same 2,218,985 states with it off (commit 08f50fd, 3 threads).

With the returns in age order the rules for a refund that commits ahead of an older taken-back word have gone from
the RTL and the model: the walk's splice of younger queues after a noted queue, the marks of a list that returned
words started, which held no queue aside and took later refunds in ahead of the first taken-back word's queue,
and the taken-back record of ``round_end``. A list that a returned word starts now holds no queue aside because
that word sets the kept queue, and the oldest closing word that comes back is the first one, so these rules have
no variant left.

No model holds the return of the walked queues to the park head after an XOFF in the middle of a walk beside the
drain. The pause model has one XOFF, and the message and bank pipeline models still park the walked queues at the
park tail. Both orders give the same circle when no queue is held aside, which is all those two models have, so
their checks stay valid, but neither shows the rule. Showing it would take the pause model with two XOFFs in one
bank of three queues.

The owed-last variant found no error for a while because the message model's posts had been cut to 3 bytes a
queue. A visit ends without a word only when a post raises the segment above the deficit between two words of it,
which for queue 1 (quantum 3) takes a post of 3 bytes, a word of 2 and a post of 1, so 4 bytes. With 4 bytes a
queue the variant stalls again.

The message model keeps its size and comes under five minutes by dropping states that hold no collision:

- A word is granted as it leaves the output stage. The grant register only delayed the count of granted bytes,
  and a word that waits in the output stage is still modelled.
- The epoch bits are not kept. A bank is one epoch behind the arbiter exactly while its flush is in the pick
  channel, since a pause waits until every bank has taken the last flush, so a credit is dropped when a flush of
  its class is on the way.
- The last drain or walk step of a list changes the mode in the same transition, as the last DRAIN or WALK op
  does in the RTL, so no state waits between them.
- A word no longer carries the bytes left behind it.

The pause model limits when a pause may come. In its main check a pause waits while a word that took its queue off
the list is a candidate, out or on its way back, and a bank forms no such word between a pause and its flush
(``LAST_WORDS_STAY``). The returned-words check lifts that limit and keeps three narrower ones, one for each way in
which such a word came back in an earlier trace. A pause then waits while a word is out that took the last queue of
its bank off the list, while a word is out that took its queue off the list after a word of another queue of the
bank that is still out, or while a bank has two closing words out. A bank forms no word between a pause and its
flush that would break one of these. The variants of the three rules of returned words are checked with these
limits. The queues held aside matter only when the list is rotated past a queue after a removal, which takes three
queues with traffic in a bank, so the returned-words check also runs one bank of three queues with three posts
(``BANKS`` 1, ``QUEUES`` and ``LAST_BANK_QUEUES`` 3, ``POSTS`` 3). The checks ``late_removal_back`` and
``closing_words_back`` each lift one of these limits, the one on late removals and the one on closing words.

A list that returned words start needs the words that took all its queues off it to be out at the pause.
``fresh_list_back`` lifts the limits of the main check, of emptying words and of closing words, and keeps the one on
late removals. In it a post does not start an empty list while a picked word of its bank is out
(``POST_STARTS_LIST`` false), so it never takes the round note, and ``fresh_list_posts`` lifts that limit as well
(see Round note below). ``late_removal_pair`` runs the limits of ``late_removal_back`` in one bank of three queues, as
``late_removal_three`` does, except that a pause waits while a word is out that took its queue off the list after
words of two other queues of the bank that are still out (``TWO_AHEAD_STAY``), and a bank forms no such word between
a pause and its flush.

``refilled_three`` runs the limits of ``late_removal_back`` in one bank of three queues, keeps the limit on late
removals and allows a fourth post (``POSTS`` 4), which a refill of a queue after its removing word takes, so one
refilled queue at a time has its removing word out. ``refilled_two`` lifts the limit on late removals, so two
refilled queues can have their removing words out at once, allows a fifth post, one of three words (``LONG_POSTS``
1), and keeps a pause from coming while a word is out that removed its queue behind words of two other queues
(``TWO_AHEAD_STAY``). ``refilled_run`` refills all three queues of the bank with one-word posts (``POSTS`` 6,
``LONG_POSTS`` 0). With the marks (``MARKED_ORDER``), by ``MODEL_THREADS=3 murphi/run.sh`` with the check's name
on commit d713591 (three cores beside other work):

================== =========== ============ ============== ======
Check              Result      States       Rules fired    Time
================== =========== ============ ============== ======
refilled_three     no error    6,975,270    25,171,873     269 s
refilled_two       no error    22,186,539   83,020,579     1,075 s
refilled_run       no error    31,275,672   118,214,203    1,118 s
================== =========== ============ ============== ======

``refilled_two`` and ``refilled_run`` ran on commit 30de88b. ``refilled_two`` was stopped for about four minutes of
its time while the variant below ran, so it took about 830 s of its own. Both take longer than the five minutes
that a check may take, and no cut of them was found that keeps two or three removing words out. Of the pause
model's other checks, four were run again with the marks on commit 30de88b by the same command, and each finds no
error: ``prq_pause`` (829,691 states, 45 s), ``late_removal_three`` (1,837,164 states, 80 s),
``returned_words_three`` (1,526,640 states, 65 s) and ``kept_tail_beside`` (2,549,180 states, 103 s). The rest were
not run again.

The first form held a refilled queue aside, at the active tail (``REFILLED_ASIDE``) and elsewhere on a list
(``MOVED_ASIDE``), and passed ``refilled_three`` in 6,894,966 states (commit 358ad01). It placed one queue so, and
the marks place every queue by its first returned word, so their variant ``marked_order`` runs ``refilled_two`` in
the first form. By ``MODEL_THREADS=3 murphi/run.sh variants marked_order`` on commit 30de88b it ends on ``a queue
served twice in one round`` after 813,002 states and 2,408,864 rules (26 s). In its trace the second post of a
queue comes after the pause, while the word that removed the queue is still out. The order of the design review's
T-20 in which all the words of a removed queue come back ahead of those of the queues that stayed needs two words
of one visit, which one-byte visits never give, so that order rests on the testbench.

Before the marks, with the forms on, ``MODEL_THREADS=2 murphi/run.sh variants`` with the names below on commit
358ad01 (two cores, each check cut at five minutes, none cut) gave the results below. These variants, and those of
the kept queue, the queues held aside and the rejoin behind the last returned word, now run with ``MARKED_ORDER``
false, the form in which their rules still act, and were not run again in it.

==================== =====================================================================================
Variant              Result
==================== =====================================================================================
``held_aside``       error in 96,013 states (5 s): a queue served twice in one round
``older_aside``      error in 308,171 states (23 s): a backlogged queue skipped a round
``kept_tail_first``  error in 847,849 states (52 s): the walk left the circle open
``aside_follows``    error in 477,333 states (30 s): a queue served twice in one round
``refilled_kept``    error in 1,364,930 states (77 s): a backlogged queue skipped a round
``refilled_at_tail`` error in 1,854,089 states (110 s): a queue served twice in one round
==================== =====================================================================================

Results of ``MODEL_THREADS=2 taskset -c 13-14 murphi/run.sh`` with the names of the pause checks below on the model
of commit cba9675 (this machine, 2 threads on two cores, ``MODEL_BUILD_DIR`` set, beside a layout and a sign-off
run), in one run. The checks that end on the round note are given with their figures under Round note.
``MODEL_THREADS`` sets the threads of each model, 4 when unset.
The message and bank pipeline models did not change, and their rows are those of ``MODEL_THREADS=3 taskset -c 12-14
make model`` on commit 08f50fd (3 threads), except that the message model was also built as ``run.sh`` builds it and
run on commit c0cfca8 with 2 threads (2,485,997 states, 13,283,176 rules, 241 s). Each build of a pause check took
one and a half to two minutes of one core.

================== =========== ============ ============== ======
Check              Result      States       Rules fired    Time
================== =========== ============ ============== ======
messages           no error    2,485,997    13,283,176     147 s
messages, 3 queues no error    4,858,120    20,771,552     246 s
bank pipeline      no error    7,033,064    14,166,539     215 s
pause              no error    827,801      3,718,251      70 s
pause, 3 queues    no error    1,247,286    4,571,947      86 s
kept_tail_beside   no error    2,551,748    9,080,043      169 s
fresh_list_posts   no error    2,216,530    9,883,354      194 s
================== =========== ============ ============== ======

The refunds as ops of their own raised the pause check from 858,471 states (commit 08f50fd, 3 threads) to 1,426,421
(commit 094b180, 2 threads), and ``kept_tail_beside`` from 2,730,032 to 4,171,660 (275 s). The round note taken only
while words are out brings both down to the figures above, since fewer posts take it.

On commit 0c11c53, with 4 threads on four cores, the pause check took 842,055 states and 32 s. The rules of
commit 08f50fd raised it.

The search order of the threads decides which counterexample a check ends on. Built the same way with three threads
on commit fb160f2, ``late_removal_three`` ended on ``a queue served twice in one round`` after 654,806 states and
2,218,435 rules (29 s), and ``last_words_out`` on ``a backlogged queue skipped a round`` after 22,760 states.

The rules for returned words of commit ed8e034 raised the pause check from 712,460 states (commit cee23c2, same
command).

``kept_tail_beside`` runs one bank of four queues and four posts, which at full size had not finished after more
than nine minutes (4 threads). The trace that the variant ``kept_tail_first`` finds at that size needs one post of
three words and one post to each of the other queues, so the check gives every queue one post at most and only one
post of three words (``LONG_POSTS`` 1, ``POST_ONCE``). With one post of three words but second posts to a queue
allowed, it had not finished after 330 s and more than 3,700,000 states. Longer backlogs and second posts are
covered by the checks of two and three queues.

The bank pipeline model took 6,052,762 states and 107 s before the walk beside the drain (commit 5a15b1c, same
command). With the join's tail link kept in the engine (commit 0fb211d) it takes 7,033,064 states, 14,166,539
rules and 161 s with 4 threads, built as ``run.sh`` builds it and run alone.

The message model took 7,409,978 states and 352 s before these cuts (commit edc8bc9, same command). The pause model
with two XOFFs took more than 6,600,000 states and five minutes without finishing, so it runs with one, and a pause
that lands on a take-back or a walk is left to the message model and the testbench.

Each variant must find an error. ``RETURNED_DEFICIT``, ``HELD_ASIDE`` and ``ROUND_END_BACK`` run with the limits of
the returned-words check, ``HELD_ASIDE`` with its three-queue size, ``OLDER_ASIDE`` with the limits of
``late_removal_back``, ``KEPT_TAIL_FIRST`` at the size of ``kept_tail_beside``, ``FRESH_ROUND`` and
``ASIDE_FOLLOWS`` with the limits of ``fresh_list_back`` and ``late_removal_pair``, ``REFUNDS_LAST`` with those of
the main pause check, ``ROUND_NOTE`` with those of ``fresh_list_posts``, ``NOTE_EXACT`` with those of the
returned-words check, and ``DRAIN_STOPS_AT_END`` in the message model with one bank of three queues. Results of
``KEPT_QUEUE``, ``ROUND_STEP``, ``REFUNDS_LAST`` and ``NOTE_EXACT``, whose settings the round note's present form
changed, by ``MODEL_THREADS=2 taskset -c 13-14 murphi/run.sh variants`` with their names on commit cba9675; of the
other pause variants, built as ``murphi/run.sh variants`` builds them but with ``-O1``, 2 threads on commit 2ec100a,
where their settings already had the present note; and of the others by ``MODEL_THREADS=3 taskset -c 12-14
murphi/run.sh variants`` on commit 08f50fd (``MODEL_BUILD_DIR`` set, counts vary a little between runs with several
threads):

============================ =====================================================================================
Variant                      Result
============================ =====================================================================================
ROUND_CATCH_UP               error in 380 states: rounds advance forever with work pending
OWED_LAST                    error in 1,474 states: stuck with work pending
ENGINE_LINK_UPDATE           error in 63,721 states: invariant active list links match the reference order (with
                             ``JOIN_LINK_IN_ENGINE`` false, below)
LINK_WITH_STATE              error in 290,574 states: invariant active list links match the reference order
ENGINE_WAITS_FOR_WALK        error in 2,656 states: a read of an undefined list link in rule ``cycle``
BESIDE_DROPPED_AT_REMOVAL    error in 321,764 states: invariant membership of the other class's queue matches its
                             list
BESIDE_DROPPED_AT_MOVED_HEAD error in 1,107,565 states: a read of an undefined park link in rule ``cycle``
DRAIN_STOPS_AT_END           error in 797 states: work not served within the step limit
KEPT_QUEUE                   error in 293,497 states: a queue served twice in one round
ROUND_STEP                   error in 123,679 states: a backlogged queue skipped a round
REFUNDS_LAST                 error in 26,972 states: a queue served twice in one round
RETURNED_DEFICIT             error in 3,265 states: invariant a listed queue holds one quantum
HELD_ASIDE                   error in 571,440 states: a backlogged queue skipped a round
ROUND_END_BACK               error in 190,623 states: a queue served twice in one round
OLDER_ASIDE                  error in 13,517 states: a backlogged queue skipped a round
KEPT_TAIL_FIRST              error in 504,895 states: the walk left the circle open
FRESH_ROUND                  no error in 2,316,010 states (230 s), a listed miss of the variant run (below)
ASIDE_FOLLOWS                error in 232,846 states: a queue served twice in one round
ROUND_NOTE                   error in 400,025 states: a backlogged queue skipped a round
NOTE_EXACT                   error in 285,140 states: a queue served twice in one round
============================ =====================================================================================

``FRESH_ROUND`` no longer finds its fault at the limits of ``fresh_list_back``. Its counterexample was a refund
that started the list after the arbiter had stepped the class round back for an older taken-back word, and with
the refunds after the taken-back words the model reaches no order in which the two forms give different rounds.
Which order would still show the rule has not been worked out, so the variant run fails on ``fresh_round``.

Since commit 0a9e18d a join whose tail is the engine's head keeps the tail's link in the engine's copy. That was the
only link write to a queue that the engine holds which the model reaches, and the engine-link-update variant alone
found no error on 08f50fd (7,033,064 states, the count of the check itself). The variant therefore also writes such
a join's link to QS (``JOIN_LINK_IN_ENGINE`` false), the form before that commit. That form alone finds no error
(7,344,634 states in 206 s, commit 08f50fd, 3 threads), and with the engine's link update off it finds the error
above (same commit and threads, with the settings that ``murphi/run.sh variants`` now gives it, run alone). On
commit 09439a6 the whole variant run, by the same command, finds an error in each of its 18 variants and exits 0
(engine_link_update in 46,957 states).

Round note
~~~~~~~~~~

A post that starts an emptied list with no candidate left takes the seen round and notes the list's own round as a
distance from it, and the first returned word gives the distance back when it is a taken-back word of an IDLE
queue (bank plan, Rounds). The note is taken only while picked words of the bank are out that are not yet in the
grant register, it counts those words down as they are presented or come back, and it is dropped at zero, so only
a word that was out at the post can give the distance back. The pause model holds the same rule (``NOTE_EXACT``):
it counts the words of the bank that are in flight to the output stage or in it, and drops the note when the grant
register has loaded the last of them. The RTL keeps one note a bank, and the model has one class.

The first form of the note, which the variant ``NOTE_EXACT`` false keeps, was taken whenever the list's round
differed from the seen one and was dropped after as many picks as the output stage and the grant register hold
(three in the model, nine in the RTL). Every check that lets a word which took its queue off the list come back at
a pause ended on it, in one of two orders, on commit 094b180.

In ``returned_words``, ``returned_words_three``, ``late_removal_back``, ``closing_words_back``,
``fresh_list_back`` and ``last_words_out`` no word is out when the note is taken. The class advances once while
bank 0 is empty, and once the bank has seen the step its empty list's round trails the seen round by one. Queue 0
posts three words and starts the list, and the post takes the seen round and notes a distance of one round back.
Queue 1 posts one word. The bank forms queue 0's closing word and then queue 1's only word, which takes queue 1 off
the list. Queue 0's word is granted, the class advances, and queue 1's word is picked, the second pick since the
post. The pause takes that word back, and as the first returned word, a taken-back word of an IDLE queue, it adds
the noted distance to the list's round. The list resumes one round behind the class, and queue 0 is granted a
second word in the round in which its first was granted (``a queue served twice in one round``).

In ``late_removal_pair`` and ``late_removal_three`` the note is taken while a word is out and given back by
another word. In one bank of three queues, queue 2 posts one word, which closes the round and empties the list, and
the word is picked. Queue 0 then posts three words and starts the list, which takes the seen round one behind its
own, so the note holds a distance of one round ahead. Queue 1 posts one word. Queue 2's word is granted, so no word
that was out at the post is still out. The bank forms queue 0's closing word and queue 1's only word, which takes
queue 1 off the list. Queue 0's word is granted, the class advances, and queue 1's word is picked. The pause takes
it back, it adds the distance, and the list resumes one round ahead of the class, so queue 0 skips a round (``a
backlogged queue skipped a round``).

With the note as built every one of these checks passes, so the other rules of the pause hold at these sizes. That
includes ``last_words_out`` and ``late_removal_three``, whose faults on the earlier rules, a queue held aside behind
a refund whose own taken-back word then set the kept queue (design review, T-9) and a refund spliced in ahead of an
older taken-back word's queue (T-10), are gone with the returns in age order. Results of
``MODEL_THREADS=2 taskset -c 13-14 murphi/run.sh`` with the names of the eight checks, on the model of commit
cba9675 (``MODEL_BUILD_DIR`` set, beside a layout and a sign-off run), in one run:

============================ =========== ============ ============== ======
Check                        Result      States       Rules fired    Time
============================ =========== ============ ============== ======
returned_words               no error    771,865      3,466,128      63 s
returned_words_three         no error    1,509,828    5,490,283      105 s
last_words_out               no error    2,306,778    10,259,946     205 s
late_removal_back            no error    790,835      3,549,986      65 s
closing_words_back           no error    889,273      3,979,025      73 s
fresh_list_back              no error    2,192,945    9,783,476      177 s
late_removal_pair            no error    1,780,740    6,479,959      122 s
late_removal_three           no error    1,826,280    6,645,193      122 s
============================ =========== ============ ============== ======

A refund to an IDLE queue joins in the RTL with the deficit in QS plus its bytes, less the quantum for its
``ended`` bit. The PK word with the deficit that the removal left is read, but only the join of a parked word uses
it. The QS deficit of a removed queue is the one from the start of its last visit, so after a visit of several
words, or of a word shorter than the quantum, the queue rejoins with a different deficit than a queue that stayed
on its list. With one-byte words, a quantum of one byte and one pause both sums are equal, so the models cannot
show this.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The pick room of the arbiter (the pick in the first cycle of a pause that is sure to free a place) and the
  cycle timing of the output stage. The models pick only while the output stage has a free place, so they do not
  show that the room never overruns it. The testbench covers it (``pause_flight``).
- The ring access, more than one class (so ETS and the XOFF mask of other classes), class changes of a queue, the
  backlog limit, and resets.
- In the pause model: owed round ends (one-byte words never end a visit without a word), a second pause, the
  idle step of a class while words wait in the output stage, and the one-round lag of a bank that is slow to form,
  except while it fetches a parked word after a closing first word. A list that lags is not an error to the
  visit check unless it skips a round. The checks of late removals and closing words run with two queues in bank
  0, late removals also in one bank of three queues, and the returned-words check with three queues runs a single
  bank. With one pause, the noted queue that a register keeps from an earlier pause and the drain step that parks
  the kept queue again, and clears its walked mark, are not modelled.
- In the pause model, a head whose visit is in progress at the pause, which the RELEASE makes the tail, since every
  one-byte word ends its visit. The model keeps a refilled queue's removing word as its parked word also from the
  candidates (``PARKED_REFILL``), but with one-byte words that state and the one a refund leaves hold the same
  bytes, deficit and place, so the rule has no variant and rests on the testbench.
- In the pause model, the round note counts the words of its one class, so a note of another class never
  replaces it, and a post while a pick is still on its way to the bank takes no note, where the RTL counts the
  picked word. A post to a list whose one queue waits for the END that removes it, which also notes the round in
  the RTL, is not modelled, since the model removes a queue with its last word.
- In the bank pipeline model: the age of posts, so a walk step is not held back by an aged post, the marks of the
  returned queues, so neither the walk's links of marked queues nor its entry into the circle is modelled, and ops
  of another class other than beside a walk step. The drain-end variant finds no
  error in this model, since no op of another class runs in the serving phase and the drain then overtakes the
  walk.
- In the message and bank pipeline models, a flush remembered at the walk's end sends the class to PARK, or to
  DRAIN once its back end has come, as in the earlier rule. The RTL parks the class then only if it is XOFF, and
  otherwise waits for the back end and goes to RUN.
- With one pause, the pause model never drains the queues walked back beside the drain again. An XOFF during the
  walk beside the drain is left to the message and bank pipeline models, which have no DWRR check.
- In the message model: the grant register, the epoch bits, and the deficit kept for a returned word, the marks of
  the returned queues and the ``round_end`` restore. A returned word to an IDLE queue joins there with a full quantum, which
  the model does not check, since it has no DWRR check.
