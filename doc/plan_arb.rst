Grant arbiter
-------------

The arbiter (``prq_arb``) sits in the centre slot between the banks and the south edge. It keeps a copy of every
bank's formed words as credits, picks one word a cycle, has the picked bank return it, and presents it on the grant
port. It also masks paused classes, flushes their credits and takes their unpresented words back to the banks.

============== ===================================================================================================
Module         Work
============== ===================================================================================================
prq_arb        stage A (mask, round and bank pick, class pick, updates), pick and return registers, flush control
prq_arb_credit credit store of one bank: four credits per class, epoch check, eligibility flags of each head
prq_arb_rotate round-robin picker, the lowest request above the last grant, else the lowest request
prq_arb_ets    byte deficits per class, refills, positive flags by refill level
prq_arb_output output FIFO, grant register, take-back register
============== ===================================================================================================

Pipeline
~~~~~~~~

The grant loop is stage A. Everything that feeds it is a register in the centre, and everything it sends to the
banks is registered, so the loop holds no wire along the strip. For a word picked at edge ``p``:

======== ========== ============================================= ==================================================
Edge     Where      Registers                                     Work
======== ========== ============================================= ==================================================
``c``    bank       ``credit_*``                                  the bank forms a candidate and raises its credit
``c+1``  centre     credit store, eligibility flags               the store takes the credit if its epoch is current
``p``    centre     ``pick_*``                                    stage A picks, at ``c+2`` at the earliest
``p+1``  bank       ``word_valid``, ``word_data``                 the picked bank pops its candidate
``p+2``  centre     grant register or output FIFO                 the word arrives; its class comes from the picks
``p+3``  centre     ETS deficit                                   the word's bytes are charged to its class
======== ========== ============================================= ==================================================

The centre keeps the picks of the last two edges (``pick_*``, then ``return_*``), so it knows the bank and class
of the arriving word without decoding it. The arriving word is selected from the banks' word registers by the
registered one-hot bank of the pick.

Between the banks and the centre a word is 32 bits: the queue's index in its bank, the class and a size field.
Every word but the last of a backlog is a full segment of 4,096 bytes, so the size field holds either the bytes of
a last word (with its top bit set) or the backlog left after a full segment. The centre keeps the bank beside each
word and forms the grant word of the interface specification only at the grant register, where the queue number
is the index times ``NUM_BANKS`` plus the bank. The ETS charge and refund decode the bytes from the size field.

Stage A
~~~~~~~

Stage A runs in one cycle from flops to flops:

#. Mask. A class is blocked while ``xoff`` is set, while a frame in the pause intake's P0 stage pauses it
   (``xoff_ahead``), while its flush waits, and while it takes words back.
#. Rounds. For each class the eligible banks of the current round and of the next round are found from the
   eligibility flags of the store heads. The class advances its round when no bank is eligible and no bank is
   mid, that is, has queues left in the round and no credit of it in the store (see Class rounds).
#. Bank pick. For each class in parallel, two round-robin pickers choose a bank among the eligible banks of the
   current round and of the next one, and the advance flag selects between them.
#. Class pick. Seven round-robin pickers, one for each level of ETS, choose among the ready classes in parallel,
   and the lowest level with a ready class wins (see ETS).
#. Updates. When the output stage has room for the word (see Pick room), the picked class's bank choice pops that
   bank's credit store, sets or clears its mid flag, moves the class's bank pointer and the class pointer, and loads
   the pick register. A refill is then recorded for the ETS deficits. Rounds advance whether a word is picked or
   not.

The bank picks of all classes are computed in parallel and selected by the class pick, so the loop's depth is that
of the class pick plus a one-hot selection. The eligibility of each head is computed ahead, in the store, for
both the popped and the kept head against the next round, so stage A starts from flops. The loop is about 16 gate
levels. In a synthesis estimate at the slow corner it takes some 540 ps of logic with LVT cells and some 720 ps
with RVT cells, against 1,250 ps less 40 ps of uncertainty and a 5% late derate.

Credits
~~~~~~~

Each bank has a credit store (``prq_arb_credit``) with four entries per class, which matches the bank's four
candidates per class. An entry holds the credit's round and its ``last`` bit. The head is entry 0, a pop shifts
the entries down, and the incoming credit fills the first free entry after the pop, so a full store can pop and
push at the same edge. A credit is taken only if ``credit_epoch`` equals the arbiter's epoch bit of its class, and
a flush of the class clears its entries and wins over a push at the same edge. The bank pops its candidate one
edge after the arbiter pops the credit, so the store never holds more credits than the bank has candidates.

Class rounds
~~~~~~~~~~~~

Each class has a current round ``round_current[c]`` of three bits, broadcast to the banks. A credit's round is
compared with it as a distance modulo 8:

======================== ===================================== ============================================
Distance (tag - current) Meaning                               Eligible
======================== ===================================== ============================================
0                        the current round                     now
1, 2                     rounds that the bank formed ahead     after one or two advances
5, 6, 7                  rounds that the class has passed      now
3, 4                     out of the banks' window              after three or four advances
======================== ===================================== ============================================

``mid[b][c]`` marks a bank that has not finished the class's current round while its store holds no credit of
the class. It is set when a credit without ``last`` is picked from bank ``b`` and cleared when one with ``last`` is
picked. At an advance it is also set for every bank that holds no credit of the class and reports the class in
``queues_listed``, because that bank has finished the old round and still has queues in the new one. Outside a
pick it is cleared once a credit of the class is in the store, whose eligibility flags then stand for the bank, or
once the bank no longer reports the class. The class advances its round in stage A when no bank holds an eligible
head and no bank is mid. The heads of the next round are then eligible in the same cycle, so a round change costs
no cycle: two banks holding one queue each, at one word a round, give a word every cycle.

A bank reports a class in ``queues_listed`` while the class's list is in RUN and the list's round lies inside the
window. The report is a bank register and reaches only the next state of the mid flags, beside the pop, so the grant
loop gains no gate level and the strip wire stays out of it. Without the flag set at the advance, a bank that had
given its last credit of one round and not yet raised its first of the next looked as if it had no queue left in the
round. In design_review case late_bank_eight the class round went on from 4 to 5 one edge after it had reached 4, at
the edge at which bank 1 raised its first credit of round 4, and bank 0 presented its word of round 5 while none of
bank 1's eight queues had been served in round 4. Bank 1's list then caught up from round 5 to round 7 and its
queues lost round 6 against the reference queue, and the worst DWRR spread of the case grew to 5.000 quanta, against
2.000 with the flag (the testbench record of run 03). Holding the round only while a credit of the class was on its
way did not cover a bank that was still forming that credit.

A list that lies one or two rounds ahead of the new class round, as one can after a pause, is also counted as mid
at an advance, although it has no queue in that round. It holds the next advance only until its first credit is
in the store. The report lags the list by one edge and the class round by two, so a list that joins at an advance
is not yet counted, and a list that empties holds the round for up to two cycles. A list that lies behind the
class round, as one that joins in the edge after an advance can, clears its bank's flag with the last credit of
its own round, so while its bank is the slower one it can stay a round behind the class round.

A class advances only while some bank holds a credit of it, or, when none does, after 16 cycles without a credit
or a hold and then once in 16 cycles. A class without
credits therefore keeps its round, a list that starts while the class is idle starts at the round that stage A
will see, and its first credits carry the current round. The step every 16 cycles brings a list whose round lies
three or four ahead back into the banks' window. Without it, a class whose only list was left that far behind
would never form a word.

A class does not advance while it is paused, waiting to flush or taking back, nor after its resume until no bank
reports the class's bit of ``resume_busy``. The banks' lists keep their rounds through the park and the walk, so a
round that moved meanwhile would let a bank that walks longer fall behind and lose a round at its catch-up. The hold
is the OR of ``xoff``, the two flush states and a register (``thaw``) that those states set and that is kept while
some bank reports the class in ``resume_busy`` or ``round_hold``, or while the class's ``xoff`` fell in the last
four cycles, because the banks report the walk a few cycles after ``xoff`` falls. The banks' bits are ORed per class
into a register before they reach ``thaw``. All of these are flops, and the hold enters the advance term beside the
mid flags. A class can still advance at the edge at which ``xoff`` rises, decided before the frame is seen. That
advance needs a real round end, and the round step below covers it. A bank raises the class's bit of ``round_hold``
while a list that came back to RUN has not formed its first word (and its round is inside the window, its FIFO is
empty and its class is XON). The hold keeps ``thaw`` set until that word's credit can reach the store. Without it
the class advanced while a list whose parked word was still being fetched had no credit in, and the list lost a
round at its catch-up (the testbench record of run 03).

Both holds are kept by class, because the rounds of a class depend on its own lists only. When they were one bit a
bank for all classes, a class whose walks had ended kept its round while another class walked in some bank, and once
its words of the current round were granted the grant port stood idle until that walk ended (design_review case
round_hold_banks).

A word taken back reopens the round it belongs to, so the class round steps back with it. The pick register, the
return register, the output FIFO and ``back_*`` carry the round of the credit that each word was picked on, and a
word of class ``c`` leaving through ``back_*`` with a round one to three behind ``round_current[c]`` sets the round
to it. A class does not advance while a word of it in the pick register, the return register or the output FIFO lies
three rounds behind its round. The rounds of the words there therefore lie at most three behind the current round
(the word in the grant register, which the hold does not cover, can lie four behind), so the oldest word that comes
back leaves the class at the oldest round that still has a word to grant, and the lists that the banks rebuild from
the returned words are at that round or up to four ahead of it. Without the step the arbiter could advance past a
round whose words were all taken back afterwards. The list that got its word of that round back then formed it
behind the class round, and the catch-up at its next word skipped the rounds between, so the queue lost a round at
each such pause (the testbench record of run 03, fourth pass). Without the hold, a stall of ``grant_ready`` let the
output FIFO fill with words of four rounds of a class whose two banks gave one word a round each, and the class
advanced past the oldest of them. That word came back four rounds behind, outside the step, and its bank resumed a
round behind the class round and gave two words in one round (design_review case fresh_list_refund, fifth pause).
The hold compares the round of each word with its class's round, from flops, and enters the advance term beside the
other holds. Each class selects the round of its chosen bank's head in parallel with the class pick, and the class
pick then selects it like the bank, so the pick register's round is no later than its bank. The step is made while
the class is held and its select comes from flops, which leaves the advance the last input of ``round_current``.

Within the eligible banks of a class, banks whose head credit is not ``last`` go first, by round robin from the bank
picked last for that class, and the others by the same round robin when none of those is eligible. A bank with many
queues in the round then drains its FIFO while it forms, and the banks that give one word a round fill its gaps.
When they were picked first instead, the busy bank's FIFO stood full for a few cycles of every round and its
round ended with idle grant cycles, as in the testbench's bank_rates run while bank 0 takes posts to idle queues.
The preference adds the ``last`` flags of the store heads, which are flops, to the request of each bank picker, so
it runs in parallel with the class pick.

Epochs, flush and take-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class is idle, waiting to flush, or taking back:

================== ========================================= ==================================================
State              Entered                                   Left
================== ========================================= ==================================================
idle               after reset, or when ``back_end`` is sent  at a rise of ``xoff[c]``
waiting to flush   at a rise of ``xoff[c]``                  when its flush is sent, one class a cycle (order
                                                             below)
taking back        when its flush is sent                    when ``back_end`` is sent
================== ========================================= ==================================================

Among the classes waiting to flush, those with a word in the output FIFO are flushed first, lowest first, and the
others after them. The FIFO's class flops give the order, and the word arriving from the return register is not
counted. The order is free, because the banks and the ends are kept apart by class, and this one lets the pick room
of a pause rely on a word coming back at the edge after the flush (see Pick room).

At the edge that sends ``flush_valid`` for class ``c`` the arbiter clears the class's credits in every bank and
its mid flags, toggles its epoch bit, and starts taking back. The flush leaves through the same register stage as
the picks, so a bank sees every pick made before it first. Credits that the bank formed before it saw the flush
carry the old epoch and are dropped.

While a class takes back, every word of it in the output FIFO or arriving from a bank is returned through
``back_*``, one a cycle, oldest first. ``back_end`` for the class is sent at the first edge at which no word of the
class is in the FIFO, arriving, or in the pick register, which is after its last ``back_*``. Several classes end
in order, lowest first. A rise of ``xoff[c]`` while the class still takes back sends no second flush: the banks
form no word of the class between its flush and its ``back_end``, so there is nothing to flush, and the banks
read ``xoff`` themselves to decide whether to resume.

After a core reset the arbiter's copy of ``xoff`` is clear, so every class whose pause timer restarts at 65,535 is
flushed once. The banks then answer a flush that finds nothing, and the arbiter sends ``back_end`` one cycle
later.

ETS
~~~

Each class has a byte deficit of 24 bits, two's complement. A word is charged at the edge after it arrives at the
output stage, and a word taken back is refunded at the edge after it leaves through ``back_*``. Both are one
cycle late to keep the word selection out of the deficit adders.

Stage A picks among the ready classes by levels. Level 0 holds the classes with a positive deficit. If none is
ready, the ready classes are refilled at the lowest level ``l`` of 1 to 6 at which one of them becomes positive,
by ``ETS_WEIGHT`` x 1,024 x 2^(l-1) bytes each (a weight of 0 counts as 1), and the pick is made at that level in
the same cycle. Level 6 takes every ready class. Each level rotates from the class picked last.

====== ================================ ===========================================================
Level  Refill of a ready class          Picked among
====== ================================ ===========================================================
0      none                             ready classes with a positive deficit
1 to 5 weight x 1,024 x 1, 2, 4, 8, 16  ready classes positive after that refill
6      weight x 32,768                  every ready class
====== ================================ ===========================================================

The flags of each level are registers. They are computed from the deficit registers, so they lag the deficits by
one cycle, and a class's bytes are charged three edges after its pick. A class is therefore picked on a positive
flag with at most four of its earlier words uncharged, and its deficit never falls below 1 - 5 x 4,096 =
-20,479 bytes, which is less than 20 units of 1,024. A refill of level 6 adds at least 32 units, so every ready
class is positive after it and a refill cycle never goes without a pick. A refill is added to the deficits at the
next edge, and the flags written at the refill edge already count it, exactly for level 0 and from below for the
other levels, so the next cycle does not refill again for the same shortfall.

Every refill adds amounts in the ratio of the weights to every ready class, so over a long interval the bytes of
two classes that stay ready follow the ratio of their weights. Taking the lowest useful level keeps the rounds
small, so the share stays close to the ratio over short intervals too. A class that is not ready gets no refill
and keeps its deficit while it waits.

Output stage
~~~~~~~~~~~~

The output stage (``prq_arb_output``) is an eight-entry FIFO in age order, the grant register and the take-back
register. An entry holds the 32-bit word, its undo bits, its round and the bank that formed it (42 bits). Entries leave from any
position and the rest close up, so at most two words leave in a cycle and the arriving word takes the first free
entry.

In each cycle:

* A word is presentable unless its class is blocked. The grant register takes the oldest presentable word when it
  is empty or its word is taken (``grant_valid`` and ``grant_ready``). The arriving word goes to it directly when
  no FIFO entry is presentable.
* A word is returnable while its class takes back. The oldest returnable word is loaded into ``back_*`` in every
  cycle, whatever ``grant_ready`` is. A presented word is never taken back.
* ``reserved`` counts the words picked and not yet out of the output stage. A word is out when it enters the
  grant register or ``back_*``, and ``leave`` (0 to 2) counts those of the last edge. A word that leaves is
  counted one cycle late from that register, so ``grant_ready`` reaches neither stage A nor the count. Stage A picks only while
  ``reserved`` less the take-back room is below 8, or in the first cycle of a pause that is sure to free a place
  (see Pick room).
* ``taken_valid``, ``taken_bank`` and ``taken_class`` name the bank and class of each word taken at the grant port,
  from a register one edge after the take, so that the banks can count their words out (Queue bank, Class changes).
* ``presented_valid`` is high in the cycle after the grant register loads a word, and ``presented_bank`` and
  ``presented_class`` are then read from the grant register, so that a bank can tell its words that a pause can
  still take back (Queue bank, Rounds).

``grant_ready`` goes straight to the grant register's enable and to the last selection of the FIFO close-up. The
FIFO first closes up around the word taken back, then around the word that the grant register may take, and only
this second step depends on ``grant_ready``. With ``grant_ready`` high, a word stays in the count for three cycles
(pick, return, arrival), so three of the eight places are in use at one grant a cycle. After a long stall the FIFO
and the grant register hold nine words, which covers the three cycles until a new pick arrives.

Pick room
~~~~~~~~~

A word picked at edge ``p`` takes its place in the output stage at ``p + 2``, and ``reserved`` as seen at ``p - 1``
counts the words that left up to ``p - 2``. A pick is therefore safe when the words that are sure to leave at edges
``p - 1`` to ``p + 2`` make room for it. Grants depend on ``grant_ready`` and are not counted, but take-back removes
one word a cycle whenever a word is returnable, so the output stage gives a lower bound on those departures. Counted
one cycle ahead, at edge ``e`` for the pick at ``e + 1``:

============================================ ============= =========================================================
Words of one class, in the FIFO or arriving  Sure to leave Why
============================================ ============= =========================================================
of a class taking back                       up to 4       returned at ``e`` to ``e + 3``
of the class whose flush is sent at ``e``    up to 3       returnable from ``e``, taken back at ``e + 1`` to
                                                           ``e + 3``, one of them possibly granted at ``e``
of the class whose flush follows at          up to 2       granted at ``e`` or ``e + 1``, or taken back at
``e + 1``                                                  ``e + 2`` and ``e + 3``
============================================ ============= =========================================================

The output stage counts the words of each class from its own flops, and the take-back and flush states then select
among the counts, so the room is that of the one class that gives the most. The class whose flush follows is
chosen in the flush order among the classes still waiting to flush and those that ``xoff_ahead`` names and that
are neither paused nor taking back. Here a word arriving from the return register counts as a word in the FIFO,
since it is there at the next edge, so the class counted is the class that is flushed or one whose words have all
been granted meanwhile. The room comes to the arbiter as flags of at least one to four words, which select among limits made
from ``reserved`` and ``leave`` alone. The flop ``space`` takes the limit for both outcomes of the pick of the same
cycle, so stage A reads one flop as before. The words counted as room belong to blocked classes, so the words of any
class that can still be picked stay at 8 or fewer, and the banks' take-back buffers keep their bound.

Without the room, a pause that found most of a full output stage holding words of the paused class while
``grant_ready`` rose left the grant register empty for a cycle, because the pick pipeline was refilled only as the
returned words were counted out (the testbench record of run 03, fourth pass).

The flop ``space`` learns of a frame one cycle after the frame reaches P0, which is one pick too late when the
stall has filled the FIFO. For a frame sampled at ``t``, a pick at ``t + 1`` arrives at ``t + 3``, and the grant
register needs it there once the words ahead of the paused ones have gone at ``t + 1`` and ``t + 2``. Stage A
therefore also picks in the cycle after ``t`` when all of these hold:

* ``reserved`` less ``leave`` is below 9.
* The frame pauses a class that is not paused yet, has a word in the FIFO and is not taking back.
* No flush waits past the one sent at this edge.

Under the flush order such a class, or another one with a word in the FIFO, is flushed at ``t + 2``. Its word is
either granted at ``t + 1`` or ``t + 2`` or taken back at ``t + 3``, which frees the place that the pick takes. If
every such word was granted at ``t + 1``, that grant freed the place. The frame may also name classes with no word
in the FIFO, which are flushed later. With the lowest class flushed first, a frame that named an empty class below
the one holding words delayed the take-back by a cycle, so this term had to require a word of every class named,
and a frame that named an empty class beside a full one left the grant register idle at ``t + 3``. The later picks count this one
through ``reserved`` as usual. The term is built from the P0 flops and the FIFO's class flops beside
``xoff_ahead``. It is applied to the pops, the pick register, the pointers and the refill, which all come after the
class choice, so the pick does not wait for it.

Pause to mask
~~~~~~~~~~~~~

Stage A and the output stage mask a paused class one cycle apart. Stage A takes ``xoff_ahead`` from the pause
intake, the classes that the frame held in P0 pauses at the next edge, so it stops picking the class one cycle
before ``xoff`` rises. The output stage masks with the arbiter's registered copy of ``xoff`` (``xoff_seen``), one
cycle after it rises, so the word picked in the cycle before the mask is still presented and the pause costs no
grant cycle. For a frame sampled into P0 at edge ``t``:

========= ============================================================================================
Edge      Event
========= ============================================================================================
``t``     P0 samples the frame; the pick register may still load a word of class ``c``
``t+1``   P1 sets ``xoff[c]``; stage A picks no word of ``c`` from here on
``t+2``   the word picked at ``t`` arrives and may be presented; the flush of ``c`` is sent
``t+3``   the grant register loads no word of ``c``
========= ============================================================================================

No word of the class is newly presented at ``t + 3`` or later while it stays paused, so ``pause_mask_cycles`` is
3 by construction, against the limit of 4 in the interface specification (section Pause). ``xoff_ahead`` is the
frame's load condition and a zero test of its time, both from P0 flops, and it enters stage A at the class mask
beside the eligibility flags, which take as many gate levels to reach it.

Clock gates and resets
~~~~~~~~~~~~~~~~~~~~~~

Every register of the arbiter is on ``core_clk`` and is reset synchronously by ``core_reset``, except data that no
control reads before writing it. Groups with a clear enable are clocked through ``prq_clock_gate``, with
``scan_en`` on its test enable, and the enable of a group with a reset includes ``core_reset``.

====================== ====================================== ================================================
Group                  Registers                              Enable
====================== ====================================== ================================================
credit store, per bank entries and valid bits                 a credit arrives, the bank holds a credit, flush
output FIFO            entry words and banks                  a word arrives or leaves
grant register         ``grant_data`` and its bank            the grant register loads
take-back register     ``back_bank``, ``back_data``           a word is taken back
ETS deficits           ``deficit[8]``                         a charge, a refund or a refill
====================== ====================================== ================================================

The credit store is gated by whether the bank holds any credit rather than by the pop, because the pop comes at
the end of the grant loop and a gate enable is needed earlier than a flop input.
