Queue bank
----------

Each bank (``prq_bank``) holds 128 queues of the unit, the two macros QS and PK, eight head engines (one per class)
with a candidate FIFO each, the per-class active and park lists, and the membership of every queue. It applies posts,
forms grant words ahead of the arbiter's picks, parks a class on XOFF and walks it back on XON. The bank number
``BANK`` is a parameter. Queue ``q`` of the bank has index ``i`` with ``q = i x NUM_BANKS + BANK``.

Ports
~~~~~

Every output is a register. Every input from the centre is registered on arrival except ``pick_*`` and the
enqueue broadcast, which go straight into the word register and the enqueue buffer.

========================== ===== ===== ====================================================================
Port                       Dir   Width Use
========================== ===== ===== ====================================================================
``clock``                  in    1     ``core_clk``
``reset``                  in    1     ``core_reset``, synchronous, active high
``scan_en``                in    1     test enable of every clock gate
``enqueue_valid``          in    1     post broadcast (E1), taken when ``enqueue_bank`` is ``BANK``
``enqueue_bank``           in    4
``enqueue_index``          in    7
``enqueue_bytes``          in    23
``enqueue_credit``         out   1     one pulse for each post moved out of the enqueue buffer
``config_valid``           in    1     QUEUE_CONFIG access, held until ``config_done``
``config_write``           in    1
``config_bank``            in    4
``config_index``           in    7
``config_quantum``         in    8
``config_class``           in    3
``config_done``            out   1     one pulse; read data valid with it
``config_read_quantum``    out   8
``config_read_class``      out   3
``parked_count``           out   8     queues on the park lists
``resume_busy``            out   8     a bit per class, set while the class is XON, not in RUN, and has queues to resume
``round_hold``             out   8     a bit per class, set while its list is back in RUN with its first word still
                                         to form, or after words were taken back its second when the first closed
                                         the round
``queues_listed``          out   8     a bit per class, set while its list is in RUN and inside the round window
``init_busy``              out   1     QS clear after reset
``saturated_event``        out   1     a backlog was clipped at 2^29 - 1
``credit_valid``           out   1     a word was formed at the last edge
``credit_class``           out   3
``credit_round``           out   3     the list's round when the word was formed
``credit_last``            out   1     the word closes a round of the bank's list
``credit_epoch``           out   1     the class's epoch bit when the word was formed
``word_valid``             out   1     word for the pick of the last cycle
``word_data``              out   48    grant word
``word_undo``              out   3     what forming the word did beyond its bytes (see Take-back and refunds)
``pick_valid``             in    1     pick of (``pick_bank``, ``pick_class``)
``pick_bank``              in    4
``pick_class``             in    3
``flush_valid``            in    1     XOFF flush of ``flush_class``
``flush_class``            in    3
``round_current``          in    8x3   the arbiter's current round per class
``back_valid``             in    1     a word taken back from the output stage
``back_bank``              in    4
``back_data``              in    48
``back_undo``              in    3
``back_end_valid``         in    1     every word of ``back_end_class`` has been taken back
``back_end_class``         in    3
``taken_valid``            in    1     a word was taken at the grant port, one cycle earlier
``taken_bank``             in    4     the bank that formed it
``taken_class``            in    3     its class
``presented_valid``        in    1     a word entered the grant register, one cycle earlier
``presented_bank``         in    4     the bank that formed it
``presented_class``        in    3     its class
``xoff``                   in    8     class paused, from the pause intake
========================== ===== ===== ====================================================================

Storage
~~~~~~~

QS holds each queue's configuration and, when no head engine holds the queue, its dynamic state. PK holds the park
list and the parked words. Field groups are written through the write mask, one group a write.

=========== ========= ===================================================================================
QS field    Bits      Group
=========== ========= ===================================================================================
quantum     7:0       config, written by the register path only
class       10:8      config
deficit     26:11     state
backlog     55:27     state
link        62:56     link: the next queue of the queue's active list
spare       63        never written
=========== ========= ===================================================================================

=========== ========= ===================================================================================
PK field    Bits      Written
=========== ========= ===================================================================================
size        21:0      the size field of the first word taken back for the queue, as it came back, or the
                      record of its last removal or refilled rotation: the deficit left (bits 15:0), the
                      class of the list left (18:16) and the stamp's low three bits (21:19)
link        28:22     the next queue of the park list
spare       29        never written
record      36:30     more of the removal's record: the stamp's bits 8:3 (35:30) and the valid bit (36),
                      written with the size field and carried in the link bits of its data. A SCRUB writes
                      the valid bit alone
mark        37        a word of the queue came back in this pause, written with the size field and carried in
                      bit 36 of its data
before      44:38     the queue of the class's previous first returned word, written with the mark
stamp       56:45     the stamp's bits 20:9, written with the size field and carried in bits 48:37 of its data
spare       63:57     never written
=========== ========= ===================================================================================

========================== ======= ===================================================================================
Flops                      Bits    Content
========================== ======= ===================================================================================
candidate FIFOs            8x4x33  index, size and undo bits of each formed word and whether it is a fetched
                                   parked word, one clock gate an entry
head engines               8x65    deficit, backlog, quantum, link, loaded, held, ending, closing, moved
lists                      8x66    active head and tail, park head and tail, round, round end, owed last, mode,
                                   epoch, ends owed, flush remembered, the first and the last queue marked by
                                   a returned word, whether the walk has met a marked queue and had walked
                                   queues before it, whether the engine's head is marked
round note                 12      class, distance of the own round from the seen one, words out at the post and
                                   not yet presented or returned, taken in the cycle after the post, valid
class counts               8x26    per class: words out, and words granted modulo 2^21
peek registers             13      a pending queue's record as its PEEK found it: valid, found by a PEEK, queue,
                                   last word out, class
pending count              8       the number of pending queues
taken notice               4       valid for this bank, and the class
record scrub               20      the queue whose record the next SCRUB reads, and the cycles since it was set
presented notice           4       valid for this bank, and the class
standing word              4       the bank's word in the grant register: valid and class
membership                 128x2   IDLE or LISTED, and WORD_HELD, one clock gate a queue
QS write buffer            5x73    four entries and the entry written at the last edge
PK write                   2x58    the pending write and the one written at the last edge, each with a bit
                                   for a write of the record's valid bit alone
enqueue buffer             4x30    index and bytes, oldest in entry 0, one clock gate an entry
take-back buffer           8x35    index, class, size and undo bits
walk beside the drain      8x10+11 the tail at which each class's drain stops, whether the walk has returned queues,
                                   whether the drain parks them again and whether the steps have stopped, and the
                                   walk step in its second stage (valid, class, index)
========================== ======= ===================================================================================

The engine fields, list pointers and round of a class sit behind three clock gates of their own, one for deficit,
backlog and round (written by formation and by the second stage), one for the active tail and the park head
(written by the second stage and by the walk step beside it) and one for the rest (written by the second stage
only). Synthesis of the bank at RTL gives about 14,000 cells, 3,900 of them flops, and meets 1,250 ps by the
synthesis tool's layout estimate.

A queue's dynamic state (deficit and backlog) has one owner at a time. It is the head engine of its class while
the queue is that engine's head and the engine is loaded, and QS otherwise. An engine keeps a copy of its head's
link that follows every link write to that queue. Every other link is current in QS. The head's link in QS may be
stale, because a join whose tail is the engine's head and a removal that loads the last queue left write the link
into the engine's copy alone. Every write-back of the head (a rotation or a RELEASE) therefore writes the link
with the state.

Head engines
~~~~~~~~~~~~

The engine of class ``c`` holds the head of the class's active list. The segment of a queue is
``min(backlog, 4096)``. The engine forms a word when its class is in RUN, the head holds no parked word, the
deficit covers the segment, the candidate FIFO has room and the list's round is inside the window (below). Forming
takes the segment from deficit and backlog and writes the index and the size field into the FIFO: the bytes of the
segment when it ends the backlog, else the backlog after it, saturated at 2^21 - 1 (a full segment is implied). At most one word is formed in the bank a cycle, since the credit interface
carries one credit a cycle. The engines take turns by round robin, ahead of which come the word of a parked-word
fetch and the first word of a head that is being loaded.

An engine that such a word keeps from forming gets the next cycle. While it waits, the first stage issues no FETCH,
LOAD or END of a class in RUN (the form hold), so the second stage of the next cycle loads nothing and the round
robin forms the word. A class whose visits end at every word loads a head in every cycle, and without the hold an
engine of another class in the middle of a visit of two or more segments formed nothing after the visit's first
word. With quanta of 128 beside two one-segment queues of another class and equal weights, its class got no word
in 16,384 grants of bank 0 (the testbench record of run 03, long visits and visit ends that load no head).

The formation logic also tells whether the visit is over after this word: the backlog is gone, or the deficit left
does not cover the next segment. Both flags are computed from the deficit and backlog alone, without the
subtraction (for a backlog of 4,097 to 8,191 bytes the visit ends when the deficit is below the backlog, above
that when it is below 8,192).

When the visit is over, one of three things follows.

* The queue is alone on its list and keeps backlog. The quantum (``max(quantum, 64) x 64`` bytes) is added in the
  engine in the same cycle and the queue keeps the head. No port is used.
* Otherwise the visit ends with an END op on the port scheduler (below). END reads QS at the head's link, the next
  head. A rotation writes the old head's state back with the quantum added and makes it the tail. A head whose last word
  left no backlog and that has been refilled since rotates with its quantum alone, as a queue that joins. A removal marks
  the old head IDLE, writes the tail's link to the next head and writes the deficit that a rotation would have
  left (deficit plus quantum) into the old head's PK word with its record (Class changes). The rotation of a refilled
  head writes the same PK word, because a pause that takes its emptying word back needs that deficit
  (Take-back and refunds). The next head is loaded from the
  read data, and its first word is formed from that data in the same cycle.
* When the engine that forms a word in this cycle will end its visit with it, the scheduler may issue its END in
  the same cycle (a predicted end), so the next head forms a word in the following cycle and a visit change costs
  no cycle. Formation does not wait for the scheduler; an END that loses to another op follows a cycle later. A
  head that was just loaded gets its END from the second stage instead (row 7 of the priorities).

A post can raise the next segment above the deficit between two words of a visit. The engine then ends the visit
without a word. A loaded head whose deficit does not cover its first segment (a queue that was parked in the middle
of its visit) does the same.

A head whose queue has WORD_HELD forms nothing. It issues a FETCH op, which reads the parked word from PK and puts
its size field into the FIFO as the next word, without charging the deficit, and the FIFO entry notes that the word
was fetched. The visit then goes on as usual.
The fetched word carries ``last`` as a formed word would: when a round end is owed, or when the queue is
``round_end`` and the deficit does not cover the next segment.

Deposits into a held head come from the port scheduler: a post adds to the backlog, a refund adds to backlog and
deficit. A post may meet a word that the engine forms in the same cycle. The word is then cut from the backlog
as it stood before the post, and the engine's backlog register takes the post on top of the subtraction, so a
stream of posts to a head does not stop its visit. In the cycle of a refund the engine forms no word. Backlog
saturates at 2^29 - 1 and raises ``saturated_event``. Deficit saturates at 65,535.

The sum of the held backlog and the post is formed from registers in parallel with the engine's round robin, and
enters the formation loop at the engine multiplexer, so the loop gains no adder.

Membership
~~~~~~~~~~

Each queue has a membership in flops: IDLE (on no list, no backlog) or LISTED (on its class's active or park list),
and a separate WORD_HELD bit (a parked word waits in PK). An IDLE queue holds no parked word, and there the bit
marks a pending class change instead (Class changes). Which of the two lists holds a queue is never read from
membership, since the class mode and the list records give it, so drain steps and walk steps leave membership
alone. Membership has one read port and one write port, both used by the second stage of the port scheduler, so
a join, a removal, a parked word and a fetch read and change it in the cycle that they change the lists. A write
is held in a register and lands at the next edge, because
its value can depend on QS read data and would otherwise drive 128 flops late in the cycle; a read of the same queue
in the meantime takes the held value.

Port scheduler
~~~~~~~~~~~~~~

All work that touches QS, PK, the lists or membership is an op of a two-stage pipeline, one op a cycle. The first
stage chooses the op and drives the SRAM read address. The second stage has the read data, forwarded, and commits:
it checks that the op still applies (the head, the list end or the mode it was issued for), updates lists,
membership and engines, pushes QS writes into the write buffer and registers its PK write, which reaches the
macro at the next edge. An op whose check fails does nothing. Posts, refunds and taken-back words never fail this way: they are applied to whatever
the queue's state is at the second stage.

======== ============================== ========================= ============================================
Op       Issued when                    Read                      Second stage
======== ============================== ========================= ============================================
ENQUEUE  enqueue buffer not empty, no   QS at the queue           add to the engine, or rewrite the state, or
         pickup                                                   join (below)
PEEK     as ENQUEUE, while the bank     PK at the queue           the record's class and whether its last word
         has a pending queue                                      is out, into the peek registers
BACK     take-back buffer not empty     QS at the queue           park the word, or refund it
REFUND   class in PARK with candidates  QS at the queue           refund the FIFO head's bytes
END      visit over, class in RUN       QS at the head's link     rotation or removal, load the next head
LOAD     active list, engine empty      QS at the list head       load the engine
FETCH    head has WORD_HELD             PK at the head            the parked word into the FIFO
RELEASE  class in DRAIN, engine loaded  none                      write the head's state back, engine empty
DRAIN    class in DRAIN, engine empty   QS at the list head       move the head to the park list's tail
WALK     class in WALK                  PK at the park head       move the park head to the active list's tail
CONFIG   register request of the bank   QS for a read, PK for a   read data out, or write the config group and
                                        write                     mark or clear a pending IDLE queue
======== ============================== ========================= ============================================

A join rewrites the whole dynamic state of an IDLE queue: deficit equal to its quantum and backlog equal to the
bytes brought in. A post takes the class from the queue's QS configuration, or from its removal's record while the
queue is pending and the record's last word is out, and a returned word takes its own class (Class changes). A post
joins the active list's tail when the
class is in RUN and the park list's tail otherwise. A refund or a parked word joins the active
list's tail in every mode, and a class that is not in RUN parks it with its drain.

A post can also reach its queue without an op. When the second stage loads a head (an END or a LOAD that passes
its check) and the enqueue buffer holds a post to that queue, the oldest such post leaves the buffer and goes into
the engine with the load (a pickup). It is then a deposit into a held head. The buffer keeps its posts in arrival
order and closes the gap that a pickup leaves, so posts to one queue still apply in the order taken. An ENQUEUE
op takes its post out of the buffer when it reaches the second stage, and the first stage sees the next entry as
the head meanwhile. A pickup and an ENQUEUE in the second stage exclude each other, so one post leaves a cycle.
No ENQUEUE op is issued in a cycle with a pickup, since the pickup may take the head. The credit goes back to the
intake when the op is issued or the post picked up. The match compares the buffer's indices with the second-stage
index, and the load check reads flops only.

Two ages decide when the oldest post in the buffer takes row 3 of the priorities. The short age counts the cycles
since the last post was taken, by an ENQUEUE op or a pickup. The long age counts the cycles since the oldest post
became the oldest, that is since the post ahead of it was taken, and a pickup of a younger post leaves it running.
Both restart when the buffer is empty. The oldest post is aged when the short age reaches two cycles or the long age
six. No ENQUEUE op is issued in a cycle with a pickup, so beside pickups in two cycles of three, with row 1 taking
the third, a post aged by the short age alone would never be issued. Once the long age reaches six, a load therefore
picks up only the oldest post, and the younger posts that the load passes over stay in the buffer for a later pickup
or ENQUEUE op. While posts wait and no service op wants the cycles that the visit ends leave, the bank takes one at
least every fourth cycle, and it takes the oldest post at most eight cycles after the one ahead of it, whichever
younger posts are picked up meanwhile. The eight posts that the interface specification's Grant section counts for a
post (the post and the seven ahead of it) are therefore taken in 64 cycles. An aged post takes turns with the
service ops of row 1a, so while a class parks or walks beside one-segment visits of another class, posts can come
eight cycles apart (testbench case posts_during_stamp_hold, run by name only: 8, 6, 6 and 4 cycles in its trials).
The interface specification lists both as misses of its four-cycle bounds. Putting the aged post ahead of the
service turn met four cycles in that case, but while posts to idle queues come at the bank's limit beside visit ends
in every other cycle the write port then has no room for a refund, RELEASE, WALK or taken-back word at all, and the
unmask time would have no bound.

The long age lets a post to a busy queue wait for the load that picks it up, and it only bounds a post that no load
takes, such as one to an idle queue. Each of the three simpler rules fails one of the design_review cases. When every
pickup restarted a single age, pickups no more than two cycles apart kept a post to an idle queue from ageing, and it
waited hundreds of cycles (idle_post_wait, design review T-16). With a single age restarted at the oldest post's
take alone and no pickup rule, posts_at_limit left 384 of 3,000 grant slots empty on 7626050. When that age also
stopped the pickups of younger posts from two cycles on, posts in turn to eight busy queues of one bank, in an order
other than their list's, missed their loads one after another. Each younger post that the aged post held back aged
in its turn, an ENQUEUE op took a visit end's cycle every few cycles, and posts_in_turn left 538 of 3,000 grant slots
empty on 05ad39a. Both cases leave none on the present RTL. The long age costs a post to an idle queue that waits
behind pickups of younger posts up to four cycles more: idle_post_wait gives first words 21 to 28 cycles after the
post, against 19 to 24 on 05ad39a (``tb/run.sh design_review``).

The rule costs a bank alone some grant cycles beside bursts of posts to idle queues. In design_review case
lone_bank_mixed the seven banks left 104 to 171 cycles without a grant while words were grantable, against 83 to
146 on b054618, still above the floor of one grant in two cycles, and their unmask times were 26 to 92 cycles
against 26 to 41 (``tb/run.sh design_review`` on 236be20 and on b054618). The cause of the longer unmask times was
not traced.

A DRAIN step reads the link of the queue it moves, and that link is the address of the next DRAIN step in the next
cycle. A WALK step likewise reads the park link for the next WALK step. This is the list walk: SRAM read data,
through the forwarding multiplexers, to the read address multiplexer, within one cycle. Everything that selects
between these multiplexers' inputs comes from flops. Synthesis leaves about 600 ps of slack on both loops.

Walk beside the drain
~~~~~~~~~~~~~~~~~~~~~

A resume that meets the drain of its class does not wait for the drain to end. The bank walks the parked queues
back to the active list while the drain goes on, one step behind it, with a second op slot beside the main op. A
step of this slot reads PK at the park head and pushes the tail's link (the walked queue) as the write buffer's
second push. It reads no QS word and writes no membership, so it can go beside the drain step of its own class, a
post or a visit end of another class, each of which holds the QS read port.

While a walk runs beside the drain, the active list is the part not yet drained, followed by the queues walked
back. The drain stops at the tail that the active list had when the walk began, held per class in a register, and
that step sends the class to WALK, where the last parked queues are walked by WALK ops as before. The last walk step
writes the closing link and enters the circle at the first marked queue, so the lists end as after a drain and walk
one after the other. The tail's link that the first step writes already names the first drained queue, and a drain step
writes no QS link, so the steps rewrite links that QS mostly holds. They are written anyway because a post that
joins the park list during the pause writes no link.

A walk step beside the drain is issued, with its PK read, when:

* its class is in DRAIN, XON, has no back end owed and no flush at this edge, and its engine is empty;
* the park list holds at least two queues, because the last one is always left to a WALK op, which writes the
  closing link;
* no op that reads PK can be chosen by the first stage: no taken-back word waits, no engine holds a parked word to
  fetch, no class is in WALK with parked queues or in PARK with candidates, no register write waits, and no WALK op
  is in the second stage; and
* the write buffer holds at most two writes.

A step that passes its commit check on flops (below, without the join and tail checks) is followed in the next cycle
by a step at the park link that it read, under the same terms but the first two, so the walk can take a queue every
cycle. A follow-up of a step that was dropped after all finds the park head unmoved and is dropped too. These terms
come from flops and compares of flops, so the PK read address select does not wait for the first stage or the
membership read, and the step never depends on the op that the first stage chooses beside it. A PEEK (Class
changes) is issued in a post's place without that check, and one that meets a step finds the step's read data and
changes nothing, so the post is peeked again. The step commits at its
second stage only if the op beside it there pushes at most one write, uses no second push and leaves the step's
active tail and park head alone: a post that joins no list, a drain step short of the active tail, a visit end, LOAD
or RELEASE of another class, a register read or none. It is dropped if the class has left that state, if the park
head has moved, or if the step's queue is the park tail. A drain step and a step of
the same class write the two list ends in one cycle, the drain the active head and park tail, the step the active
tail and park head. The room count takes the step's push as one more when the op beside it is of a kind that fits, a
post or a drain step included, since whether the post joins a list and whether the drain step reaches the tail is
known only after the membership read and the tail compare. The entry for a second-stage op that pushes two writes
leaves the step out, because such an op is a post or returned word that joins a list, or a WALK op, and the step
commits beside neither. The push count of the second stage already selects that entry. With the step counted there,
an aged post that joined an idle queue beside a step held back the next visit end for room that the dropped step
never used, and in design_review case lone_bank_mixed with simulator seed 2 bank 2 formed no word in the two cycles
after it (the testbench record of run 03, idle pairs of a bank alone).

A marked queue (Take-back and refunds) needs the links of a WALK op and a PK write that clears its mark, and a step
beside the drain writes neither. A step that reads a mark at its park head commits nothing, and no further step of
the class is issued until the class leaves DRAIN, so the steps end just ahead of the first marked queue in park
order. The drain then runs to its end and WALK ops walk the rest. The marked queues are among the last that the
drain moves, so nearly the whole list is still walked beside the drain. A head whose visit was in progress at the
pause is marked too, and the list stood at it, so the RELEASE at the start of the drain makes a marked head the tail.
Without that, a class whose engine held a marked head walked only by WALK ops, and the unmask time of design_review
case resume_under_posts was 377 cycles and that of held_aside_walk 463, over the bound of 300 (RTL of this rule
without the rotation, ``tb/run.sh design_review``).

Before these rules a step committed only beside a visit end, LOAD or RELEASE of another class, a register read or
none, at most one step in two cycles, and no step was issued while an aged post waited. In design_review case
resume_under_posts, where the queue manager posts to bank 0 at the port's full rate while the bank resumes 126
queues as their drain starts, the first stage then alternated an aged post with two drain steps, no step
committed, and the walk followed the drain at the same rate. The unmask time was 377 cycles (366 with the posts to
a parked queue) on the RTL of 914fd5d, and the QS write port was idle in 186 of the drain's 187 cycles. With the
steps beside the drain and the posts, 121 of the 126 queues are walked beside the drain, and the unmask time is 194
cycles (185), with the write port busy in 179 of the drain's 182 cycles when the posts go to a parked queue.

The first stage's pops, read enables and class pointer follow the row that it takes rather than the kind and
class of the op it chooses, so these paths do not go through the op's multiplexers.

An XOFF in the middle stops the walk, and the drain then runs to the active tail, through the queues already walked
back, so the class is parked whole again. The bank notes that the walk has returned queues, and keeps the drain's
end while the class is in DRAIN. When the drain reaches that end with the walk stopped, the queues behind it are the
walked ones, in park order. Each of them still holds its park link, the last one to the park head, so the drain
parks them without a PK write and makes the first of them the park head. The park list is then in the order the
drain first made, and the walked queues, which are all unmarked, come before the first marked queue again. Once
the drain has passed its end this way, no walk step beside it runs until the class has left DRAIN. An XON that comes
back before the drain reaches its end resumes the walk, and the drain still stops at the end it kept. When the drain instead
parked the walked queues at the park tail, the queues held aside of an earlier form of the take-back were no longer
the last ones walked, the next walk threaded them in ahead of queues that it should have reached before them, and
design_review's park_every_bank broke the list order after its second pause in the middle of a walk.

A flush met in DRAIN keeps the walk off until its back end has come.

Priorities
~~~~~~~~~~

The first stage takes the first of these that applies. The service ops are BACK, REFUND, RELEASE, DRAIN and WALK,
the ops that park and walk a class.

===== ============================================ ==========================================================
Order Request                                      Reason
===== ============================================ ==========================================================
1     an END that loads a head, when the last op   one visit end every other cycle at least, so a bank gives
      was not an END that loaded one               a word in every two cycles on average whatever else runs
1a    a service op, when the last op other than an every other cycle between visit ends for take-back, park
      END was not one (taken as in rows 4 to 6)    and walk, whatever posts and register requests want
2     a register request waiting 8 cycles          rare, and the ring's response time counts on it
2a    a SCRUB, when the pointer has stood for      every record is read within 1,049,600 cycles (Class
      8,192 cycles                                 changes), at a cost of one op cycle in 8,192 at most
3     the oldest post, two cycles after the last   the bank takes a post at least every fourth cycle, and
      post taken or six after the post ahead of it its oldest post within eight cycles of the one ahead
4     a taken-back word                            the arbiter sends them at one a cycle with no back-pressure
5     the next DRAIN or WALK step, unless a class  a list walk goes on at one entry a cycle, and a list that
      in RUN waits for its LOAD                    a join started gets its first word
6     per-class ops other than END, round robin    FETCH, LOAD in RUN; REFUND in PARK; RELEASE, DRAIN; WALK
7     the END that follows a loaded head, unless   one-segment visits at one word a cycle when nothing else
      an END of row 8 waits or the form hold is on waits, and no class keeps the row while another class's
                                                   visit end or an engine waits
8     any other END that loads a head
9     any post                                     posts that have not aged give way to visit
                                                   ends, so a stream of posts does not halve the word rate
9a    an END that loads no head                    it forms nothing, and a post may bring work
10    any register request
11    a SCRUB, when the pointer has stood for 64   records are cleared in cycles that no op wants, and an
      cycles                                       idle bank reads PK once in 64 cycles for it
===== ============================================ ==========================================================

The LOAD of a class in RUN goes through row 6, and a step of another class's drain or walk that follows its last
one gives way to it. A list that a join starts has no word until its LOAD, and at an advance of the class round
the arbiter counts the bank, which reports the class in ``queues_listed``, as mid until that word's credit is in
the store (Grant arbiter, Class rounds). Without the rule the
drain kept row 5 until it had moved the whole list. In design_review case refilled_parked_word the post that
refilled queue 632, the one queue of class 2 in bank 2, joined it at edge 3715, the drain of 24 class-1 queues
beside their walk took every cycle after it, and the LOAD entered the second stage at edge 3734, after the last
drain step. The other banks held only credits of the next round meanwhile, so the grant port stood idle from edge
3727 to 3738 (the case run alone, ``+test=design_review +case=refilled_parked_word``, on b8d5436). A LOAD is
wanted once a join has started a list or a walk has ended, so a drain or walk loses about one cycle to each.

An op is issued only when the write buffer will have room for the writes it pushes, counted at its own second
stage from the exact number that the op in the second stage pushes. When a post that has waited a cycle, a
taken-back word, or a refund or walk step that has waited two cycles lacks room, ops that push writes are held back,
so a flow of single writes cannot starve them. A register read needs no room, and an END of row 1 goes ahead of such
a hold, since it pushes one write in every two cycles at most. No
per-class op is issued for a class whose per-class op is in the second stage, except the continuations of rows 5
and 7. An END of row 7 whose head did not end its visit with the first word changes nothing at its second stage,
so it does not hold back its class. The END of that visit is then issued with the visit's last word, and a visit
of two segments after a load takes two cycles instead of three.

Without the exception of row 7, a class whose visits end at every word loads a head and ends its visit in every
cycle, so its END of row 7 is always there and an END of another class in the same bank is never taken: that class
forms no second word and gets no grant, whatever its ETS weight. With the exception, the two classes' visit ends
alternate one by one, and the END of the other class goes through row 8 or, in its turn, row 1. A loaded head whose
END of row 7 gives way ends its visit through row 8 like any other. The END of row 7 does not give way to the END
of a queue that is alone on its list with no backlog left, since that END only removes the queue and loads no head,
and the cycle would form no word. Such an END can wait while row 7 is taken, and its class has nothing to form
meanwhile. A post to the queue or a join to its list makes it an END that row 7 gives way to. A first form let the
END of row 7 pass over an END of another class once in a row. The bank then formed the words of two such classes in
pairs, and when one of the classes was paused, its two words in flight could not be granted, so a bank alone left
two grant cycles in a row without a grant (design_review case take_back_rate).

Such an idle END pushes no write, and the room count takes it as zero. It also does not count as the last op
for row 1, so the END predicted with the next word can go ahead of an aged post. Row 1 still never wins in two
cycles running, which keeps a post from waiting more than one extra cycle for it. Without these two rules a bank
that took a post to an idle queue every third cycle lost a formation cycle whenever an aged post met an idle END
in the second stage. The dwrr_banks run with stimulus seed 1 then left two idle grant cycles while bank 1 filled
its class-3 list, since bank 0 had already given its one word of the round (the testbench record of run 03, idle
grant cycles of dwrr_banks).

An END loads a head unless its queue is alone on its list and leaves no backlog, in which case it only removes the
queue. A predicted END of a queue alone on its list is always of this kind, since the word that it follows ends the
backlog. Such an END is taken by row 9a only, after the posts, and at its second stage it does not count as the
last op for row 1, like an idle END. In design_review case lone_bank_mixed row 1 took the END that removed the
last class-4 queue while ENDs of three other classes that load a head waited, an aged post took the next cycle, and
the bank formed no word in either.

A queue alone on its list with backlog left is rotated in place as its visit's last word is formed, so it needs no
END. It gets one only when a post refills it after its last word, or leaves its next segment uncovered. That END
rotates the queue in place and loads no head, and the engine forms the word a cycle later at the earliest. It is
therefore not wanted while an END of another class waits that loads a head (found from flops), and rows 1 and 8 take
that END, which forms a word at its second stage. In lone_bank_mixed with seed 2 row 1 took such an END of class 4
right after an aged post while a class-1 END waited, and bank 4 formed no word in two cycles (the same record).

A class in RUN whose ``xoff`` the bank has registered issues no op until its flush arrives. Every word that it forms
meanwhile is refunded, so the cycle goes to the other classes, whose words the grant port then needs. Words formed
before the pause reaches the bank are still taken back, and design_review case take_back_rate run alone fails with
7 of the simulator seeds 1 to 30, against 12 without this rule (the same record). A loaded head in the
second stage and an engine in the middle of a visit still form. A form that also stopped those, through the
same term in the formation checks, synthesized to 3,422 more cells.

The END predicted with a word that an engine forms from its registers gives way to the END of another class that
waits and loads a head, found from flops. A class of two-segment visits otherwise formed its second word from the
engine and the first word of its next visit from the load, two words in three cycles beside a class of one-segment
visits, and its share of the bytes was two thirds at equal weights (the same record). With the form hold and this
rule the classes of a bank form word by word in turn.

Visit ends come after walks but ahead of posts that have not yet aged. A post to an idle queue costs
two QS writes and a visit end one, so a post every fourth cycle with visit ends in two of the other three fills the
write port, and the write-buffer rule above holds the third back for the post.

The post holds the other ops back from its second cycle, before it ages. Beside visit ends at every word, a post to
an idle queue is then followed by the END of row 1, a held cycle and the END of row 1 again, and the next post, aged
by then, finds room for its two writes in the cycle after, one post in four cycles. When the hold began only with the aged post, the END of
rows 7 and 8 took the cycle before it and filled the buffer, the held cycle came after it, and the END of row 1
went ahead of the post, so such posts were taken one in five cycles against the interface specification's one in
four (design review, T-6). The bank still forms a word every other cycle in that pattern, which is exactly the
floor of a bank alone, so any other op that takes a turn there, such as an aged register request, leaves two
cycles without a word.

A refund or walk step needs room for two writes. A class whose one-segment visits end at every word takes row 7 in
every cycle and pushes one write a cycle, so the buffer stays full, no service op is wanted and rows 1 and 1a never
apply. Without a hold for them a paused class kept its candidates in PARK until the other class ran short of queues
(design review, T-7). The bank therefore counts the cycles in which a class is in PARK with candidates or in WALK
with parked queues and no service op is in the second stage, and from the second such cycle the service op holds
the other pushing ops back like an aged post.

The cycles that row 1 leaves go to service ops and to aged requests in turn, since row 1a applies only when the
last op other than an END was not a service op. With a class parking or walking, one-segment visits ending in
another class and posts at the bank's limit, the port therefore carries one visit end in two cycles, one service op
in four and one post in four. Without visit ends the service ops get at least every other cycle, and with no other
request a walk or drain goes on at one step a cycle. Before row 1a a service op got only the cycles that rows 1 to
3 left. The oldest post still got one cycle in four, but a register request could take it, and a park or walk had
no share of its own.

The END of row 7 is issued in the cycle that loads a head and forms its first word, with the loaded link as its
read address, before it is known whether that word ends the visit. If it does not, the END finds the visit still
going at its second stage and does nothing. Its select comes from flops and its address from the read data, like a
walk step.

SRAM ports per event
~~~~~~~~~~~~~~~~~~~~

============================================= ======= ======== ======= ========
Event                                         QS read QS write PK read PK write
============================================= ======= ======== ======= ========
word inside a visit, rotation of a lone queue
visit end, rotation                           1       1 state
                                                      and link
visit end, rotation of a refilled head        1       1 state          1 word
                                                      and link
visit end, removal                            1       1 link           1 word
visit end, removal that loads the last queue  1                        1 word
post or refund to a head held in an engine    1
post picked up with a load
post or refund to a queue in QS               1       1 state
post to an IDLE queue, class in RUN           1       2
post to an IDLE queue, tail held in engine    1       1
post to an IDLE queue, class not in RUN       1       1 state          1 link
refund to an IDLE queue                       1       2        1
parked word to an IDLE queue                  1       2        1       1 word
parked word to a queue on a list              1                        1 word
parked-word fetch                                              1
PEEK of a pending queue                       1                1
drain step                                    1                        1 link
drain step of a walked queue after an XOFF    1
walk step                                             1 link   1
walk step beside the drain                            1 link   1
last walk step                                        2 link   1
engine write-back at drain start                      1 state
                                                      and link
register read                                 1
register write                                        1 config 1
SCRUB                                                          1       1 bit
QS clear after reset, per queue                       1                1 bit
============================================= ======= ======== ======= ========

The two writes of a join are the joining queue's state and link (its link is the list head) and the old tail's
link. When the old tail is the head that an engine holds, its link goes into the engine's copy only, and the join
is one write. A removal that leaves one queue and loads it writes no link either, since the engine takes the
queue with its link to itself. The engine's write-back then carries the link, in the same write as the state, so
these links cost no write of their own. The last walk step also writes the closing link, from the new tail to the
head, which makes the active list circular again.

Write buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

QS writes go through a buffer of four entries, which takes up to two writes a cycle and writes one a cycle to QS in
order. Each entry holds an address, a group mask (config, state, link) and the word. The second write of a cycle
is always a link, so its entry takes the link from it and the other fields from the first write, which its group
mask leaves unwritten. For forwarding, each entry compares its address in place, and only the match bits are put in
age order to find the youngest write of each group, so no buffered word passes through a rotation. The entry written at the last
edge is kept one more cycle, because a read at that edge received the old word. Reads never wait for a write.
Every value that the second stage uses is current because of the following bypasses.

============================================== =============================================================
Hazard                                         Bypass
============================================== =============================================================
QS read of a word with writes in the buffer    each field group from the youngest buffered write of it
QS read at the edge that writes the same word  each field group from the entry written at that edge
PK read while a PK write waits in its register the word or link from the waiting write
PK read at the edge that writes the same word  the word or link from the PK write of that edge
membership read while a write waits            the waiting write's value
QS read of a queue whose state an engine holds no read needed: the engine is the owner, deposits go to it
link write to an engine's head                 the engine's copy of the link follows it
quantum write to an engine's head              the engine's copy of the quantum follows it
rotation of a two-queue list                   the written-back state of the old head is in the buffer when
                                               the next END reads it
removal leaving one queue                      the loaded head's link is set to itself, and QS takes it at
                                               the head's write-back
post in the cycle an engine forms              segment and left from the backlog before the post, the
                                               register from the backlog with the post
post picked up with a load                     the same: the first word is cut from the read backlog, and
                                               the engine's register takes the post as well
refund in the cycle an engine forms            no word is formed by that engine in that cycle
two second-stage updates of one list           impossible, one op a cycle commits
first-stage choice made on old state           checked again at the second stage, dropped if stale
============================================== =============================================================

Class modes
~~~~~~~~~~~

Each class of the bank is in one of five modes.

======== ======================================================= =================================================
Mode     Work                                                    Leaves for
======== ======================================================= =================================================
RUN      the engine serves, joins go to the active list          PARK on a flush
PARK     taken-back words parked or refunded, then the           DRAIN when the FIFO is empty, no taken-back word
         candidates refunded, the engine frozen                  is waiting and every flush has had its back end
DRAIN    RELEASE, then one DRAIN step a cycle from the head;     PARKED when the active list is empty; WALK when
         once XON, walk steps beside it                          a drain met by a resume reaches its end
PARKED   nothing; the active list is empty                       DRAIN if a join made the active list non-empty;
                                                                 on XON, WALK if the park list holds queues, else
                                                                 RUN
WALK     one WALK step a cycle, in park order; the engine idle   RUN after the last step; if a flush came, PARK
                                                                 when the class is XOFF then, else RUN once no
                                                                 back end is owed
======== ======================================================= =================================================

Every flush toggles the class's epoch and counts one back end owed. A flush in WALK is remembered and acted on when
the walk ends. The engine forms nothing in WALK, so such a flush has no word of the bank to take back. If the class
is XON again by the walk's end, the bank stays in WALK until the flush's back end has come and then runs, since a
park would drain and walk the whole list once more. An XOFF seen before that back end sends the class to PARK.
With every queue parked, a pause and resume that met the walk this way took the unmask time to about 380 cycles.
XON in PARK is acted on in DRAIN. A class that is XON in DRAIN, with no back end owed, walks its parked queues back
beside the drain (Port scheduler), and an XOFF stops that walk at once. Both rules read the level of ``xoff`` as
registered by the bank, not an event.
Bit ``c`` of ``resume_busy`` is high while class ``c`` is XON, is not in RUN and has something to resume: a queue on
its active or park list or in its engine, or a word out (formed and not yet granted, taken back or refunded), which
can still bring its queue back to be parked. A word that stands presented at the grant port is not counted, because
no pause takes it back, so the bank counts the words out as the round note does (Rounds), less its word standing in
the grant register and less a word whose presentation it sees in the same cycle. A class with none of these reports
nothing in any mode, so a resume that meets the class still in PARK or DRAIN with nothing to park, or with its only
word out standing presented, gives an unmask time of 0 (design review, T-17).

The engine does not serve during a walk, and the walk writes one link a step, so the active list is not circular
until the last step writes the closing link. A post to an IDLE queue of a class that is not in RUN goes to the park
list's tail, where the running walk reaches it.

Take-back and refunds
~~~~~~~~~~~~~~~~~~~~~

At a flush the class stops forming. A taken-back word is parked when its queue has no WORD_HELD and its configured
class is the word's class: the word goes into PK and WORD_HELD is set. Otherwise the word is refunded. The
candidates are younger than every word in flight, so they are refunded after them, one REFUND op each, once the
class's back end has come and the take-back buffer is empty. Their bytes return to backlog and deficit of the
queue's owner. Three kinds of candidate are parked instead, as a taken-back word would be, when they are the first
returned word of their queue: a fetched parked word, the first word of a refilled queue and the first word of an
IDLE queue (all below). The arbiter returns its words oldest first and the FIFO gives its candidates oldest first,
so the bank commits the returned words of a pause in the order of their age, and the rules below rely on that order.
When the refunds committed at the flush, a refunded queue could rejoin ahead of older taken-back words, become the
first queue held aside, and the walk entered the list at it (design_review case refund_entry_order). The drain waits
for the back end anyway, so the refunds add only their own op cycles to the park.

A returned word whose queue is IDLE belongs to a queue that a removal took off its list while the word was still
out. The queue joins the active list (below) with the deficit that the removal left in its PK word, plus the
word's bytes for a refund, and the undo bits then apply as on a queue that had stayed on its list. A refund joins
with the bytes as backlog and a parked word with no backlog. The first returned word of an IDLE queue is parked
also when it is a candidate, which gives the same segments and deficit as a refund would for a queue that only
emptied. BACK and REFUND read PK at their queue for this,
beside the QS read. With a join at the quantum instead, a queue emptied by a two-segment visit whose last word was
taken back gained about one quantum at each pause, and the testbench's design_review run broke the DWRR bound at
the fourth (case emptied_return).

A post that joins such a queue before its word comes back joins with the quantum, as the interface specification's
post table asks for an IDLE queue. The queue is then a refilled queue, and its first returned word puts back the
deficit that the removal left (below), so the queue ends with the same deficit in either order. This keeps more
than the interface specification's Enqueue section gives a post that meets the take-back, where that deficit is
lost, and it follows the Pause section, by which a pause leaves every queue where its last granted word left it.
Because the arbiter returns words oldest first, the parked word is the queue's oldest word that was not granted,
and every later one has gone back into the backlog. A queue whose class was changed while it had backlog gets its
word refunded, which keeps its segments in order.

A queue with WORD_HELD forms no word until the FETCH at its next visit has put the parked word into the FIFO, so
nothing behind a parked word is granted before it.

The words that a bank formed after its last granted word of the class rotated the list past their queues, and the
returns give back their bytes and rounds but not the rotation. The returned words name their queues in the order in
which the list served them from where it stood, so that order is the order of the list after the resume. The first
returned word of each queue marks the queue in its PK word, beside the parked word or the record it writes anyway,
with the queue of the class's previous first returned word. The bank keeps, for each class, the first and the last
queue so marked. A word whose queue is already marked is a later word of that queue. It is refunded and places
nothing. Whether a queue stayed on its list, left it with a word that came back or was refilled by a post since,
and whichever list holds it, the mark places it, so no rule tells these queues apart:

* A returned word whose queue is IDLE joins the active list's tail, as a post does, and is marked.
* A returned word whose queue is on a list, or held by an engine, marks it where it stands.
* A returned word that finds the active list empty starts the list, and the list keeps its round (Rounds).

The drain parks the list from its head as before. The walk links every marked queue behind the queue marked before
it, read from the queue's PK word, and the first marked queue that it meets in park order splits the others. The
unmarked queues walked before that split keep their order, and the last of them is linked to the first marked
queue. The unmarked queues walked after the split follow the last marked queue in park order. The last step's
closing link goes from the last of these (or from the last marked queue when none follows the split) to the first
queue walked, or to the first marked queue when none was walked before the split. The list is entered at the first
marked queue, with the last unmarked queue walked before the split as the tail. The circle is therefore the marked
queues in the order of their oldest returned words, then the queues that the list had not yet served since its last
granted word and the queues that joined meanwhile, in park order from the split. No step writes more than two links.
Without an entry where the list stood, a bank with several queues of the class served the queues that the list had
been rotated past once more in the round in which they had already been served, and the testbench's every_queue
run with two more one-segment queues in bank 1 broke the DWRR bound by the fifth pause (the testbench record of run
03, seventh pass). A queue's words out are all of the class of the list that it is on or last left (Class changes),
so a returned word marks its queue in the word's class whatever class QS holds.
A marked step also writes the queue's PK size group back with its parked word and the mark cleared, so no mark
outlives the walk. The initialization after a core reset clears the marks with the records.

The marked queues are the last that the drain moves, since the list was rotated past them, except a head whose visit
was in progress at the pause. Its first returned word notes it, and the RELEASE that writes it back at the start of
the drain makes it the tail, so the drain parks it last. The steps beside the drain (Walk beside the drain) then walk
nearly the whole list.

This rule replaces the kept queue, the queues held aside and the queues moved by the walk of earlier forms, each of
which placed one queue in a special way, so that a run of refilled queues, or of emptied ones whose later words came
back between them, lost its order. In design_review case aside_follows_first the younger queues had joined the run
of queues held aside (design review, T-10), and a refilled queue, which stands on a list where its refill put it,
set the reopened queue with its removing word, so the walk entered the circle where the post had put it and the
queues rotated past it since were served a round late (T-20). With the marks the pause model's checks of one, two
and three refilled queues find no error, and the form before them serves a queue twice in one round in the limits
of the check of two (model-checking section of the design plan).

A post can refill a queue after the word that emptied it was formed and before that word comes back. It either
joins the IDLE queue after the removal or reaches the head before its END, which then rotates the queue with its
quantum alone. The removal and that rotation both write the visit end's record into the queue's PK word: the
deficit that a rotation would have left, the class and the stamp of the emptying word (Class changes). The words of
the refill are charged from the quantum that the join gave. When the first returned word of a queue in a pause
finds the queue on a list or held by an engine, the bank checks the record that BACK or REFUND reads anyway. The
queue is a refilled queue whose emptying word comes back when the record is valid, names the
word's class, and its stamp lies ahead of the class's granted count by more than the class's words that stand
presented or are being presented in the bank and by less than 16. The first returned word then adds the record's
deficit less the quantum to the queue's deficit. That takes the join's quantum out and puts back what the visit
left, and the undo bits of the returned words take out the visit ends after it. The word is also kept as the
parked word when it is a candidate, from the size field that the candidate FIFO holds, because a refund would
merge the refill into the segments of the emptying word's backlog, which the deficit left by the word need not
cover. The last word of a backlog that finds its queue on a list is kept in the same way when it is the queue's
first returned word, even with no live record. Later words are refunded as for any queue. Once every word is
back, the queue has the deficit and backlog that it had after its first returned word, as if it had stayed on its
list, and its mark places it where the list stood. A refill post and the returned word are ops of their own, so
the one that commits first decides: a post first puts the queue on a list and the word finds it refilled, and a
word first rejoins the IDLE queue with its parked word and the record's deficit, to which the post then adds its
bytes. A queue whose class was changed since is refunded, which keeps its segments in order, and it gets the
record's deficit back all the same.

The words of the refill can empty the queue again before the pause. The second removal then writes its own
record over the first, and the first returned word finds the queue IDLE. It is parked there (above), so the refill's
bytes go back into the backlog behind it. Before this, every word of such a queue was refunded into one backlog, the
queue came back with a segment that merged the emptying word's bytes with the refill, and its deficit did not
cover that segment, so its visit after the resume gave no word and the next queue was served first. In the
testbench case refilled_words_in_bank (queue 211 of bank 1 in class 1, quantum 4,096, posted 11,949 bytes and
refilled with 1,189) this failed the trials with the pause 16, 28 and 40 edges after the queue's first word. The
deficit comes from the second record, which lacks what the first emptying word left before its visit end, so the
queue ends below the deficit that the rule asks for by that amount, and at zero when the sum is negative. For queue
211 the sum is -339 bytes, which the load takes as zero, and zero is also the deficit that the rule asks for there.

The record holds the last visit end only. A queue emptied and refilled twice while words of both backlogs are out
gets back what its last visit end left and loses what the earlier one left, so its deficit can end below the one
the rule asks for. The correction uses the quantum at the return, so a quantum written between the refill and the
return moves the deficit by the difference.

A post can also end a visit after a word that did not end it. The word leaves a deficit that covers the rest of
the backlog, a post then makes the next segment larger than that deficit, and the engine ends the visit with no
word. The END adds the quantum, but no returned word carries that visit end in its undo bits. Before this, a pause
that took back the visit's words gave back their bytes and kept the quantum, so the queue came out one quantum
ahead. In the testbench case parked_word_refunded with ``+refund_seed=4``, queue 212 of bank 2 (quantum 16,128)
formed four words from 17,664 bytes, a post ended the visit with 1,280 bytes left, and the END wrote 17,408 to QS.
The pause refunded the four words to a sum of 33,792, which the load took as zero, so 212's next visit gave no word
and queue 219 was served twice in a row. Seed 2 reached a sum of 34,560 in the same way. With seed 9 a sum of
20,992 stayed in range and gave 212 a visit of 20,480 bytes. That sum was not traced to its visit end, and the case
passes with seed 9 once the record below is kept.

Such an END therefore writes a record into the queue's PK word when a word of the class is out, as a removal does,
with the class, the stamp of the visit's last word and a deficit of zero. The first returned word of the queue then
finds a live record on a listed queue, as a refilled queue's word does, and adds the record's deficit less the
quantum, which takes the quantum out, and it is kept as the parked word. Each engine has a flag, set when a word
or a FETCH leaves its visit open and cleared by a word that ends the visit, by the LOAD and by the END, so a visit
that formed no word writes no record. The record replaces the one before it. A refilled queue whose later visit a
post ends while its emptying word is still out loses the refill's correction, and a queue with two such visits
whose words are both out keeps one quantum.

A fetched parked word that comes back is parked again. It is the oldest word of its queue that was not granted, so
it is always the queue's first returned word, and its candidate FIFO entry marks it as fetched, so a REFUND parks
it as a BACK op does. The fetch did not charge it, so parking it again leaves the deficit as the fetch found it.
When its queue's class was changed meanwhile it is refunded, and a REFUND then returns its bytes to the backlog
alone. A BACK op cannot tell a fetched word from a formed one, so a fetched word that comes back from the output
stage to a queue whose class was changed adds its bytes to the deficit too, one segment of extra credit at most for
each class write.

A word that comes back also undoes what its forming did beyond its bytes, so that after the resume the list is
served as if the word had never been formed. Each candidate carries three undo bits, and they travel with the word
through the pick, the output stage and ``back_*``.

=========== ========================================== ===========================================================
Bit         Set when the word was formed and           Undone when the word comes back
=========== ========================================== ===========================================================
ended       its visit ended with it                    the queue's quantum is taken from its deficit, or, if the
                                                       visit's END is still pending in the engine, the END is
                                                       dropped
owed        it carried a round end that was owed       the list's round steps back and the end is owed again
closed      it closed the round as ``round_end``'s     the list's round steps back, and for the oldest such word
            last word                                  of the pause ``round_end`` is set back to its queue
=========== ========================================== ===========================================================

Words come back oldest first, so a visit end's quantum is often taken back before the bytes of the younger words of
the same queue are returned. Every return to a head held in the engine of a class that is not in RUN, and every
return to a queue whose state is in QS, therefore sums its bytes and quantum modulo 2^16, and the total is exact
once the last word is back, whatever the order. The total is then a deficit that the queue had in RUN: the one that
its first returned word left before that word's visit end when the word is parked, or the one that the word was
formed from when it is refunded. Formation never takes a deficit below zero, and a visit end adds the quantum to
less than the next segment, so that deficit lies between 0 and the quantum plus 4,095 bytes (20,415 at most), inside
the 15 bits that the write-back and the load take as positive. The total leaves that range only through what the
undo bits and the record do not see: a quantum changed while words were out, a queue emptied and refilled twice
while its words were out, a record replaced while its word was out, and a fetched word refunded by a BACK op
(above). The engine is frozen until the write-back at the start of the drain, and that write-back stores zero for a
total that is still negative (bit 15 set). A queue in QS keeps it until it is loaded, and the load takes it as zero.
With a saturating subtraction in the engine a queue of quantum 16,320 came out of a pause in the testbench's limits
run with up to 5,568 bytes of extra credit, and the DWRR spread grew by about a third of a quantum with every pause.
With a saturating subtraction for queues in QS, design_review case pause_deficit_returns failed ``visit_deficit`` in
3 of its 10 trials with no seed on the RTL of 7626050 (``tb/run.sh design_review``), a queue of quantum 11,200 bytes
keeping credit from every pause that took back words of two of its visits. The round step is made on the word's
class. The engine write-back at the start of the drain also steps the round back when the engine still holds a
closing word's pending END, since that END closes the round again after the resume.

Class changes
~~~~~~~~~~~~~

A register write can give a queue a new class while words of its old class are out, in the candidate FIFO, the
output stage or the take-back path. If the queue then joined the new class's list from idle, a word of the new class
could be granted ahead of the old words, because ETS serves the two classes apart (design_review case
class_change_out). Every removal therefore leaves a record in the queue's PK word beside the deficit: the class of
the list that the queue left, a stamp that places the queue's last word among the words of that class, and a valid
bit. A join from idle takes the recorded class while that word is out, and the class in QS once it has been granted.
Each queue has its own record, so any number of removals and class writes can come while words are out. The
rotation of a head that a post refilled after its last word writes the same record, for the take-back of that word
(Take-back and refunds). The queue stays listed, so no join reads it.

The bank counts, for each class, the words out and the words granted modulo 2^21. A formed word and a fetched parked
word add one to the words out, and a grant of the bank's word (``taken_*``, two edges after the grant), a BACK op and
a REFUND op take one from it. A grant also adds one to the granted count. The grant port takes the words of one class
and bank in the order in which they were formed, and a word that a pause takes back or refunds is never granted. It
comes back as a parked word or as backlog, and is formed again as a new word. The engine forms nothing between a
visit's last word and its END, so at a removal every word of the class that is out is granted ahead of the queue's
last word, or is that word. The stamp is the granted count plus the words out, the count that the grant of the last
word reaches. The word is still out exactly while the granted count is below the stamp, that is while the stamp less
the granted count, modulo 2^21, is not zero and at most the words out. A pause changes the words out but not the
granted count, so a last word that stands presented at the grant port while younger words of its class are taken back
stays out until it is taken. A pause that takes back a word older than the last word takes back the last word too,
and the queue then joins its own class with it. A removal writes the valid bit only when the visit formed a word
and a word of the class is still out. A visit that formed none, such as that of a queue walked back with no backlog
left, follows a last word that was granted before the pause or stands presented at the grant port. With no word of
the class out, the last word was granted before the removal.

An IDLE queue whose record is live and names another class than QS is pending, and its membership's held bit,
which an IDLE queue uses for nothing else, marks it. A queue becomes pending at the removal of an engine's head
whose QS class is not the engine's class (the engine's moved bit, set at the load and by a register write to the
head), and at a register write to an IDLE queue, which reads the record with its PK read for this and sets or clears
the mark. A post to a queue that is not pending joins the class in QS. A post to a pending queue is first issued as
a PEEK op in the post's row, which reads the record, leaves the post in the enqueue buffer and puts into the peek
registers whether the record's last word is out. The post follows in the next cycle and joins the recorded class
while that word is out, and the class in QS once it is not. The first stage cannot read the membership, so the bank
counts its pending queues, and every post is peeked while the count is not zero.

A register write or a removal that marks a queue also fills the peek registers, for a post to that queue that passed
the first stage in the same cycle. Every membership write to the queue in the peek registers clears them, so a live
result in them is always of an IDLE queue, and the join's class select takes it from flops. A returned word is one
of its queue's words out, so it takes its own class, and a queue that it finds IDLE joins that class without the
record.

A register write does not wait for the words out. ``grant_ready`` can stay low for any time, and the register
response time of the interface specification is bounded. The core reset clears the counts and the marks. PK is not
reset, so the initialization after the reset clears the valid bit of every queue's record beside the QS clear.

The window test above is exact only while the class's grants in the bank after the last word stay below 2^21
less the class's words out, so for 2,097,121 grants at least (31 words out at most). Later the record would read as
out again. The bank therefore scrubs its records. A pointer names one of its queues, and a SCRUB op reads that
queue's PK word. When the queue holds no parked word and its record is valid and spent, that is when the granted
count has reached the stamp (the stamp less the count is zero, or more than the 31 words that a class can have
out), the op writes a zero into the record's valid bit alone, through the PK write registers and their forwarding,
and the pointer then moves to the next queue. The records of listed queues are scrubbed as well, because the first
returned word of a refilled queue reads its record (Take-back and refunds). A SCRUB takes a cycle in which the first stage has no other op once
the pointer has stood for 64 cycles, and row 2a once it has stood for 8,192 cycles (Priorities). One SCRUB is in
flight at a time. An aged SCRUB keeps the walk step beside the drain off the PK read, and a SCRUB of row 11 whose read
the walk step takes writes nothing and leaves the pointer where it was.

An aged SCRUB is issued within eight cycles, because row 1 never wins two cycles in a row, row 1a is taken again
only after an op of another kind than END, and the aged register request of row 2 takes one cycle. The pointer therefore
moves at least once in 8,200 cycles, and the record of every queue is read at least once in 128 x 8,200 =
1,049,600 cycles. The class gets one grant a cycle at most in the bank, so a record whose last word has been granted
is cleared within 1,049,600 grants of that word, well inside the 2,097,121 for which the window test is exact.

A SCRUB clears only a spent record, which no test reads as out or as a refill's, and which cannot read so again
before the count wraps, since once the granted count has reached the stamp it only moves further from it. The SCRUB reads the record through the same forwarding as every PK read, so it sees the
write of every earlier op. The second stage holds one op a cycle, so the write of every later op, such as a removal
that writes a new record, reaches PK after the SCRUB's write and replaces it.

The scrub and the wider stamp take 142 flops a bank: the pointer (7 bits) and the cycles it has stood (13 bits), the
twelve upper bits of the eight granted counts and of the data of both PK write registers, and the valid-bit write
flag of both registers.

While a bank has a pending queue, every post to the bank takes two cycles of the first stage, and the bank's rate of
one post in four cycles is not assured. A queue stays pending until its next post or register write.

Rounds
~~~~~~

Each list has a round number (3 bits), the queue that ends the round (``round_end``) and a flag that a round end is
owed. A list that becomes non-empty by a join to a class with no queue on its active or park list has the joining
queue as ``round_end``, and takes the broadcast current round when the class has no candidate left in the bank.
A post to a list whose one queue is an engine's head with no backlog left, waiting for the END that removes it, sets
the list's round the same way, whether the post joins behind that queue or refills it, because the interface
specification has that queue off its list already. Such a list otherwise kept its round while the idle class stepped
every 16 cycles, four steps put it out of the window, and the END that then loaded the joining queue formed nothing
(Single-bank rates).
A returned word that starts the list keeps the list's round instead, because the list's round is the one that the
returned words left, and the word's undo steps it back as on a list that kept its queues. With the broadcast round,
the refund of a queue's last word that started the list after the arbiter had stepped the class round back for an
older taken-back word took that round, each older word stepped it back once more, and the list resumed two or
three rounds behind the class round (design_review case fresh_list_refund, the pause model's last_words_out). A
list whose last queue left while its words were still candidates keeps its round instead, because those words hold
its rounds up to it, and a queue that empties and rejoins at once would otherwise be served twice in them. A list
keeps its round, ``round_end`` and owed flag through the drain, the park and the walk. Its round is then the round
of the oldest word that came back, and the arbiter holds the class's round meanwhile, so the list returns to the
place in the class's round that it left.

A post that starts a list with no candidate left cannot tell from the list whether the words that emptied it were
granted, for which the broadcast round is right, or are still in the output stage, where a pause takes them back and
the list's own round is right. The post takes the broadcast round. When the list's own round differs from it and
words of the class that a pause can still take back are out, the bank notes the class, the distance between the two
rounds and the number of those words. With no candidate left they are the class's picked words that are not yet in
the grant register: its words out less the bank's word that stands in the grant register, and less a word whose
presentation the bank sees in the same cycle. Each of them that is presented or comes back counts the note down,
and the note is dropped at zero. The first returned word of the class adds the distance back to the list's round
when it is a taken-back word whose queue is IDLE and the note is still live, because the returns come oldest first
and only the words counted left the list before the post. Its undo bits and those of the words after it then leave
the list at its own round less their steps. Any returned word of the class drops the note. Without the note,
design_review case post_starts_list resumed its list one or two rounds off in eight of 16 trials, and the visits
that followed broke the class round from edge 2229 and the DWRR bound by 5 quanta (design review, T-8).

The first form of the note was taken whenever the two rounds differed and was dropped after nine picks, the words
that the grant register and the output FIFO hold. An empty list keeps its round while the idle class steps, so the
note was also taken at a post with no word out, and a word formed after the post, or after the words out at the
post had been granted, could give the distance back. In the pause model a queue was then served twice in one round
or skipped one (design review, T-19). The count needs no window of picks.

The output stage reports each word that enters the grant register one edge later (``presented_*``), and the bank
registers the notice, so it sees a presentation two edges after the load and at least one edge before the word's
``taken_*`` notice. The bank keeps its own word in the grant register (``standing`` and its class) from the one
notice to the other. A word loaded at the edge at which the word before it is taken is seen in the cycle in which
that word's take is seen, so the bank never has two words standing. A pause blocks its class at the grant register
before the first word of it is taken back, so the bank sees every presentation of the class before the BACK op of a
younger word. The bank keeps one note, so a post that starts a list of another class while words of that class are
out replaces it, and the class of the earlier note can then resume its list off its own round.

The bank raises the class's bit of ``round_hold`` from the list's return to RUN until it has formed its first word,
while its FIFO is empty. After a pause in which a word of a queue that stayed on the list was taken back, a first
word that closes the round keeps the hold, with words in the FIFO or not, until the next word is formed. The next
word can then be the parked word of another queue, which waits for its LOAD and FETCH, and without the longer hold
the class advanced while the list had no credit of the new round in. The list fell a round behind and its queues
lost a visit against the other banks (design_review case late_removal_back). The longer hold is not used after other
pauses, because it also holds the list's own next round, and in bank_rates it left bank 0 alone two cycles without a
grant.

A word carries ``last`` when a round end is owed, or when its queue is ``round_end`` and the word ends its visit.
The round number advances with each ``last`` word. A round end is owed when ``round_end``'s visit ends without such
a word: a visit ended by a post between two words, a visit with no word, or a last word that paid an older owed
end. The owed ``last`` rides on the next word of the list. This keeps every round that the arbiter has seen non-last
words of closed by a ``last`` word, so the arbiter's round can always advance. When ``round_end``'s visit ends,
``round_end`` moves to the list's tail after the rotation or removal.

A removal therefore moves ``round_end`` to the queue ahead. When the closing word of the removed queue comes back,
the queue rejoins and ``round_end`` must be that queue again, or the round that the word closes again on the
resume is closed one queue early and the queues ahead get a second visit in it. The oldest closing word that
comes back in a pause sets ``round_end`` to its queue. Younger closing words do not, because the oldest word
gives the state that the pause returns to. A flush that meets the class in RUN clears the record of this.

The bank reports the class in ``queues_listed`` while its list is in RUN and has its round inside the window.
From each advance of the class round the arbiter counts such a bank as one that has not finished the round until
a credit of the class is in its store (Grant arbiter, Class rounds), so the round does not move on while the bank
forms the first word of a round after its last word of the one before. A list whose one queue has no backlog left
and only waits for the END that removes it is still reported, so at an advance it holds the class round until
that END, which can wait behind posts (Single-bank rates). The specification has that queue off its list, so the
hold is stricter than the round rule and can only cost grant cycles. Forms of the report that leave such lists
out synthesized to 1,080 to 2,885 more cells than this one (the testbench record of run 03), and no run of the
testbench showed the hold.

Words are formed only for rounds 0 to 2 ahead of the registered ``round_current``, or behind it. A round that would
start behind the broadcast current round starts at the current round.

Reset, initialization and register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset clears membership, list and engine valid bits, modes, epochs, counters and buffer pointers. Data flops
(candidate words, engine fields, list pointers, buffer entries) have no reset. After reset the bank writes zero
state and link into all 128 QS words, one a cycle with the config group masked out, while ``init_busy`` is high.
PK needs no clear, since membership says which PK words hold anything.

A register request is taken once per rise of ``config_valid``: the bank serves it, pulses ``config_done`` and takes
no new request until ``config_valid`` has been low. A read returns the quantum and class as forwarded, so it sees
an earlier write of the same queue.

Single-bank rates
~~~~~~~~~~~~~~~~~

With one segment a visit, each word ends its visit. The word of head ``H`` is formed at edge ``t`` and its END,
predicted, reads the next head ``N`` at ``t``. The second stage loads ``N`` and forms its word at ``t + 1``, and in
the same cycle issues the END that follows a loaded head, which reads ``N``'s successor at ``t + 1`` and forms its
word at ``t + 2``. A word is formed every cycle, and every visit end costs one QS read and one QS write (the
write-back of a rotation or the tail link of a removal), which the ports carry at one a cycle.

With two or more segments a visit, the END of each visit is predicted with the visit's last word and the next
head's first word follows in the next cycle, so again a word is formed every cycle. The speculative END after a
load finds these visits still going and costs a port cycle, not a word. Since the candidate FIFO has four entries
and a word waits three cycles between forming and the pop at the earliest (credit to the arbiter's store at
``t + 1``, pick at ``t + 2``, pop at ``t + 3``), four entries keep one pick a cycle going.

Posts, refunds, walks and register requests take port cycles from visit ends. Row 1 of the priorities keeps one
visit end in every two cycles, which holds the specification's floor of one word in every two cycles on average
while they run.

Posts that join idle queues set a limit of their own. A join to a list whose one queue is held in its engine with
no backlog left is one QS write, and the END that removes that queue and loads the joining one writes none. Such a
word therefore costs two op cycles (ENQUEUE and END) and one write. When the join wrote the old tail's link and the
removal the new tail's, it cost three writes, and a bank whose words all came from such joins formed at most one
word in three cycles. A join to an empty list is also one write, but the ENQUEUE, the LOAD and the END that
removes the queue after it take three op cycles. The floor therefore still needs queues already on the lists
beside the joins.

Lists that run dry set two more conditions, which design_review case lone_bank_mixed reaches (the testbench record
of run 03, idle pairs of a bank alone). A list whose last queue has no backlog left waits for the END that removes
it, which comes after the posts, while visit ends of other classes take rows 7 and 8. The arbiter steps the idle
class's round every 16 cycles meanwhile. A post to that list therefore takes the broadcast round (Rounds), or the
queue that joins behind the waiting one finds the list's round out of the window for up to 32 cycles, and the END
that loads it forms nothing. The END of a lone queue that a post refilled forms nothing at its second stage either,
so it gives way to an END that loads a head (Priorities). Each of the two cost the bank two cycles without a word
whenever an aged post took the following cycle.

A class whose list holds one queue closes a round with every visit and forms at most three rounds ahead of the class
round, which advances only as its words are granted. Such lists do wait for their round in lone_bank_mixed (class 3
of bank 2 at list round 4 against a seen round of 1, seed 1 on b841d45), but another class formed in those cycles,
so this limit left no idle pair in the traced runs.

Posts to the queues of a list that is being served mostly need no port cycle. With one-segment visits every cycle
loads a head, and a post to one of the list's queues waits in the buffer until its queue is loaded, at most as
many cycles as the list has queues, unless it ages first. An aged post whose queue is not loaded in time still
takes an ENQUEUE op. Without pickups, a bank whose posts all went to the four queues of its list took an aged post
every third cycle and formed two words in three cycles. A class whose other bank holds one queue needs four words
in five cycles from such a bank, because that bank gives one word a round, so one grant cycle in six was idle
while the intake drained (the testbench record of run 03, idle grant cycles while one bank fills).

The unmask bound follows from the share of the drain and the walk. A resume met by a drain walks beside it and
ends a few cycles after the drain, so the drain's share sets the time. With posts at the bank's limit and no visit
ends the drain takes two cycles in three, about 190 cycles for 126 queues. In the testbench's post_storm case the
resume comes in the middle of the drain of 126 queues with a visit end every other cycle, and the unmask time is
249 cycles. A class with marked queues walks the queues from the first of them on by WALK ops after the drain, and
held_aside_walk unmasks in 280 cycles and resume_under_posts in 196 (``tb/run.sh design_review`` on 2c5a1a2). For a
resume after the park has finished, WALK ops return the queues. A bank walks at most 128 queues.
Beside visit ends of other classes a walk step comes every other cycle, 256 cycles for the whole list, plus a few
cycles for the XON to reach the bank and for the mode change. Posts at the bank's limit as well leave the service
ops one cycle in four, since row 1 takes every other cycle and aged posts and service ops take turns in the rest.
A WALK op of a parked class, or a drain step of a resume that meets the drain, then comes every fourth cycle, about
500 cycles for 126 queues, which is over the unmask bound. The walk step beside the drain keeps up with the drain
in that case but cannot make the drain faster, because drain steps, visit ends and posts each need the QS read
port. Visit ends, posts and walk steps push one QS write each (two for a post to an idle queue), so at one visit
end and one walk step in two cycles the write port is full, and the write-buffer rule then slows the walk as well
as the visit ends.
In simulation of one bank and one class, 0.98 words a cycle were formed with one-segment visits and 0.99 with
four-segment visits.

Timing
~~~~~~

The list walk loop is the QS or PK read data, the forwarding multiplexers (select from flops) and the read address
multiplexer (select from flops), into the macro's address pins: 218 ps of clock to data plus 10% for the typical-
only view, the multiplexers and 50 ps of setup. Reads of membership, which need a 128-way decoder, take their
address from the second-stage register and not from this path. Row 1a changes only the selects of the first stage.
Its term is the OR of the service wants with a flop, and no read data input moves to a later place in the chain,
so the walk loop keeps its depth, and the select path gains about three gate levels that settle before the read
data.

The walk beside the drain adds no input to the QS read address. Its PK read address is the park head or, after a
step that commits, that step's park link, and a 2:1 multiplexer puts it after the first stage's index. The link
thus reaches the PK read address through two multiplexer levels, fewer than the WALK op's path through the first
stage, and the selects come from flops and compares of flops, which settle ahead of the read data. The join and
tail checks, which follow the membership read, gate only the commit. The
room count precomputes the room for each push count of the second-stage op from the buffer count and the step's
push, all flops, and the late push count only selects among them. A first form that added the step's push to the
late count, and chose the step from the first stage's wants, missed the synthesis estimate by 332 ps, and a form
that checked the op beside the step at the first stage missed it by 297 ps (the testbench record of run 03,
drain and walk beside visit ends, and the record of run 19). The PK forwarding compares take their index through
a 2:1 multiplexer selected by a flop. The second push of the write buffer and the list ends
of a class each gain a 2:1 multiplexer selected by the step's commit, which comes from flops, at the end of their
paths into registers.

The pickup adds no term to the read address. Its match (four 7-bit compares of buffer flops with the
second-stage index, ANDed with the load check) starts from flops and settles early, and it enters the first stage
only through the ENQUEUE rows and the room hold, beside the enqueue count. One path grows. The loaded head's
backlog register now takes the read backlog plus the post, less the first word's bytes, which puts a 29-bit adder
after the read data and its forwarding multiplexers, ahead of the subtraction that was there (the same add that a
held head has from registers). This path ends in the engine registers and is not a loop. The credit flop takes
the pickup through one OR beside the first stage's ENQUEUE choice. The buffer's shift
selects and clock-gate enables come from the pickup and the second-stage op, both flops. A first form that removed
the post on the first stage's ENQUEUE decision, which is as late as the predicted END, put the buffer entries
among the bank's longest register paths in the synthesis estimate.

The deficit kept for a removed queue adds no term to either read address. The removal's PK word write leaves the
second stage through the PK write register, and BACK and REFUND add two terms to the PK read enable, which is
decoded from the op beside the QS read enable. The PK word enters the second stage as the deficit of a join, one
2:1 select on the membership read ahead of the refund's adder, which ends in the write buffer, and as the removal's
record, whose check ends in flops (below).

The mark that stops the steps beside the drain is a bit of the PK read data, as the stop bit of an earlier form
was, and it enters the step's follow-up in the same place, so the walk loop keeps its depth. It also enters the
step's commit, which drives the list clock-gate enables and the second push. The marked step's link write takes
its address from the read data through one 2:1 select into the write buffer, and its PK write takes the read size
field into the PK write register. Neither is a loop.

The walk's links change only the address and data of its link writes and the head and tail that its last step
records, each through one or two 2:1 selects whose selects are the read mark and flops of the class. The read
address and the walk loop are unchanged. The refunds' wait for the back end is a flop term of the class want. The
round note adds a 3-bit add ahead of the second stage's round, whose select follows the membership read and the
holder compares.
With these rules and the deficit sums of Take-back and refunds, synthesis with 3 threads counts 148,221 cells in the
sign-off size check against 149,172 on 7626050, and its estimate meets the clock with 3.8 ps to spare against 4.0
ps, on the path from the second-stage index to a list's round. Without the round note the count was 147,750 and the
estimate missed the clock by 79 ps on the predicted END into the PK read address, a path the note does not touch,
so the estimate moves with the netlist's form here as well.

The form hold is an OR of flop terms gated by the second stage's load, and it clears the class wants beside the
flush. The END choice masks the inputs of its round robin with one OR over the classes, and the predicted END's
give-way is a term from flops. Synthesis of commit 50ecdaa counts 148,828 cells in the sign-off size check against
148,772 before, and its estimate meets the clock with 1 ps to spare against 4 ps before, on the formation loop.

The links that stay in the engine change no read address and no first-stage select. The join's second push and
the removal's push each gain a term at the end of their paths, from the compares that the join and the load
already make, and the write-backs take the engine's link copy into the link field of their push. Synthesis of
commit 0fb211d counts 149,178 cells in the sign-off size check against 148,828, and its estimate meets the clock
with 2.1 ps to spare against 0.6 ps, on the predicted END's path into the QS read address.

The age of the posts gates the matches of buffer entries 1 to 3 with a flop compare, beside their index compares,
so the pickup and the bytes it selects keep their depth. The resume busy bit of a class ORs the list flags, the
engine flag and the class's words out, all from flops, and ends in a flop. Synthesis with 3 threads
(``make synth PRQ_THREADS=3``, then ``signoff run signoff/prq.toml --only size``) of commit 236be20 counts 149,980
cells in the sign-off size check against 149,563 on b054618, 20 below the check's limit of 150,000, and its estimate
meets the clock with 2 ps to spare. By the same two commands, the same logic with the aged select after the OR of
the matches counted 150,560 (commit 8039caf), a copy of b054618 with the age rule alone counted 150,771, and one
with the resume busy rule alone counted 161,735 with the estimate
missing the clock by 154 ps on the path from the second-stage index to an engine's deficit. The count therefore
moves with the netlist's form by much more than the logic of either rule.

The removal records add no input to a QS read address and no term to the walk loop. A PEEK takes a post's row and
read address, and a register write's PK read keeps the walk step off through one more flop term of the PK wants.
The record's check (a select of the counts by the record's class, a 9-bit subtraction, a zero test and a compare)
follows the PK read data and ends in the peek registers and the membership write register. The join's class select
takes the peek registers through one compare of the second-stage index with a flop, beside the holders' compares, so
the late QS class still passes one 2:1 select, and a returned word's class is the op's class register. The granted counts
follow the taken notice, and a removal adds the selected words out to the selected granted count on its way to the
PK write register. Synthesis with 3 threads (``make synth PRQ_THREADS=3``, then
``signoff run signoff/prq.toml --only size``) of commits f452efe and 91e253e counts 148,917 cells in the sign-off
size check against 149,563 on b054618, and the estimate meets the clock with 0.3 ps to spare, on the path from an
engine's backlog to an engine's deficit. Forms synthesized the same way before it, none committed: a check of the record in
the class select of every post's join counted 145,524 cells and missed the clock by 211 ps, from the walk step's
valid bit through the PK forwarding into the write buffer. A class select that took the membership read missed it
by 121 ps, on the path from the second-stage index to an engine's deficit. Reading the mark of the post at the
head through a second 128-way membership port counted 150,084 cells, and keeping two pending queues by index beside
the count 150,099. The granted counts that replaced the formed counts add a small adder and a zero test to a bank,
and the ninth bit of the stamp eight flops. By ``make synth`` and ``signoff run signoff/prq.toml --only size``,
commit d408a86 counts 150,844 logic cells, and its estimate meets the clock with 3 ps to spare. Its form with an
8-bit stamp (commit 4330051) counted 151,634 with 1 ps to spare, against 149,445 on 05ad39a. Both are over the
check's limit of 150,000, by far more than the logic that they add.

The refill check adds no input to a read address and no term to the walk loop. It compares the record in the PK
read data with the granted count and the standing word, beside the record's check of a PEEK, and its credit (the
quantum taken from the record's deficit) is added to the refund's bytes ahead of the one deficit sum of BACK and
REFUND, which ends in the write buffer and the engine's deficit register. The rotation of a refilled head adds the
quantum to the deficit in every END and selects the quantum alone after the adder, so a removal and that rotation
write the same PK word from the same adder. The fetched bit and the whole size field of a REFUND's candidate pass the
first stage's candidate select beside its index. Synthesis with 3 threads (``make synth PRQ_THREADS=3``, then
``signoff run signoff/prq.toml --only size``) counts 149,186 cells in the sign-off size check against 145,791 on
48acda2, with 231 more registers, and its estimate meets the clock with 1 ps to spare against 4 ps, on the path from
a list's round to the second stage's size field. A first form with a separate adder for the credit in the engine
and in the QS sum, and with the removal and the rotation writing the PK word from two branches, counted 150,270
cells and failed the check's limit of 150,000.

The merge of the record scrub with the take-back of refilled queues (0efe044) counts 152,781 cells in the sign-off
size check, over its limit, and the record tests, the deficit sums with a quantum and the count selects were then
rewritten with the same function. Every register and its next state are kept. A stamp that is still ahead of the
granted count is at most 31 ahead, so the live test, the spent test of a SCRUB and the refill check read only the
low five bits of the stamp less the count and a zero test of the upper sixteen. The low bits come from a 5-bit
subtraction. The upper bits of the difference are zero exactly when each bit of the stamp XOR the count equals the
borrow from the bit below, so the zero test is built without a borrow chain. The granted count and the words out of
the record's class are selected by AND and OR of the decoded class, which synthesis otherwise builds as a shifter.
A quantum in bytes has its low six bits zero, so the sums with a quantum (the rotation, the rotation in place, the
refill's credit and the quantum undo) add or subtract on bits 15:6, and one subtraction gives both the modulo
difference of a parking engine and the difference floored at zero of a running one. One adder takes the deposit of
BACK and REFUND into the engine's deficit or into the QS word, because the engine's sum is used only while an
engine holds the queue and the QS sum only while none does. The END's removal test takes the words out from the
record's select, which an END makes by the op's class.

The equivalence checker proves the synthesized netlist equal to the RTL of 0efe044 and to the rewritten RTL, and
the testbench passes with the same figures. Each form was synthesized with 3 threads and counted by ``signoff run signoff/prq.toml --only
size``. The last form in the table is the one the design keeps, and its estimate meets the clock with 1 ps to spare, on the
path from an engine's backlog to the QS read enable.

=============================================================== ========= ================
Form                                                            Cells     Estimate slack
=============================================================== ========= ================
0efe044                                                         152,781   4 ps
stamp tests on the low five bits and a zero test                151,566   4 ps
and the quantum sums on bits 15:6                               151,605   0 ps
and one subtraction for the quantum undo, one saturating sum    150,741   1 ps
and the count selects by AND and OR                             148,377   -91 ps
and one adder for the deposit of the engine and of QS           148,615   1 ps
=============================================================== ========= ================

The form with the count selects and without the shared deposit adder missed the estimate on the path from an
engine's backlog to the QS read address, which none of the rewrites touches, so the estimate moves with the
netlist's form here as well. Two more rewrites raised the count and are not in the design. Eight granted counts
sharing one incrementer, since a bank takes one grant a cycle at most, counted 149,071 cells on top of the last
form, and a select of the picked engine's state by AND and OR of the one-hot pick counted 150,359 on top of that.
The park of the first candidate that comes back to an idle queue (Take-back and refunds), added after these rewrites
at 03c5cbb, brings the count to 149,250, and the estimate meets the clock with 3 ps to spare. The record of a visit
that a post ends after an open word (04330c4) brings it to 149,923, 77 under the limit, and the estimate meets the
clock with 0 ps to spare.

The round note's count is taken from flops in the cycle after the post, through a select by the noted class, and
the post's second stage adds only one bit selected by its class, beside the candidate count it already reads.
Synthesis with 3 threads, by the same two commands, of commit 3c685f3 counts 148,587 cells in the sign-off size
check against 148,372 on 9cb654a, and its estimate meets the clock with 2 ps to spare, on the formation loop (an
engine's head to its backlog). A first form that took the count through the post's class select in the second
stage counted 149,265 cells, and the synthesis report missed the clock by 168 ps on the path from the second-stage
index to an engine's deficit.

An END that loads no head was also tried ahead of the posts while a post is in the second stage, with the posted
queue as its read address, so that a post joining its list is loaded a cycle sooner. Beside the links above it
changed no figure of lone_bank_mixed run alone (the same idle runs at the same edges, no seed and seeds 1 and 2),
and it cost about 1,000 cells and missed the estimate by 3 ps, so it is not in the design (the testbench record of
run 03, writes of joins behind a lone head).

The rules for lists that run dry add no input to a read address and no term to the walk loop. The round that a post
gives a spent list is chosen per class from flops (the list's state, the seen round and the second-stage op kind)
ahead of the class multiplexer of the second stage, so the late class select meets no new level. The END give-way
and the paused class are flop terms in the class wants, and the room entry for two pushes loses a flop term.
Synthesis of commit a5f6b66 counts 149,870 cells in the sign-off size check against 149,682, and its estimate meets
the clock with 3 ps to spare against 2 ps. A first form of the spent-list round and the END give-way, with the round
chosen behind the class multiplexer and the give-way in the END choice, counted 151,066 cells.

The holds for a post in its second cycle and for a waiting service op add two flop terms to the hold, which the
late room count still gates last, and the service count is reset from the op in the second stage, so no select of
the first stage gains a level. Synthesis of commit 01c003b counts 149,304 cells in the sign-off size check against
149,682 on 324926e, and its estimate meets the clock with 0.01 ps to spare against 2 ps, on the PK read address. Both
figures move with the form of the expression rather than its function. The same rule with the count reset from the
first stage's op counted 147,760 cells and missed the clock by 99 ps, reset from the second stage with the hold's
terms in another order it counted 151,315 and met the clock by 1 ps, and with its terms as first written it counted
151,137 and met the clock by 5 ps (each synthesized with 8 threads). Merged with the rules for lists that run dry
(2d157bf), the count is 148,584 against 149,870 on 96a6fc6, and the estimate meets the clock with 0.7 ps to spare
against 3 ps, on the PK read address.

The longest paths of the bank, both at about one cycle by the synthesis estimate, are the formation loop (engine
registers, segment and flags, round robin, engine multiplexer, subtraction, back to the engine registers) and the
predicted END (engine registers, flags, round robin, first-stage priority, into the QS read address). The pick path
(pick register in the centre, across the strip, class select of the FIFO heads, queue number) ends in the word
register.

Bounds and checks
~~~~~~~~~~~~~~~~~

=========================================== ================================================================
Item                                        Bound
=========================================== ================================================================
take-back buffer, 8 entries                 at most 8 words of a pause are in the output stage. BACK comes
                                            first among the service ops, at one word in four cycles at least,
                                            and one in two without posts at the bank's limit
ends owed, 3 bits                           the arbiter issues no new flush for a class while it takes back
write buffer, 4 entries                     issue rule above
enqueue buffer, 4 entries                   the intake's credits
=========================================== ================================================================

The RTL asserts: no pick of an empty FIFO, no pick and refund of one FIFO in one cycle, no back end that is not
owed, no END of a visit that is not over, no overflow or underflow of any buffer, no underflow of a class's
count of words out, no round note over 15 words, no take of a word that the bank has not seen presented, and no
join of a post to a pending queue without a peek result of its own or one left at the last edge. The round note
bound and the take check fire on copies of the RTL of 0ba7c7b with the bound at one word and with the standing word
never set (``tb/run.sh post_starts_list``, at 1,004 ns and 793 ns of simulated time). The peek check fires on a copy
of the RTL of 91e253e whose posts are never peeked (design_review ``+case=class_change_two_removals``, at 1,052 ns in
bank 2).
