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
     - enqueue, pick, credit, flush, return, park, refund, drain, walk, XOFF and XON as messages between the
       arbiter and the banks, with class rounds and their lookahead
   * - bank pipeline
     - 1 bank, 3 queues, 2 candidates, 3 posts and 2 XOFFs, queues of 2 to 4 entries
     - the bank cycle by cycle with its QS and PK tables, membership flops, head engine, candidate FIFO,
       refunds, drain and walk, and only the stalls and bypasses that the bank section states
   * - pause
     - 2 banks, 1 class, 2 queues in bank 0 and 1 in bank 1, 2 candidates a bank, output FIFO of 2, 2 posts of 1
       or 3 one-byte words, 1 XOFF
     - take-back and refunds with their undo bits (ended, closed), the list round stepped back by each returned
       word, the arbiter's round step on a taken-back word, the hold of the class round from the pause to the end
       of the walks, and the kept queue that the walk makes the head

The pause model gives every queue a quantum of one byte and every word one byte, so each word is one visit. Its
DWRR check is a visit count against the class round: a queue that stays on its lists has each granted visit in
the round after its last one, so it is neither served twice in one round nor skips one. A stint starts when a
queue joins a list, and visits of different stints are not compared. The model takes three timing facts of the RTL
as given: the banks take a pick and form the words of the current round before the class advances, every bank has
seen a flush before the first word of it comes back, and a bank has seen a round step before the taken-back word
that caused it arrives. An idle class advances only with the output stage empty.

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

The owed-last variant found no error for a while because the message model's posts had been cut to 3 bytes a
queue. A visit ends without a word only when a post raises the segment above the deficit between two words of it,
which for queue 1 (quantum 3) takes a post of 3 bytes, a word of 2 and a post of 1, so 4 bytes. With 4 bytes a
queue the variant stalls again.

Results of the last run (this machine, 4 threads each):

============== ======== ============ ============== ======
Model          Result   States       Rules fired    Time
============== ======== ============ ============== ======
messages       no error 7,409,978    43,282,818     352 s
bank pipeline  no error 6,052,762    12,777,519     95 s
pause          no error 798,641      3,604,103      29 s
============== ======== ============ ============== ======

The message model takes longer than the five minutes aimed at. It is not cut down further, since two queues in two
banks is already the smallest size at which requests collide, and its posts must reach 4 bytes for the owed-last
variant. The pause model with two XOFFs took more than 6,600,000 states and five minutes without finishing, so it
runs with one, and a pause that lands on a take-back or a walk is left to the message model and the testbench.

Each variant must find an error, and in the last run all six did (counts vary a little between runs with 4
threads):

===================== ============================================================================================
Variant               Result
===================== ============================================================================================
ROUND_CATCH_UP        error in 247 states: rounds advance forever with work pending
OWED_LAST             error in 510 states: stuck with work pending
ENGINE_LINK_UPDATE    error in 38,352 states: removal follows a stale link
ENGINE_WAITS_FOR_WALK error in 11,555 states: a read of an undefined list link in rule ``cycle``
KEPT_QUEUE            error in 70,344 states: a queue served twice in one round
ROUND_STEP            error in 62,349 states: a backlogged queue skipped a round
===================== ============================================================================================

Open design miss
~~~~~~~~~~~~~~~~

With ``LAST_WORDS_STAY`` false the pause model checks the design as built with no limit on when a pause may come,
and it fails (``last_words_out`` in ``murphi/run.sh``, reported as an open design miss)::

    last_words_out: design miss, fail in 0 s, 22513 states, 63569 rules fired, Assertion failed:
    last_words_out.m:714.11-77: a backlogged queue skipped a round

The failing trace: queue 1 of bank 0 takes a post of 3 words and forms words of rounds 0 and 1. Both are picked,
the class advances in between, and the bank forms the queue's last word (round 2), which takes the queue off its
list. The pause refunds that word first. The class then has no queue on a list and no candidate, so the refund
starts the list afresh at the broadcast round, and the older words that are taken back afterwards each step that
round back once more. The list resumes behind the class round, its first word is eligible at once, the catch-up
at its next word skips the rounds between, and the queue is served twice in the current round. A second trace of
the same kind: a word that closed the round and took ``round_end``'s queue off the list comes back, the round steps
back but ``round_end`` stays on the queue that was the tail, and that queue's next visit is a second one in the
round. Both need a word that took its queue off the list to come back, and each such pause can give one queue an
extra quantum. The RTL is unchanged. ``LAST_WORDS_STAY`` makes a pause wait while such a word is a candidate, out
or on its way back, and keeps a bank from forming one between a pause and its flush. The pause model is checked
that way.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The pick room of the arbiter (the pick in the first cycle of a pause that is sure to free a place) and the
  cycle timing of the output stage. The models pick only while the output stage has a free place, so they do not
  show that the room never overruns it. The testbench covers it (``pause_flight``).
- The ring access, more than one class (so ETS and the XOFF mask of other classes), class changes of a queue, the
  backlog limit, and resets.
- In the pause model: owed round ends (one-byte words never end a visit without a word), a second pause, the
  idle step of a class while words wait in the output stage, and the one-round lag of a bank that is slow to form.
