PRQ interface specification
===========================

PRQ schedules the transmit queues of one 400GbE port. The queue manager posts work to queues as byte counts, the
MAC reports 802.1Qbb pause frames, and PRQ hands the transmit DMA one grant per cycle, each naming a queue and a
segment of up to 4,096 bytes. Queues are scheduled by deficit weighted round robin (DWRR) inside each of eight
traffic classes and by enhanced transmission selection (ETS) among the classes. A paused class is masked within a
few cycles, its queues are parked with their deficits, and on resume they rejoin their active lists in park order.

This document is what the ports and registers show. It is written to verify from. The structure behind it is in
the design plan.

Parameters
----------

=============== ======= ===========================================================================
Name            Value   Meaning
=============== ======= ===========================================================================
``NUM_BANKS``   7       queue banks; 128 queues each, so 896 queues (accepted range 7 to 10)
``SCAN_CHAINS`` 16      scan chains; chains 0 to 14 are on ``core_clk``, chain 15 on ``ring_clk``
=============== ======= ===========================================================================

The number of queues is ``NUM_QUEUES`` = 128 x ``NUM_BANKS``. Queue ``q`` lives in bank ``q mod NUM_BANKS`` at
index ``q / NUM_BANKS``, so consecutive queue numbers fall in different banks.

Ports
-----

All ports but the clocks, the resets and ``scan_en`` are synchronous to the clock named in the table, and every
transfer happens at a rising edge.

=========================== ===== ========= ======== =====================================================
Port                        Dir   Width     Clock    Use
=========================== ===== ========= ======== =====================================================
``core_clk``                in    1                  scheduler clock, 800 MHz
``core_rst_n``              in    1         async    scheduler reset, active low
``ring_clk``                in    1                  register ring clock, 100 MHz, asynchronous to core_clk
``ring_rst_n``              in    1         async    ring and configuration reset, active low
``enq_valid``               in    1         core     enqueue request
``enq_ready``               out   1         core     enqueue accepted when both are high
``enq_data``                in    64        core     enqueue word
``grant_valid``             out   1         core     grant offered
``grant_ready``             in    1         core     grant taken when both are high
``grant_data``              out   48        core     grant word
``pause_valid``             in    1         core     one pause frame, for one cycle
``pause_class_enable``      in    8         core     classes that the frame names
``pause_time``              in    128       core     pause time of class c in bits 16c+15 to 16c, in quanta
``pause_tick``              in    1         core     one pause quantum has passed
``ring_in_valid``           in    1         ring     ring flit in
``ring_in_data``            in    16        ring
``ring_out_valid``          out   1         ring     ring flit out
``ring_out_data``           out   16        ring
``scan_en``                 in    1                  scan shift enable, low in functional mode
``scan_in``                 in    16        both     scan chain inputs
``scan_out``                out   16        both     scan chain outputs
=========================== ===== ========= ======== =====================================================

Outputs are driven from registers. ``enq_ready`` depends on no input of the same cycle.

Enqueue
-------

A post is taken when ``enq_valid`` and ``enq_ready`` are high at a rising edge of ``core_clk``.

=========== ========= =============================================================
Field       Bits      Meaning
=========== ========= =============================================================
queue       10:0      queue number
bytes       33:11     bytes of work posted, 1 to 8,388,607
reserved    63:34     ignored
=========== ========= =============================================================

Each queue has a backlog of up to 2^29 - 1 bytes. A post adds its bytes to the backlog. The queue manager keeps
every queue under that limit. A post that would pass it leaves the backlog at 2^29 - 1 and sets the sticky bit
``STATUS.saturated``. A post with a queue number of ``NUM_QUEUES`` or more changes no queue and sets the sticky bit
``STATUS.bad_queue``. A post of zero bytes changes nothing.

``enq_ready`` is low during a core reset and for the initialization that follows it (about 140 cycles, while
``STATUS.init_busy`` reads 1). Otherwise it drops only when the intake buffer is full, which happens when the queue
manager posts to one bank much faster than that bank takes posts. A bank takes one post a cycle at most. While posts
to it wait, it takes one at least every fourth cycle, and it takes its oldest post at most four cycles after the
post ahead of it, whatever younger posts it takes meanwhile. The design misses these bounds in two cases. While
loads of the bank pick up younger posts, the bank takes its oldest post up to eight cycles after the post ahead of
it, so that posts to busy queues can wait for the loads that pick them up. While the bank parks or returns a class
beside one-segment visits of another class, its aged posts take turns with the park and walk steps in the cycles
that the visit ends leave, and in the testbench case posts_during_stamp_hold the bank takes posts up to eight cycles
apart. With eight cycles in place of four, the figures of the Grant section become ``t + 65`` and ``t + 72``.

Posts to one queue are applied in the order taken. A post may meet the queue in any state. The outcome is the same
in every case: the bytes join the backlog, and a queue with backlog is on exactly one list.

==================================== ================================================================================
Queue state at the post               Result
==================================== ================================================================================
idle, class not paused                joins the tail of its class's active list with deficit equal to its quantum
idle, class paused (XOFF)             joins the tail of its class's park list with deficit equal to its quantum.
                                      After the resume it is served after the last queue parked and ahead of the
                                      queues parked before the queue at which the list is entered (section Pause)
active, head or not                   bytes added; its place in the list and its deficit are unchanged
parked                                bytes added; it stays parked
==================================== ================================================================================

A post can meet the take-back of its queue's last word. A queue whose last word was formed but not yet presented
when its class paused is idle until that word comes back, and the order of the post and the word's return is free.
The outcome is the same in both orders: the post's bytes join the backlog, and after the resume the queue is served
at the place and with the deficit that its last granted word left it (section Pause).

A grant word that is already formed keeps its segment size when later posts arrive.

Grant
-----

``grant_valid`` rises with a new word in ``grant_data``. Word and valid then hold until ``grant_ready`` is high at a
rising edge, as valid/ready requires. ``grant_ready`` may be low for any number of cycles.

=========== ========= ===================================================================================
Field       Bits      Meaning
=========== ========= ===================================================================================
queue       10:0      queue number
class       13:11     the queue's class
bytes       26:14     segment bytes, min(backlog, 4,096), so 1 to 4,096
left        47:27     backlog after this segment, saturated at 2^21 - 1
=========== ========= ===================================================================================

``left`` is computed when the word is formed inside PRQ, from the backlog at that time, and words are formed ahead
of their grant. For the k-th word granted to a queue, ``left`` plus the bytes granted to the queue up to and
including that word equals the bytes posted to the queue up to some moment no later than the word's presentation,
and that moment never moves back from one word of the queue to the next. The rule holds while ``left`` is below its
saturation value. A word that was parked and is presented after its class resumed keeps the ``left`` value of its
forming.

Every byte posted is granted exactly once, and a queue's segments are granted in order: a segment shorter than 4,096
bytes always has ``left`` equal to zero at its forming, and a queue is never granted more bytes than it has been
posted.

Throughput. With ``grant_ready`` high, a new word is presented in every cycle while words are grantable in two or
more banks. A word is grantable when its queue has backlog, its class is not paused and its queue is on an active
list. The design misses this rule in two cases, both while the queues left in a class's round all stand in one bank,
because that bank then serves the round's visits alone at its own rate while the class's words in other banks wait
for the next round. Each queue that joins that bank's list costs up to two empty grant slots. With eight queues of
one segment a visit in that bank, joins 19 or more cycles apart cost none, and 40 joins 3 cycles apart cost 70
(testbench case lone_bank_joins). Each post that the bank takes for a queue on its lists, and that no load of the
queue picks up, takes the bank's queue-state read of a cycle from a visit end and can cost one empty grant slot.
With 100 queues of one segment a visit in that bank and posts offered in every cycle to twenty other queues of it,
272 posts taken in 733 cycles cost 175 empty slots, 152 of them beyond what the joins account for (testbench case
emptying_grant_posts_slots). A single bank gives at least one grant in every two cycles on average, and two cycles
without a grant can follow each other. It gives one grant every cycle while each visit of its queues gives four or
more segments.

These rules count the bytes of a post taken at edge ``t`` as grantable from edge ``t + 40`` on, whatever posts came
before it. The post has reached its queue by ``t + 33``. It enters its bank at ``t + 3`` at the earliest, and at
most seven posts can be ahead of it there, three in the intake buffer and four in the bank. The bank takes its
oldest post at most four cycles after the post ahead of it, so the eight posts are taken by ``t + 32``, and the last
is applied one cycle after it is taken. A queue that joins an empty list needs seven more cycles before its first
word can be presented. One cycle starts the list and one forms the word, another op of the bank may come ahead of
them, and the word takes four cycles to reach the grant register.

Scheduling
----------

Within a class, queues are served by DWRR. Each queue has a quantum ``Q`` of 4,096 to 16,320 bytes and a deficit
counter. Each bank keeps one circular active list for each class. The queue at the head of a list is served while
its deficit covers its next segment, and each segment is taken from its deficit. When the next segment is not
covered, the quantum is added to the deficit and the queue moves to the tail. When its backlog reaches zero it
leaves the list and its deficit is dropped. A queue that joins a list starts with deficit ``Q``, so every visit
gives at least one segment.

A class's queues in all banks share one round. A bank that has served every queue of its list once in the current
round (each queue's visit) serves the class's next round only when the other banks have finished the current one,
or have no queue left in it. Within this rule banks may work up to two rounds ahead, so the round change costs no
cycle. Words on their way to the grant port wait in the grant register and an eight-entry output FIFO, nine words
at most. The class round does not advance past a word in the FIFO that lies three rounds behind it, so the word in
the grant register can lie four rounds behind.

For every class whose queues stay backlogged over an interval, any two of its queues ``q`` and ``r`` satisfy
``|bytes_q / Q_q - bytes_r / Q_r| < 8 + 4,095 / Q_q + 4,095 / Q_r``, which is below 10, over that interval, wherever
they live, because a queue that joins can have its first visit up to six rounds later than the other queue's oldest
word not yet granted (that word up to four rounds behind the class round in the grant register, and the first visit
up to two rounds ahead of the class round in a bank that has formed ahead), the other queue can later lead it by two
rounds (one by which a bank lags while its first word of a round is being formed, and one visit in progress), and
each queue's deficit can carry up to 4,095 bytes beyond its quantum.

Among classes, ETS shares the bytes granted in proportion to the weights ``ETS_WEIGHT``. Over any interval of 8,192
or more grants in which two classes ``a`` and ``b`` both have grantable words throughout, and each can supply its
share, the share of bytes granted to each, out of the bytes granted to the two together, is within 5 percentage
points of ``W_a / (W_a + W_b)``. A class whose grantable words all come from one queue with one segment a visit
supplies at most one word in two cycles, and the other class then takes the rest. Within that rule the order of
grants among classes is free. A class whose words are not grantable earns no credit while it waits.

Pause
-----

When ``pause_valid`` is high at a rising edge, for every class ``c`` with ``pause_class_enable[c]`` and
``PAUSE_ENABLE[c]`` both set, the class's timer is loaded with ``pause_time[16c+15:16c]``. At every rising edge with
``pause_tick`` high, every timer that is not zero and not loaded at the same edge counts down by one. A class is
paused (XOFF) while its timer is not zero. A frame with time zero therefore resumes (XON) its class at once. Classes
not named, or not enabled, keep their timers. ``pause_valid`` and ``pause_tick`` may be high in any cycles, together
too.

Masking. If the frame sampled at edge ``t`` pauses class ``c``, no word of class ``c`` is newly presented on
``grant`` at edge ``t + 3`` or later while the class stays paused. A word of class ``c`` that is already presented
stays until it is taken. The figure ``pause_mask_cycles`` of a pause is the smallest ``m`` such that no word of the
class is newly presented at edge ``t + m`` or later, and the requirement is ``m <= 4``.

Parking. Words of a paused class that were formed but not yet presented are taken back. A queue's first word taken
back is kept as its parked word, and its later ones are returned to its backlog and deficit. A visit that a word
taken back ended is reopened with it: the quantum added at that visit's end is taken from the deficit again, and the
class round that the word closed is counted again. Every queue of the class is then moved from the active list to
the class's park list, in its bank, in active-list order from the head. The words formed after the bank's last
granted word of the class have moved the head past their queues, so when the bank returns its parked queues the list
is entered again at the queue of its oldest word taken back. Nothing behind a parked word is granted before it. A
pause thus leaves every queue of the class at the place in the class's rounds that its last granted word left it,
and the DWRR bound (section Scheduling) holds across pauses. After the resume the queues whose words were taken back
are served in the order of their oldest word taken back, whether they stayed on the list, left it with their last
word or were refilled by a post since, and the other queues of the class follow them in their order around the list.
The design misses the deficit part of this rule in the following cases, which no testbench case reaches. A queue
that is emptied and refilled twice while words of both backlogs are out gets back only the deficit that its later
visit left. A quantum written between a refill and the return of the emptying word moves the deficit by the
difference between the two quanta. A parked word that is fetched again after a resume and taken back from the output
stage of the grant path, after a class write to its queue, adds its bytes to the deficit, one segment at most for
each class write. A visit that a post ends after a word that left it open, of a queue refilled while its emptying
word is still out, replaces the refill's record, so the refill's correction is lost, and two such visits of one
queue with words of both out give one quantum too many. The testbench case parked_word_refunded_seeds, with 300
pauses of one class beside busy queues of another and ``grant_ready`` high in 60% of the cycles, fails in one of its
ten seeds (seed 1), where a post reaches a queue in the cycle in which its emptying word is formed. The design takes
the post as a refill after that word and the testbench's model as a post ahead of it, which this section does not
decide, and the two deficits differ by less than a segment.

Resume. When the class's timer reaches zero, or a frame with time zero arrives, each bank returns its parked queues
to the tail of the class's active list in park order, with their deficits unchanged. A queue with a parked word
presents that word first when it next reaches the head of its list, and the word is not charged again. A bank
returns at most one queue a cycle. Resume starts after the words of the class have been taken back in that bank, so
a pause and a resume two cycles apart are handled in order. A resume that comes while the bank is still moving
queues to the park list does not wait for the park to finish. The bank returns the queues already parked while it
parks the rest, and returns those as they arrive. The lists, their order and the queue at which the active list is
entered are then those of a finished park and resume.

A pause that meets a resume of its class while a bank is still returning queues, and ends before that bank has
returned its last one, does not park the class in that bank again. The bank forms no word of the class while it
returns queues, so it has nothing to take back, and the queues already returned stay on the active list. This holds
once the park has finished in that bank. A pause that comes while the bank still parks the class makes it park
every queue of the class, the returned ones as well, and the next resume returns them all. They are returned in the
order of a park that no resume had met, and the list is entered at the same queue, so the grants of the class go on
from where its last granted word left them. The class is masked at the grant port as for any pause (section Grant),
and the unmask time of the second resume counts from its own XON edge.

The unmask time of a resume is the number of ``core_clk`` cycles from the edge at which the class becomes XON to the
first edge at which no queue of any XON class is parked. It is at most 300 cycles for any set of parked queues,
while other classes keep granting from the same banks, and is readable in ``UNMASK_TIME``.

Register ring
-------------

The register ring carries 16-bit flits on ``ring_clk``, with ``ring_in_valid`` and ``ring_out_valid`` high for
each flit. A frame's flits come in consecutive cycles. The ring master leaves at least two idle cycles between
frames and has at most one request outstanding to this node.

============= ============ ===========================================================================
Flit          Bits         Meaning
============= ============ ===========================================================================
header        15:14        kind: 0 read request, 1 write request, 2 read response, 3 write response
header        13           error, in responses
header        12:8         hop count
header        7:0          tag, returned in the response
address       15:0         register address (requests only)
data          15:0         write data in requests (ignored for reads), read data in responses
============= ============ ===========================================================================

A request has three flits (header, address, data) and a response two (header, data). A request with hop count zero
is for this node, and the node takes it off the ring. A request with a hop count above zero is passed on with the
count less one, and a response is passed on unchanged. A passed flit leaves one cycle after it arrives, or up to
three cycles after while the node sends a response. The node sends each response with hop count zero, the request's
tag, and the error bit set for an unknown address. Write responses carry zero data. A response leaves within 40
``ring_clk`` cycles of the request's last flit. A ``QUEUE_CONFIG`` access that meets a core reset or the
initialization after it (``STATUS.init_busy`` reads 1 during both) waits for their end, and its response is later by
that wait (section Resets). With ``ring_clk`` at 100 MHz the response's last flit leaves 8 cycles after the
request's last flit at the earliest, counted as the one cycle of a passed flit is counted. The access takes 13
``core_clk`` cycles from the rise of its request, two to synchronize it and eleven of work. At 800 MHz that is 16.25
to 17.5 ns, which ends in the same ``ring_clk`` cycle at every phase of the two clocks, and a slower ``core_clk``
only adds to it.

Register accesses give the same responses at any ratio of the two clock frequencies, with ``core_clk`` at up to
800 MHz and ``ring_clk`` at up to 100 MHz. Software may therefore configure the unit while ``core_clk`` still runs
from a slow reference clock, before the core clock generator has locked. A slower ``core_clk`` lengthens only the
response time, and the bound of 40 ``ring_clk`` cycles holds with ``core_clk`` at 800 MHz.

Registers
---------

Addresses are in 16-bit words. Unlisted addresses give an error response, and a write to them changes nothing.
Bits that a register does not list read as zero, and writes to them are ignored.

=============== ============== ====== =========== ================================================================
Address         Name           Access Reset       Fields
=============== ============== ====== =========== ================================================================
0x000 to 0x7FF  QUEUE_CONFIG   RW     none        [7:0] quantum in 64-byte units, [10:8] class; queue number = address
0x800 to 0x807  ETS_WEIGHT     RW     16          [7:0] weight of class (address - 0x800); 0 acts as 1
0x808           PAUSE_ENABLE   RW     0x00        [7:0] class enables for pause frames
0x809           STATUS         RW1C   0           [10:0] parked queues, [11] resume busy, [12] init busy,
                                                  [13] saturated (sticky), [14] bad_queue (sticky)
0x80A           XOFF           RO     0           [7:0] classes paused now
0x80B           UNMASK_TIME    RO     0           [15:0] unmask time of the last resume, saturating at 65,535
=============== ============== ====== =========== ================================================================

``QUEUE_CONFIG`` addresses at or above ``NUM_QUEUES`` give an error response. Quantum values below 64 act as 64, so
quanta span 4,096 to 16,320 bytes, and the register reads back bits 10:0 as written. Software writes a queue's
``QUEUE_CONFIG`` before its first post, because the field is never reset. A write to a queue's class takes effect at
its first join from idle after every segment formed for the queue has been granted. A join from idle before then
takes the class of the list the queue last left (its park list while that class is paused). A write of its quantum
takes effect at its next quantum addition or join. Writing a 1 to bit 13 or 14 of ``STATUS`` clears that bit, and
other bits of ``STATUS`` ignore writes. A post that sets a sticky bit at the edge at which such a write clears it
leaves the bit set. A write to ``XOFF`` or ``UNMASK_TIME`` changes nothing and gets a response without error. Reads
of ``STATUS``, ``XOFF`` and ``UNMASK_TIME`` sample the core state once, at some cycle between the request's last
flit and the response.

Register access against traffic. Ring reads and writes of ``QUEUE_CONFIG`` are served in the core while grants and
posts continue at full rate. A read after a write of the same register returns the written fields. The order of a
``QUEUE_CONFIG`` write against a concurrent post to the same queue is free, since they touch different fields.

Resets
------

Each reset is asserted and released at any time, asynchronously. Both are taken into their clock domains by
synchronizers, so a reset acts for at least three cycles of the domain's clock after its pin rises again.

``core_rst_n`` alone clears the lists, the membership of every queue, the timers, the scheduler, the grant path and
the intake. It keeps ``ETS_WEIGHT``, ``PAUSE_ENABLE`` and the sticky status bits. After its release the unit clears
the backlog and deficit of every queue while ``enq_ready`` is low and ``STATUS.init_busy`` is 1, and keeps
``QUEUE_CONFIG``. Because the peer's pause state was lost, every class whose ``PAUSE_ENABLE`` bit is set then starts
paused with its timer at 65,535, until a pause frame reloads or clears it. ``grant_valid`` is low during the reset.
Pause frames and ticks sampled during the reset are lost, and those sampled from the first edge after it are applied,
during the initialization too.

Register accesses go on during a core reset and the initialization. A ``QUEUE_CONFIG`` access that is in flight at
the reset, or arrives during it or the initialization, waits until the initialization has finished, and then
completes and gets its response. The other registers are served at once. A ``STATUS`` read returns init busy set,
and a ``PAUSE_ENABLE`` write that takes effect during the reset decides which classes restart paused.

``ring_rst_n`` alone clears the ring node and returns ``ETS_WEIGHT``, ``PAUSE_ENABLE`` and the sticky status bits to
their reset values. Flits arriving during it are dropped and ``ring_out_valid`` is low from the third ``ring_clk``
edge after the pin falls. A request in flight gets no response. A frame that has begun to leave before that edge, a
response or a passed frame, ends there without its later flits, because the asynchronous pin is seen too late to
hold it back. A ``QUEUE_CONFIG`` write in flight either takes effect whole or not at all, and the order is free.
Scheduling goes on with the default weights, and classes stay paused or not as their timers say.

Both resets together, as at power-up, leave every class XON, because ``PAUSE_ENABLE`` is then zero.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Each chain shifts one bit a cycle from its
``scan_in`` to its ``scan_out``. Chains 0 to 14 hold the ``core_clk`` flops, and chain 15 the ``ring_clk`` flops.
The reset synchronizers' flops are not on the chains. In functional mode ``scan_en`` is low and ``scan_out`` is of no
meaning.
