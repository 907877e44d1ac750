PRQ integration manual
======================

PRQ is the transmit scheduler of one 400GbE port, delivered as a hard block of one flat level on ASAP7. The chip
has two instances, one per port, built from the same views. Each stands as a long strip between the queue manager
to the north and the transmit DMA to the south. Posts enter on the north edge, grants and pause frames use the
south edge, and the register ring, its clock and the scan ports use the west edge. ``core_clk`` runs at 800 MHz
and ``ring_clk`` at 100 MHz.

This manual gives what the chip needs to place, route, power, clock, reset, time and test the block. What the
ports and registers do is in the interface specification, and how the block is built is in the design plan.

Every figure names the run that made it. Run 38 (b5685d6) lays out the current RTL (04330c4) in the outline of the
earlier runs, and the hand-off views of ``make handoff`` are of run 38. Its timing models agree with the block's own
timing on every one of 1,032 arcs at each corner, within 0.9 ps at SS, 0.6 ps at TT and 0.6 ps at FF against the
tolerance of 5 ps, its abstract check passes (7 of 7) and its rule counts are zero. Run 38 has had no whole sign-off
run, so it is not signed off. The static IR drop, power, interface slack, clock arrival and reset figures below come
from the sign-off command's whole run on run 37 (the record of the whole sign-off run on run 37), which gave SIGNOFF
PASS with all 28 applicable checks passed in both modes at SS, TT and FF. They have not been measured on run 38,
whose layout differs from run 37's in its cells and wires but not in its outline, pins, power grid or clock
structure. The clock arrivals were read from run 37's timing of the functional mode at SS and FF. No figure of this
manual is still run 32's apart from the scan chains of earlier runs that section Scan lists beside run 37's.

Outline
-------

The outline is fixed and the same in every run since run 09.

================================= ==================================================================
Item                              Value
================================= ==================================================================
die                               508.626 x 105.840 um, 53,833 um2 (specification: 53,834 um2 at most)
core                              504.306 x 101.520 um at (2.160, 2.160) um, 376 rows of 9,339 sites
aspect                            4.97:1 (core)
orientation                       R0 only, north edge toward the queue manager
origin                            on a multiple of 0.064 um in x and y of the chip's M6 and M7 grid
================================= ==================================================================

Both instances must be placed in R0. The die is not a whole number of 64 nm pitches wide or high, so a mirrored
instance would put the reserved tracks (section Routing over the block) off the chip's M6 and M7 tracks. For the
same reason the origin must sit on the 64 nm grid of those layers, with the chip's tracks at the kit's offset of
16 nm.

Pins
----

Signal pins sit on the die edge, at least two tracks (0.096 um) apart. The order of the pins of a bus within its
span is chosen by the pin placer in each layout and changes from run to run, so the chip must take pin positions
from the abstract of the views it integrates. The spans of the north and south pins follow the centre slot, which
is sized from each netlist. The clock pins and the scan pins are placed by rule and stay where they are.

=============================================== ===== ===== ============================
Ports                                           Edge  Layer Run 37 (um)
=============================================== ===== ===== ============================
``core_clk``                                    north M7    x 254.352
``enq_valid``, ``enq_ready``, ``enq_data``,     north M5    x 201.372 to 249.468
``core_rst_n``
``grant_*``, ``pause_*``                        south M5    x 201.372 to 249.468
``ring_clk``                                    west  M6    y 56.208
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``   west  M4    y 12.252 to 18.204
``scan_en``                                     west  M4    y 47.580
``scan_in[c]``, ``scan_out[c]``, c = 0 to 14    west  M4    y 5.436 to 100.380
``scan_in[15]``, ``scan_out[15]``               west  M4    y 56.028 and 56.412
``VDD``, ``VSS``                                top   M9    see section Power
=============================================== ===== ===== ============================

Positions are the pin centres from the die origin, as the abstract of run 37's hand-off views (``make handoff``)
gives them. The pin shapes are 0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4, 0.032 x 0.070 um on M7 and 0.070 x
0.032 um on M6, each ending at the die edge. ``core_clk`` is on the middle free M7 track nearest the mid-edge, and
``ring_clk`` on the middle free M6 track at the boundary between scan bands 7 and 8. Each core scan chain owns a
band of one fifteenth of the core height, counted from the bottom, with ``scan_in[c]`` 0.096 um below and
``scan_out[c]`` 0.096 um above the band's middle at y = 2.160 + 6.768 (c + 0.5) um. The 30 inputs
``enq_data[63:34]`` are reserved by the specification and unread.


Routing over the block
----------------------

The block routes its signals on M2 to M7 and carries power on M1, M2, M5, M8 and M9. The abstract blocks M1 to M5
and M8 over the whole outline. On M6 and M7 every fourth track is left open for chip nets that cross the block, and
every other track is blocked.

====== =========== ======== ==================================================== ===============
Layer  Direction   Pitch    Reserved tracks, from the die origin                 Count
====== =========== ======== ==================================================== ===============
M6     horizontal  0.064 um y = 0.016 + 0.256 k um, k = 0 to 413                 414 of 1,654
M7     vertical    0.064 um x = 0.016 + 0.256 k um, k = 0 to 1,986               1,987 of 7,947
====== =========== ======== ==================================================== ===============

The reservation period is four tracks and the phase is the first track of the block's grid (track index 0). A chip
net on a reserved track must be of the default width (32 nm) and centred on the track. The abstract keeps 48 nm on
each side of the track's centre free of obstruction, which is the wire's half-width and one spacing. The blocked
strips between reserved tracks carry a design rule width of 32 nm, so the chip's router applies the ordinary
spacing to them and not the wide-metal spacing of 72 nm. Vias between reserved M6 and M7 tracks over the block were
not checked. M9 carries the block's supply pins and nothing else.

On run 37 the block's own rule count finds no signal metal of its own on the reserved tracks (``make
route-checks``), and the abstract check finds every reserved track open and every other track blocked (``make
handoff``).

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Both are pins on M9 straps that run the height of
the core. The chip must connect every strap of both nets, because the IR drop below was computed with an ideal
supply at each of them.

========== ===== ========== ========== ============================================== ===================
Net        Layer Width      Count      Position (centre)                              Extent
========== ===== ========== ========== ============================================== ===================
``VSS``    M9    1.6 um     24         x = 7.536 + 21.504 k um, k = 0 to 23           y 2.151 to 103.689
``VDD``    M9    1.6 um     23         x = 18.288 + 21.504 k um, k = 0 to 22          y 2.151 to 103.689
========== ===== ========== ========== ============================================== ===================

Inside the block, M8 straps of 0.16 um run east to west at a 2.048 um pitch (``VSS`` at y = 3.216 + 2.048 k um and
``VDD`` 1.024 um above), and M5 straps of 0.12 um run north to south at the same pitch (``VSS`` at x = 3.216 +
2.048 k um, ``VDD`` 1.024 um east). M1 and M2 carry the rails. Every M5 strap sits midway between two reserved M7
tracks and every M8 strap midway between two reserved M6 tracks, so no via pad of the grid comes within the
wide-metal spacing of a reserved track.

Static IR drop of run 37, from the sign-off command's IR check at the typical corner with the power of section
Power estimate, against the sign-off limit of 3% a rail:

====== ============================== ================================================
Rail   Drop                           Worst point
====== ============================== ================================================
VDD    2.23% (15.6 mV)                bank 6's PK register file, (501.428, 87.024) um
VSS    1.59% (11.1 mV)                bank 4's QS register file, (319.140, 86.640) um
====== ============================== ================================================

This is the block's share of the chip's IR budget, from the M9 pins inward. The chip's own drop down to the M9 pins
comes on top of it. Both figures are estimates, because the register files have no power model and draw what their
Liberty view and the sign-off limits give them (7.43 mW each, of which 3.0 mW is assumed). Dynamic IR drop was not
analysed.

Clocks
------

``core_clk`` enters at the north mid-edge on M7 (x 254.352 um) and drops to a root buffer on the strip's centre
line, which drives an M6 spine east and west to one register tap and two macro taps (write and read clocks) over
each bank and a tap for the centre. ``ring_clk`` enters on the west edge on M6 (y 56.208 um) and has a local tree beside the ring node. The two
clocks are asynchronous. Only the request and acknowledge of the register handshake and the ring reset cross
between them, each through a synchronizer.

The chip balances its own ``core_clk`` and ``ring_clk`` sinks that exchange data with PRQ against the arrival at the
block's registers. The sign-off command's timing of run 37 gives the arrival at every register clock pin from the
block's clock pin, at the slow (SS) and fast (FF) corners in the functional mode:

============ ====== ============ ====================== ============
Clock        Corner Earliest     Latest (insertion)     Skew
============ ====== ============ ====================== ============
core_clk     SS     276.7 ps     304.6 ps               27.9 ps
core_clk     FF     183.7 ps     211.8 ps               28.0 ps
ring_clk     SS     115.0 ps     120.4 ps               5.4 ps
ring_clk     FF     79.0 ps      82.9 ps                3.9 ps
============ ====== ============ ====================== ============

The limits are 80 ps of skew and 350 ps of insertion delay. In run 37 ``core_clk`` reaches 31,272 registers and
``ring_clk`` 130, in the sign-off timing and in the flow's own clock tree check alike. That check propagates the
clocks without derates and gives other figures on the same layout, with a ``core_clk`` skew of 28.1 ps (SS) and
23.8 ps (FF) and an insertion delay of 310.9 ps and 210.7 ps (``make route-checks`` on run 37). On run 38 the same
check gives 38.1 ps and 28.7 ps of skew over 31,298 registers and 302.9 ps and 206.4 ps of insertion. No useful skew is
built into the gated trees. The 14 register files are not in these figures. Their clock leads the
bank's registers by about 50 ps at SS and 20 ps at FF, which their hold time needs. The constraints carry 40 ps of
setup and 8 ps of hold uncertainty on both clocks for jitter and margin, and derates of 5% (10% on the register
files). The block was not timed with any larger jitter.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time, asynchronously. Each
is taken into its clock domains by a synchronizer of three flops, so the block enters and leaves reset at the third
clock edge after the pin changes. A pin pulse that no clock edge samples low is missed, so each pin must be held low
for at least one period of every clock it feeds, plus setup (1.25 ns for ``core_rst_n``, 10 ns for ``ring_rst_n``,
which also resets the configuration unit in the core domain). Both clocks must run while a reset is asserted and
released.

The power-up sequence is:

1. Start both clocks and hold both resets low for at least three ``ring_clk`` cycles.
2. Release both resets, in either order.
3. Wait for the initialization that follows the core reset, about 140 ``core_clk`` cycles, while ``enq_ready`` is
   low and ``STATUS.init_busy`` reads 1.
4. Write ``QUEUE_CONFIG`` of every queue in use over the ring before its first post, and ``ETS_WEIGHT`` and
   ``PAUSE_ENABLE`` as the port needs them.

After both resets every class is XON, because ``PAUSE_ENABLE`` is zero. A reset of one domain alone does the
following (interface specification, section Resets):

=============== ======================================================= ==================================================
Reset           Cleared                                                 Kept, and what the chip sees
=============== ======================================================= ==================================================
``core_rst_n``  lists, queue membership, backlogs and deficits (during  ``QUEUE_CONFIG``, ``ETS_WEIGHT``,
                the initialization), pause timers, scheduler, grant     ``PAUSE_ENABLE`` and the sticky status bits.
                path, intake                                            ``grant_valid`` is low and pause frames are lost.
                                                                        Every class enabled for pause at the end of the
                                                                        reset restarts paused at 65,535 quanta until a
                                                                        frame reloads or clears it. A ``QUEUE_CONFIG``
                                                                        access waits until the initialization has
                                                                        finished, and other register accesses are served
                                                                        at once.
``ring_rst_n``  ring node. ``ETS_WEIGHT``, ``PAUSE_ENABLE`` and the     Scheduling goes on with the default weights and
                sticky status bits return to their reset values.        the current pause timers. Flits are dropped and
                                                                        ``ring_out_valid`` is low. A request in flight
                                                                        gets no response, so the ring master must time
                                                                        it out.
=============== ======================================================= ==================================================

The reset pins are not budgeted. Each is bounded to 1,250 ps from the pin to the first stage of its synchronizers,
with no hold check. In run 37 the bound is met with 894.7 ps to spare at SS on ``core_rst_n`` and 1,031.6 ps on
``ring_rst_n`` (the sign-off command's timing).

Interface timing
----------------

Every port budget counts from the ``core_clk`` or ``ring_clk`` edge as it arrives at the block's registers, taken
at the register nearest the mean arrival (section Clocks). The written constraints of the hand-off views name that
register in every port delay. The budget is the part of the period that belongs to the chip. Every input was timed
with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a load of 5 fF, and every port in use has a buffer
at the pin inside the block.

================================= ======== ======= ============ ========================================================
Ports                             Clock    Period  Chip budget  The chip must
================================= ======== ======= ============ ========================================================
``enq_valid``, ``enq_data``       core_clk 1.25 ns 500 ps       deliver the input within 500 ps of the edge and hold it
                                                                at least 0 ps after it
``enq_ready``                     core_clk 1.25 ns 500 ps       carry the output to its register within 500 ps,
                                                                including that register's setup
``grant_ready``                   core_clk 1.25 ns 560 ps       deliver within 560 ps, hold at least 0 ps
``grant_valid``, ``grant_data``   core_clk 1.25 ns 560 ps       carry to its register within 560 ps
``pause_*``                       core_clk 1.25 ns 680 ps       deliver within 680 ps, hold at least 0 ps
``ring_in_*``                     ring_clk 10 ns   4,000 ps     deliver within 4,000 ps, hold at least 0 ps
``ring_out_*``                    ring_clk 10 ns   4,000 ps     carry to its register within 4,000 ps
``scan_in``, ``scan_out``         both     10 ns   4,000 ps     as for the ring ports, in shift mode (section Scan)
================================= ======== ======= ============ ========================================================

An output's minimum delay is 0 ps, so the chip's path from an output pin to its register must cover that
register's own hold time. The shift mode keeps the functional budgets on the functional ports. The sign-off
command's slack check on run 37 met every budget in both modes at SS, TT and FF, with worst slacks inside the block
of +28.5 ps (setup, SS) and +15.6 ps (hold, FF). The setup path ends at a register file's read address, so its
slack is an estimate.

The slack that the block leaves at each interface, as the sign-off command's timing on run 37 found it on the
final database and extraction with the functional constraints (setup at SS, hold at FF):

================================= ============ ============ ================================================
Ports                             Setup (SS)   Hold (FF)    Worst path
================================= ============ ============ ================================================
``enq_valid``, ``enq_data``       +434.5 ps    +28.9 ps     to the intake's input register
``enq_ready``                     +244.5 ps    +90.0 ps     from the core reset synchronizer (setup) and the
                                                            intake's ready register (hold)
``grant_ready``                   +79.2 ps     +32.9 ps     into the arbiter's output stage
``grant_valid``, ``grant_data``   +243.6 ps    +46.8 ps     from the core reset synchronizer to
                                                            ``grant_valid`` (setup) and from the output
                                                            stage's register (hold)
``pause_*``                       +257.0 ps    +25.7 ps     to the pause intake's input register
``ring_in_*``                     +5,026.1 ps  not listed   into the ring node
``ring_out_*``                    +5,567.9 ps  +122.4 ps    from the ring reset synchronizer to
                                                            ``ring_out_valid`` (setup) and from the ring
                                                            node's output register (hold)
================================= ============ ============ ================================================

The sign-off command's path list keeps the worst path to each endpoint, and on run 37 no hold path from
``ring_in_*`` is the worst to its endpoint at SS or FF, so its hold slack is not given here.

``grant_ready`` is the tightest input, because it steers the whole output stage within the cycle. A chip that
cannot meet a budget can trade the slack above against it only after timing the interface again with the timing
models.

Scan
----

The block has 16 scan chains and one ``scan_en``. Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the
``ring_clk`` flops. The nine flops of the three reset synchronizers are on no chain, and the 14 register files are
not scanned. In shift mode ``scan_en`` is high, both clocks run at 100 MHz and every clock gate is held open. Each
chain shifts one bit a cycle from ``scan_in[c]`` to ``scan_out[c]``. The scan ports have budgets of 4,000 ps in
both directions. In functional mode ``scan_en`` must be low, the scan ports keep only their hold checks and
``scan_out`` has no meaning.

``scan_en`` is a constant in both modes of the constraints, so no path from it is timed. It must change only while
both clocks are stopped.

The chains are stitched by location after the first global placement, so their lengths, order and polarity change
with every layout. The test program must take them from the netlist of the views it uses.

======= ========================================== ==================================================
Run     Chain lengths (flops)                      Polarity (scan_out against scan_in)
======= ========================================== ==================================================
26      chains 0 to 14: 2,006 or 2,007, chain 15:   7 chains inverting, 9 not
        127
28      chains 0 to 14: 2,007 or 2,008, chain 15:   11 chains inverting, 5 not
        127
32      chains 0 to 14: 2,071 or 2,072, chain 15:   14 chains inverting, 2 not
        127
37      chains 0 to 14: 2,084 or 2,085, chain 15:   7 chains inverting, 9 not
        127
======= ========================================== ==================================================

The scan shift through every chain of the final netlist passes in each of these runs (``make scan-shift-final`` on
run 37). No capture mode is constrained beyond the functional mode, and no pattern count or fault coverage has been
measured.

Power estimate
--------------

The power of run 37 from the sign-off command's power check, at the typical corner, functional mode, with the
activity of the testbench's workload run on the final netlist (30,786 ``core_clk`` cycles, 38.5 us at 800 MHz)
annotated on every pin. The groups are sums of the power of every instance. The clock network holds the 5,354
buffers and clock gates that drive a clock net of the final layout, and the sequential cells are the 31,402 flops,
both as the check lists them.

============================== ===========
Group                          Power
============================== ===========
register files (14)            104.1 mW (a)
clock network                  15.5 mW
sequential cells               11.4 mW
combinational cells            4.1 mW
total                          135.1 mW
============================== ===========

(a) 62.1 mW from the register file's typical Liberty view and 42.0 mW from the 3.0 mW a macro that the sign-off
limits add.

The check reports no group sums of its own, so the groups above were summed from its power of each instance and
could not be compared with a figure of the check. The 3.0 mW a macro is not in the power of the instances and was
added to it. The total agrees with the 135 mW that the IR check of the same run reports.

Leakage is 2.8 mW of the total. Two instances take about 270 mW. This is an estimate for three reasons. The
register files have no power model, so the largest group is the least known. The activity comes from a simulation
without cell delays, so glitch power is left out. Only the typical corner was computed, and the shift mode not at
all.

Hand-off views
--------------

``make handoff`` builds the views in build/handoff from the final views of the layout, and builds the layout
first if it is out of date. It fails if a view is missing or empty, or if the abstract check or its self-test
fails. The abstract check reads the abstract back against the final DEF and the kit's rules and passes when the
outline matches, every reserved track is open, every other track of M6 and M7 is blocked, M1 to M5 are blocked and
both supply nets have M9 shapes.

The views that the target builds, last built on run 37 (2e9a5b5):

============================ ======================================= =================================================
View                         Files                                   Content
============================ ======================================= =================================================
layout                       ``prq.gds``                             the final GDS, with the register file cell empty
netlist                      ``prq.v``                               the final netlist, scan chains stitched
parasitics                   ``prq.spef``                            the final extraction, one RC corner
constraints                  ``prq_func.sdc``, ``prq_shift.sdc``     both modes, read on the final database and
                                                                     written out with the reference registers resolved
abstract                     ``prq.lef``                             pins, reserved tracks open on M6 and M7, the rest
                                                                     of M1 to M8 blocked
timing models                ``prq_SS.lib``, ``prq_TT.lib``,         functional mode, one per corner
                             ``prq_FF.lib``
============================ ======================================= =================================================

The timing models were written from the final parasitics with the functional constraints, without the input
drivers. They leave out exceptions given with ``-to`` or ``-through``, so ``scan_out`` is timed as an ordinary
output. ``scan_en`` has no arcs, and there is no model of the shift mode. The worst slacks of the ``core_clk``
path group in the timing-model sessions of run 37 (``make handoff``) are:

====== ============== ==============
Corner Setup          Hold
====== ============== ==============
SS     +22.8 ps       +39.0 ps
TT     +237.5 ps      +26.3 ps
FF     +312.8 ps      +18.0 ps
====== ============== ==============

The SS setup path ends at a register file's read address, so its slack is an estimate.

The target also writes the three rule counts read from the final database (``rule_counts.txt``), a list of the
views with corner, mode and use (``VIEWS.rst``), which also gives the rule counts with the trunk's pin access
pieces, and a comparison of every arc of each timing model with the routed block's own timing at the same corner
(``timing_model_SS.rpt``, ``_TT``, ``_FF``). The kit's extraction rules hold one RC corner, so one SPEF serves the
SS, TT and FF timing, and the three models were computed on it.

The comparison reads the final database, its parasitics and the functional constraints without the input drivers,
with clock uncertainty and port delays set to zero, and fails beyond 5 ps on any arc. That is below the 8 ps hold
uncertainty and a quarter of the flow's 20 ps hold margin, so a model within it cannot hide a hold miss that the
margin covers. The clock-to-output arcs of the models carry no on-chip derate. The comparison scales them by the
constraints' derates (0.95 early, 1.05 late), and the top must apply the same derates to the instance, or output
delays come out about 5% short. Its self-test moves one setup arc of a copy of the SS model by 20 ps and must see
that arc, and only that one, fail. Figures on the final database of run 37 (``make handoff``):

====== ============= ======================================= ================================================ ======
Corner Arcs compared Worst setup or hold difference          Worst clock-to-output difference                 Failed
====== ============= ======================================= ================================================ ======
SS     1,032         0.0 ps                                  0.9 ps (``enq_ready``, max, rise)                0
TT     1,032         0.0 ps                                  1.0 ps (``enq_ready``, max, fall)                0
FF     1,032         1.1 ps (``grant_ready``, hold, rise)    0.5 ps (``enq_ready`` and ``grant_valid``, max)  0
====== ============= ======================================= ================================================ ======

The FF hold difference is the model's hold requirement of ``grant_ready`` standing 1.1 ps above the block's own, so
the model is the more pessimistic of the two there. At FF three clock-to-output arcs share the worst difference
of 0.5 ps as the report rounds it (``enq_ready`` rise and fall, ``grant_valid`` fall).

On the same database the abstract check passed its seven items, and its self-test (seven items) and that of the
comparison (five items) passed. The three rule counts were zero, with 0 of 1,880 trunk nets on M5 to M7 holding
wire below M5 and 31,501 pin access pieces of 668.807 um exempt.

The trunk count takes every wire segment and patch of a trunk net below M5, however short, except a pin's access.
A pin's access lies wholly inside the box of one of the net's pins (cell or port), grown by four tracks of the
piece's own layer, and vias are not counted. The count gives the number and length of the access pieces beside it.

The ports compared are the inputs ``enq_*``, ``pause_*``, ``ring_in_*`` and ``grant_ready``, and the outputs
``enq_ready``, ``grant_*`` and ``ring_out_*``. On run 37, where every step of the target ran, ``make handoff``
took about 17 minutes with four threads, most of it in the comparison.

Estimates and what was not measured
-----------------------------------

============================================ ===================================================================
Item                                         Basis and consequence
============================================ ===================================================================
register file timing                         The kit gives a typical view only, used at every corner with a
                                             10% derate. The worst setup path at SS (run 37, +28.5 ps in the
                                             sign-off timing and +22.8 ps in the timing model's session) ends at
                                             a register file's read address, so its slack is an estimate.
register file power                          No power model. Power, the power of the macros and the IR drop
                                             are estimates.
register file layout                         The kit has no GDS for the macro. The GDS leaves the cell empty,
                                             the rule check treats it as a black box and the layout check traces
                                             metal to its pins only. The chip must merge a layout for the 14
                                             macros of each instance.
layout versus schematic                      The kit has no LVS deck. Metal and vias were traced to the cells'
                                             pins, and no device was extracted.
antenna                                      The kit has no antenna rules, and none were checked.
IR drop                                      Static only, typical corner, run 37.
power                                        Typical corner and functional mode only, without glitch power.
scan                                         No pattern count or coverage.
run 37                                       The figures rest on the final views of 2e9a5b5, the hand-off
                                             views built from them, the flow's route and scan checks on them,
                                             and the IR, power and slack checks of the whole sign-off run, which
                                             gave SIGNOFF PASS.
============================================ ===================================================================
