Enqueue intake
--------------

The intake (``prq_enq``) takes posts at the north edge, finds each post's bank and index, and broadcasts it along
the strip to the banks at one post a cycle. It sends a post only to a bank that has room in its own enqueue
buffer, so no bank ever refuses one.

Pipeline
~~~~~~~~

======= ============================== ===============================================================================
Stage   Registers                      Work
======= ============================== ===============================================================================
E0      ``enq_valid``, ``enq_data``    input register at the north edge with no logic ahead of it, plus a copy of
        [33:0], copy of ``enq_ready``  ``enq_ready`` as it stood at the same edge
FIFO    four entries, head in entry 0  written at the edge after E0 when the post was taken, names a queue below
                                       ``NUM_QUEUES`` and carries bytes; bank decoded on the way in
E1      ``enqueue_*``                  broadcast register, loaded from the head when its bank has a credit
======= ============================== ===============================================================================

A post taken at edge ``t`` is written into the FIFO at ``t + 1`` and reaches ``enqueue_valid`` at ``t + 2`` at
the earliest. The handshake is completed behind E0 (taken = E0 valid and the copy of ready), so the input pins
drive nothing but flop inputs. Posts with a queue number of ``NUM_QUEUES`` or more are dropped and raise
``bad_queue_event`` for one cycle, also when they carry zero bytes. Posts of zero bytes are dropped silently.

The FIFO is served in order. A head whose bank has no credit holds back the posts behind it, which keeps the
posts of one queue in order and is what lets the buffer fill when one bank falls behind.

Bank and index
~~~~~~~~~~~~~~

The bank is the queue number modulo ``NUM_BANKS`` and the index the quotient. A general divider takes most of a
cycle, so the intake splits the work. At the FIFO input the bank is formed in one-hot form from the residues of the
four three-bit groups of the queue number, each a constant table, combined by two levels of modular addition. The
one-hot bank goes into the FIFO entry and is what the dispatch logic uses. At the FIFO head the index is found by
exact division, because the queue number less the bank is a multiple of ``NUM_BANKS``. It is shifted right by the
power of two in ``NUM_BANKS`` and multiplied by the inverse of the odd factor modulo 128. All tables and constants
are computed at elaboration for any ``NUM_BANKS`` from 7 to 10.

Credits and ready
~~~~~~~~~~~~~~~~~

Each bank has a credit counter of 0 to 4, reset to 4. Issuing a post to bank ``b`` takes one credit, and every
``enqueue_credit[b]`` pulse (one for each post that the bank moves out of its enqueue buffer) returns one. A
registered flag per bank says that its counter is above zero, so the dispatch decision is the FIFO head's one-hot bank
ANDed with these flags.

``enq_ready`` is a register. It is set when no bank reports ``init_busy`` and the FIFO has room for the post in E0,
the post that may be taken at the coming edge, and one more. Pops are not counted ahead, so the rule holds in the
worst case. With every bank taking posts, an entry stays in the FIFO one cycle and ``enq_ready`` stays high at one
post a cycle. ``enq_ready`` is the register ANDed with the inverse of the synchronized core reset, so it is low from the first
cycle in which the reset acts and no post is taken while the intake is in reset.

Pause intake
------------

The pause intake (``prq_pause``) holds eight 16-bit timers and the XOFF vector that masks the arbiter, the banks
and the unmask measurement.

======= ==================================================== =========================================================
Stage   Registers                                            Work
======= ==================================================== =========================================================
P0      ``pause_valid``, ``pause_class_enable``,             input register at the south edge with no logic ahead of
        ``pause_time``, ``pause_tick``                       it, and no reset
P1      ``timer[8]``, ``xoff[7:0]``                          load, count down, XOFF flags
======= ==================================================== =========================================================

At each edge, class ``c`` is handled by the first matching row below. ``xoff[c]`` is written at the same edge from
the same case, so it equals ``timer[c] != 0`` at all times without a comparison behind the timer.

=================================================== ======================= =================================
Condition (from P0 and ``PAUSE_ENABLE``)            ``timer[c]``            ``xoff[c]``
=================================================== ======================= =================================
core reset                                          65,535 if enabled, or 0 ``PAUSE_ENABLE[c]``
frame, class named and enabled                      the frame's time        time not zero
tick and ``xoff[c]``                                less one                ``timer[c] != 1``
otherwise                                           kept                    kept
=================================================== ======================= =================================

A frame sampled at edge ``t`` sets ``xoff`` at ``t + 1``. The unit also gives the arbiter ``xoff_ahead``, the
classes that the frame in P0 pauses at the next edge, so the grant loop picks no word of the class from edge
``t + 1`` on. A frame with time zero clears ``xoff`` at ``t + 1``. A frame and a tick at the same edge load the full
time.

``PAUSE_ENABLE`` comes from the configuration unit and does not follow the core reset, so a core reset alone leaves
every enabled class paused for 65,535 quanta until a frame reloads or clears it (design review, DR-8). After both
resets ``PAUSE_ENABLE`` is zero and every class is XON. A registered copy of the core reset marks what P0 sampled
during the reset, so a frame or tick sampled at any edge of the reset, the last one included, is dropped. A frame
sampled at the first edge after the reset is applied on top of the reset values.

Configuration
-------------

The configuration unit (``prq_cfg``) runs on ``core_clk`` under ``config_reset``, the ring's reset brought into the
core domain. It holds the settings that a core reset must keep, serves every register access from the ring node,
and reaches QS through the banks for ``QUEUE_CONFIG``.

============================= ======================== ============= ===================================================
State                         Flops                    Reset value   Notes
============================= ======================== ============= ===================================================
``ETS_WEIGHT``                8 x 8                    16            drives ``ets_weight`` to the arbiter
``PAUSE_ENABLE``              8                        0             drives ``pause_enable`` to the pause intake
``STATUS.saturated``,         2                        0             set by ``saturated_event`` or ``bad_queue_event``,
``STATUS.bad_queue``                                                 and an event wins over a clear at the same edge
``UNMASK_TIME``               16, with its counter     0             measured as described below
pending access                state, address, data     idle          kept through a core reset
============================= ======================== ============= ===================================================

Access sequence
~~~~~~~~~~~~~~~

An access runs through six states. In IDLE the synchronized ``request`` captures address, data and direction into
the pending registers. DECODE registers the address decode. DIVIDE takes seven cycles to find the bank and index of
a ``QUEUE_CONFIG`` address by restoring division, one quotient bit a cycle, because a single-cycle divider would be
the deepest logic of the unit and a ring access has time to spare. EXECUTE reads or writes a register and raises
``acknowledge`` with the response, or moves on to CONFIG. RESPOND holds ``acknowledge`` until the synchronized
``request`` falls.

Reads of ``STATUS``, ``XOFF`` and ``UNMASK_TIME`` sample the core state once, in EXECUTE. ``STATUS`` reports the
parked count summed over the banks (registered once a cycle), the OR of ``resume_busy`` over the banks and classes,
and init busy as the OR of ``init_busy`` and the core reset. Writes to ``XOFF`` and ``UNMASK_TIME``, which are
read-only, change nothing and get a response without error. Write responses carry zero data. Unlisted addresses, and
``QUEUE_CONFIG`` addresses at or above ``NUM_QUEUES``, answer with the error bit and change nothing.

Queue configuration access
~~~~~~~~~~~~~~~~~~~~~~~~~~

In CONFIG the unit raises ``config_valid`` with ``config_write``, ``config_bank``, ``config_index``,
``config_quantum`` and ``config_class``, all registered and held. ``config_valid`` stays high until the edge after
the addressed bank's ``config_done`` pulse, so a bank takes a request once for each rise of ``config_valid``. Read
data is taken from the bank's ``config_read_*`` in the cycle of its ``config_done``.

``config_valid`` is raised only while no core reset is in progress and no bank reports ``init_busy``, using a
registered copy of that condition. A core reset during the access drops ``config_valid`` at its first edge, because
the bank loses its copy of the request. The pending access stays in the configuration unit, and ``config_valid``
rises again when the initialization has finished, so the ring gets its response (design review, R2-4). A
``config_done`` that arrives at the first edge of the reset still completes the access.

Unmask time
~~~~~~~~~~~

A counter is cleared at every edge at which some ``xoff`` bit falls, and counts the cycles in which any bank reports
``resume_busy``, saturating at 65,535. When the OR of ``resume_busy`` falls, the count is stored in
``UNMASK_TIME``. Because the count covers only busy cycles, the delay of the banks' report drops out when its rise
and fall lag the true events equally. A resume that finds nothing parked never raises ``resume_busy``. For it,
``UNMASK_TIME`` is set to zero when four cycles pass after the XON edge with ``resume_busy`` low, and a later fall of
``resume_busy`` overwrites that zero. ``UNMASK_TIME`` follows the ring's reset only, so a core reset keeps the last
value.

Ring node
---------

The ring node (``prq_ring``) runs on ``ring_clk`` under ``ring_reset``. It parses the incoming flits, takes requests
with hop count zero off the ring, passes everything else on, and inserts its responses between passing frames.

Frame handling
~~~~~~~~~~~~~~

A position counter follows each frame. The first flit after an idle cycle is a header, and its kind gives the
length (three flits for a request, two for a response). An idle cycle always returns the parser to a header, since
the master leaves idle cycles between frames.

=================================== ========================================================================
Incoming frame                      Handling
=================================== ========================================================================
request, hop count zero             taken off the ring, captured for the core unless a request is pending
request, hop count above zero       passed on with the hop count less one
read or write response              passed on unchanged
=================================== ========================================================================

Passed flits go from the input pins through the hop decrement straight into the output register, so a flit leaves
one cycle after it arrives. Both ring ports have a budget of 4.0 ns outside the 10 ns period, which leaves ample
time for that logic. A request that arrives while another is pending is dropped whole, with no response. That
happens only if the master breaks its rule of one outstanding request.

The response frame is a header with kind 2 or 3, the error bit, hop count zero and the request's tag, followed by
the read data or zero for a write. It starts only at a frame boundary of the passing traffic, when the skid buffer
is empty, and takes two cycles. Flits that arrive meanwhile go into a two-entry skid buffer, and the buffer then
drains in order ahead of new flits, so frames stay contiguous and a passed flit leaves at most three cycles after it
arrives. The buffer empties in the next idle or taken cycles, and a request to this node always brings three taken
cycles, so it is empty whenever a new response is ready.

After a ring reset, flits count as aligned only once an idle cycle has been seen, or if the input was idle at the
last edge of the reset. A frame that runs through the end of the reset is dropped, so no partial frame is passed on.
A frame that starts in the first cycle after the reset is handled normally.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The ring node and the configuration unit exchange one request at a time in a four-phase handshake. Only the two
handshake levels cross through synchronizers. The data is held stable while they are high and is sampled only
after the synchronized level has been seen.

====================== ======== ================ =================================================================
Signal                 From     Synchronizer     Held while
====================== ======== ================ =================================================================
``request``            ring     ``prq_sync`` x2  level, raised one ring cycle after the request fields are loaded
``request_write``,     ring     none             ``request`` is high
``request_address``,
``request_data``
``acknowledge``        core     ``prq_sync`` x2  level, raised with the response, dropped once ``request`` is seen low
``response_data``,     core     none             ``acknowledge`` is high
``response_error``
====================== ======== ================ =================================================================

The node raises ``request`` for a captured request while the synchronized ``acknowledge`` is low. When the
synchronized ``acknowledge`` is seen high, it captures the response, drops ``request`` and queues the response frame.
A new request waits until ``acknowledge`` has been seen low. A register access takes about 2 core cycles of
synchronization and 11 of work, then 2 ring cycles of synchronization back, so a response leaves about 6 to 8 ring
cycles after the request's last flit on an idle ring. The limit in the interface specification is 40.

Resets
------

The two reset pins are taken into three synchronous resets, each by a ``prq_reset_sync`` of three stages. The
synchronizer's flops have no asynchronous clear, so the reset asserts as well as releases at an edge of the
destination clock (design review, R2-3). Every other flop resets synchronously.

================= ============== =========== =================================================================
Reset             Pin            Clock       Users
================= ============== =========== =================================================================
``core_reset``    ``core_rst_n`` core_clk    intake, pause intake, banks, arbiter
``config_reset``  ``ring_rst_n`` core_clk    configuration unit
``ring_reset``    ``ring_rst_n`` ring_clk    ring node
================= ============== =========== =================================================================

The synchronized reset rises at the third clock edge after its pin falls and falls at the third edge after the pin
rises, so the logic is held in reset for three cycles after the pin rises. A pin pulse that no clock edge samples low
is missed, so a reset pin must be held low for at least one period of every clock that it feeds, plus setup. In
simulation the synchronizer starts unknown and is defined once the pin has been low for three clock edges.

``config_reset`` and ``ring_reset`` come from one pin, and the core clock is eight times faster, so the configuration
unit enters and leaves its reset before the ring node does. A ring reset during an access therefore clears both
sides of the handshake before the node can raise a new request. A ``QUEUE_CONFIG`` write that a bank has already
taken completes in the bank as one masked write, and the dropped ``config_valid`` keeps the bank from taking it
again. Its ``config_done`` finds the configuration unit idle and is ignored.

Requirements on the banks
-------------------------

The intake and the configuration unit rely on the following:

- ``init_busy`` is high from the first edge of a core reset until the QS clear has finished.
- A bank takes a ``QUEUE_CONFIG`` request once for each rise of ``config_valid`` and answers it with one
  ``config_done`` pulse.
- ``resume_busy`` rises and falls with the same delay after the events it reports.

Wrappers
--------

=================== ====================================================================================================
Wrapper             Behaviour
=================== ====================================================================================================
``prq_sram_2p``     one ``fakeregfile_128x64`` with both clock pins on ``clock``. Read data follows the edge that samples
                    the read and holds until the next read. A read and a write of one address at one edge return the
                    old data, so the bank bypasses. A write mask bit of 1 writes that bit.
``prq_clock_gate``  one ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``, ``GCLK``), test enable on ``scan_en``
``prq_sync``        plain flop chain with a synchronous reset to zero, two stages by default
``prq_reset_sync``  plain flop chain without reset, fed by the active-low pin and inverted at its output
=================== ====================================================================================================

The kit's Verilog model of the register file has other port names than its LEF and Liberty. The project's model
(rtl/model/fakeregfile_128x64.sv) uses the pin names of the LEF and Liberty and the behaviour above, and it is
used in simulation only. For simulation the clock gate uses the kit's cell model from the platform's Verilog.
