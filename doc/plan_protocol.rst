Model checking of the list protocol
-----------------------------------

Two Murphi models, checked with rumur by ``make model`` outside CI, hold the list protocol to four properties:
ownership (a queue is on at most one list, and its membership flops agree), data (bytes and deficits are
conserved), order (park order and each queue's byte order), and freedom from deadlock. In both, a message or
event that a state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Model
     - Size
     - What it holds
   * - messages
     - 2 banks, 1 class, 2 queues (1 in the last bank), 2 candidates a bank, output FIFO of 2, 2 posts and 2 XOFFs
     - enqueue, pick, credit, flush, return, park, refund, drain, walk, XOFF and XON as messages between the
       arbiter and the banks, with class rounds and their lookahead
   * - bank pipeline
     - 1 bank, 3 queues, 2 candidates, 3 posts and 2 XOFFs, queues of 2 to 4 entries
     - the bank cycle by cycle with its QS and PK tables, membership flops, head engine, candidate FIFO,
       refunds, drain and walk, and only the stalls and bypasses that the bank section states

Each model has a second form for each rule that it found: ``murphi/run.sh variants`` turns the rule back to its
first form, and the run must then find its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Counterexample in the first form, and the decision
   * - round catch-up
     - A list whose round stayed behind the broadcast round kept its 3-bit round tag, which then aliased a later
       round. A list's round now catches up with the broadcast round when the bank sees a new one.
   * - owed last
     - A visit that ended without forming a word (the queue emptied by a taken-back word) moved the bank to the
       next round without a word marked ``last``, so the arbiter's round never closed. The bank now owes the
       round end and marks the next word it forms ``last``.
   * - engine link update
     - A link write to the queue that the head engine holds left the engine's copy stale, so the engine followed
       the old link. The engine now takes every link write to the queue it holds.
   * - engine waits for walk
     - A rotation during the resume walk moved the tail and left the circle open (second review, case 2). The
       class's engine now serves only after its walk has finished.

Results of the last run (this machine, 4 threads each, with other runs beside them):

============== ======== ============ ============== ======
Model          Result   States       Rules fired    Time
============== ======== ============ ============== ======
messages       no error 6,599,124    38,446,152     314 s
bank pipeline  no error 6,052,762    12,777,519     94 s
============== ======== ============ ============== ======

The message model took longer than the five minutes aimed at while sharing the machine; it was not cut down
further, since two queues in two banks is already the smallest size at which requests collide.

Each variant switches one rule back to its first form (``murphi/run.sh variants``) and must find an error. In the
last run three of the four did, and one did not:

===================== ============================================================================================
Variant               Result
===================== ============================================================================================
ROUND_CATCH_UP        error in 365 states: rounds advance forever with work pending
OWED_LAST             **no error** in 6,599,124 states
ENGINE_LINK_UPDATE    error in 71,274 states: the active list links no longer match the reference order
ENGINE_WAITS_FOR_WALK error in 3,061 states: a read of an undefined list link in rule ``cycle``
===================== ============================================================================================

The OWED_LAST variant is open: the model as it stands no longer shows the fault that its first form had, so the
rule is not shown to be needed there.

The models leave out the ring access, more than one class (so ETS and the XOFF
mask of other classes), the backlog limit, and resets; the testbench covers those.
