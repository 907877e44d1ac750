PRQ design plan
===============

PRQ is the transmit scheduler of one port of a dual-port 400GbE RDMA NIC. It holds 896 transmit queues in 7
banks of 128, schedules them by DWRR inside each of 8 traffic classes and by ETS among the classes, and gives the
transmit DMA one grant per cycle at 800 MHz. When the MAC reports an 802.1Qbb pause, the paused class is masked
within a few cycles, its queues are parked with their deficits, and on resume they rejoin their active lists in
park order. The chip has two instances, one per port, built from one layout on ASAP7.

What the ports and registers show is in the interface specification. This plan gives the
structure behind it, the floorplan and clocking, and derives the main sizes and margins. The review findings and
their fixes are in the design review.

Structure
---------

PRQ is one flat level, top module ``prq``. One level holds the two one-cycle loops (the grant loop and each bank's
list walk) in one timing graph, and it is small enough to place and route flat.

============== =========== ======================= ====================================================================
Unit           Module      Clock                   Place
============== =========== ======================= ====================================================================
intake         prq_enq     core_clk                north centre: input register, bank decode, broadcast
bank (x 7)     prq_bank    core_clk                its slot: QS and PK SRAMs, head engines, lists, park and resume
arbiter        prq_arb     core_clk                centre, south: grant loop, credits, rounds, ETS, output stage
pause          prq_pause   core_clk                centre, south: input register, eight timers, XOFF vector
configuration  prq_cfg     core_clk, ring reset    centre: ETS weights, pause enables, status, register access
ring node      prq_ring    ring_clk                west end: frames, forwarding, crossing to prq_cfg
wrappers       see below   both                    beside their users
============== =========== ======================= ====================================================================

The wrappers are ``prq_sram_2p`` (the SRAM macro), ``prq_clock_gate`` (the kit's ICG cell), ``prq_sync`` (a
two-flop synchronizer) and ``prq_reset_sync`` (a reset synchronizer).

``NUM_BANKS`` sets the number of banks, 7 in this design and accepted from 7 to 10 (runs/, run 01). Each bank adds 128 queues and two
macros. The unmask time does not grow with it, because the banks walk their park lists in parallel.

Work flows in at the north edge and out at the south edge. A post is registered at the north edge (E0), broadcast
along the strip to the banks (E1), and applied by its bank. The banks form grant words ahead of time and report
them to the arbiter as credits. The arbiter picks one word a cycle in the centre, the picked bank returns the word,
and the grant register at the south edge presents it. Pause frames enter at the south edge next to the arbiter
that they mask.

Memories
--------

Each bank holds two ``fakeregfile_128x64`` macros of the kit, 8.36 x 33.6 um, with one read and one write port,
a per-bit write mask and every pin on one long edge on M4. Read data leaves 218 ps after the clock (typical view
only), and inputs need 50 ps of setup and hold. The kit's Verilog model has other port names than its LEF and
Liberty, so the project has its own model (rtl/model/fakeregfile_128x64.sv).

========== ======================================================================================================
SRAM       Word
========== ======================================================================================================
QS         quantum [7:0], class [10:8], deficit [26:11], backlog [55:27], active-list link [62:56], spare [63]
PK         parked word's size [21:0], park-list link [28:22], spare [63:29]
========== ======================================================================================================

Field groups are written alone through the write mask, so a state update, a link update and a configuration write
to one word never read each other. The bank's use of the ports is in the bank section below.

Size
----

The plan first put the block at about 50,000 cells and 15,000 flops. The design as built at 7 banks is close to
three times that, and these figures replace the estimate. They are those of run 24 (a9adef6).

=================================== ========= ========
Stage                               Cells     Flops
=================================== ========= ========
synthesis                           152,188   30,232
synthesis, buffers and ties aside   150,760   30,232
final database                      188,627   30,232
=================================== ========= ========

The synthesis counts include the 14 macros, and the final count leaves out fillers, tap cells and macros. Nine of
the flops are reset synchronizer flops, and the others are scan flops from the floorplan on. The sign-off size
check counts cells at synthesis with buffers and ties aside, against 150,000. Run 24 is 760 cells over it (the
record of run 24 gives the changes that added them), and the arbiter's round compares rewritten with the same
function bring the count to 149,682 at 7c8787f (testbench record of run 03, size after the arbiter's round hold).

At 46fd246 the check counts 149,980 cells. Six rewrites of the arbiter, the pause timers and the write buffer keep
every register and its next state and take fewer cells. The equivalence checker proves each unit's netlist equal
to the RTL of 46fd246, and the synthesized netlist of the whole design at e0689ee equal to the same RTL. Each unit
synthesized alone, at the default effort and without constraints, counts as follows (buffers and ties aside):

=============================== ============================================== ======== ======== ========
Unit                            Rewrite                                        Copies   Before   After
=============================== ============================================== ======== ======== ========
``prq_arb_ets``                 reach flags from the count less one, shifted   1        2,573    2,401
``prq_arb_ets``                 one sum per class for refill, charge, refund   1        2,401    2,244
``prq_arb_output``              compaction as one three-way select             1        2,809    2,626
``prq_bank_write_buffer``       youngest match by entry ages                   7        1,145    1,113
``prq_pause``                   count as the borrow of the decrement           1        1,077    1,018
``prq_arb_credit``              one-hot entry select on inverted values        7        854      834
``prq_arb_credit``              eligibility by bit 2 of one sum per head       7        835      846
``prq_arb_output``              lag against the class round less three         1        2,644    2,621
=============================== ============================================== ======== ======== ========

The whole design at e0689ee counts 149,327 cells by the size check, 653 fewer than 46fd246, and the estimate
meets the clock with 3 ps to spare. The whole count moves by several hundred cells between texts of the same
function, because synthesis draws the order of the gates anew when the text changes. The first five rewrites
alone (3f44019) gave 150,339, drafts of them gave 149,550 to 150,971, and one draft of the ETS sum gave 159,988
because a build of lower effort was kept. The divider of the configuration unit, written on the borrow of its
subtraction (5 cells fewer alone), gave 152,996 on top of e0689ee with the clock missed by 139 ps in the
estimate, and was left out. The units' own counts therefore measure a rewrite, and the whole count must be taken
again after every change of the RTL. With the four bank fixes merged (945cf75, run 34) the check counts 149,445
cells, and the estimate meets the clock with 1 ps to spare. With the presented word left out of resume busy and the
second age of the oldest post (fa26d01) it counts 148,801, and the estimate meets the clock with 0 ps to spare
(``make synth``, then ``signoff run signoff/prq.toml --only size``).

The last two rows are proved against the RTL of 63209c1 in the same way, unit by unit. Each credit store adds
its head rounds to an offset of the class round and its advance, and the offset depends only on the class state
of the arbiter, so the seven stores share it. A store alone therefore counts more cells, and the arbiter alone
counts fewer: 13,727 cells against 14,293 at the default effort, and 13,084 against 13,591 at the highest (13,056
against 13,642 with seed 1). The same head select on inverted entries, with its partial products kept as nets,
was tried in the candidate FIFOs (233 cells against 264 alone) and in the write buffer (1,015 against 1,113
alone), and both were left out, because synthesis otherwise merges these selects into the bank's own logic and a
kept net prevents it. The FIFO form gave 17,319 cells for a bank synthesized alone at the highest effort, against
17,249. With the write buffer form, the output stage row and a first form of the credit row with two sums per
head (64b07c0), ``signoff run signoff/prq.toml --only size`` counts 150,085 cells and the estimate meets the clock
with 1 ps to spare. The units report of that ``make synth`` gives the write buffers 6,858 cells against 6,250 at
63209c1, and the arbiter 13,488 against 13,741.

The order of the returns by marks in PK (bank plan, Take-back and refunds) takes the reopened queue, the queues
held aside and their walk notes out of every class of every bank, and the check counts 141,843 cells at 2c5a1a2
(``make synth``, then ``signoff run signoff/prq.toml --only size``), with the estimate meeting the clock with 1 ps
to spare. With the other mends of the round and the two rows above merged (b8d5436, run 35) it counts 141,641, and
with the LOAD of a class in RUN ahead of another class's drain and walk steps (bank plan, Priorities) 141,471 at
c42053b (run 36), where the estimate meets the clock with 2 ps to spare (the same commands). The granted stamps of
the class records (bank plan, Class changes) add 1,255 flops, and the check counts 145,791 cells with 31,402
registers at 2e9a5b5 (run 37), where the estimate meets the clock with 4 ps to spare.

The record scrub with its 21-bit stamp and the take-back of refilled queues, merged at 0efe044, count 152,781 cells,
over the check's limit. Same-function rewrites of the bank's record tests, deficit sums and count selects (bank
plan, Timing) bring the count to 148,615 with 31,372 registers, and the estimate meets the clock with 1 ps to spare
(synthesis with 3 threads, then ``signoff run signoff/prq.toml --only size``). The park of the first candidate that
comes back to an idle queue (03c5cbb) brings it to 149,250, with the clock met by 3 ps, and the record of a visit
that a post ends after an open word (04330c4, run 38) to 149,923 with 31,428 registers, with the clock met by 0 ps.

The banks hold most of the cells. Each keeps 3,943 flops of state outside its two macros, because grant words are
formed ahead of the pick and the lists of all eight classes are held in registers. At synthesis (run 21):

==================================================== ========= ========
Unit                                                 Cells     Flops
==================================================== ========= ========
banks, 7                                             132,037   27,601
arbiter                                              14,543    2,216
intake, pause, configuration, ring node, top level   3,869     905
==================================================== ========= ========

============================================================== ========= ========
Part of the banks (all 7)                                      Cells     Flops
============================================================== ========= ========
list state and head engines of the eight classes, the          105,988   12,649
enqueue buffer, and the logic that walks and updates them
candidate stores (8 classes of 4 words of 32 bits)             8,932     7,560
write buffer (4 entries)                                       6,598     2,597
membership (3 bits for each of 128 queues)                     4,241     2,765
take-back buffer (8 words of 35 bits)                          2,486     2,030
SRAM wrappers                                                  1,125     0
============================================================== ========= ========

Membership has held 2 bits a queue (idle or listed) since run 23, so its part is smaller from then on. These
parts come from the module statistics of synthesis and cover 129,370 of the banks' 132,037 cells. The other
2,667 could not be assigned to a part from the reports. The arbiter's seven credit stores take 6,143 of its cells.
The kit's plain flops give only an inverted output, so most flops have an inverter beside them (25,057 inverters at
synthesis).

Words carry bytes and backlog left in one size field, since every word but the last of a backlog is a full segment,
and the words between banks and arbiter carry the queue's index in its bank. Against the RTL before that change
(e5139c6), this took the synthesis count from 159,989 to 148,949 cells and 4,085 flops off (record of run 21).
Layout adds about 24% of cells: hold buffers from the repair at the fast corner, timing repair buffers, the clock
tree and port buffers.

A bank therefore costs about 18,900 cells and 3,943 flops at synthesis, and the rest of the block about 18,400
cells. The estimate is not met by cutting the bank, because the candidate words and the credit stores are what the
grant rate needs (run 01).

Floorplan
---------

The block is a strip between the queue manager to the north and the transmit DMA to the south. Work enters at
the north edge and leaves at the south edge, so the banks stand side by side along the strip with their SRAMs
flush north, and the centre slot between bank 2 and bank 3 holds the arbiter, pause intake and configuration.

The outline was fixed at the RTL freeze from the netlist of run 09, and the specification holds the die to at
most 53,834 um2. Every floorplan works out the slots and the macro places again from the netlist that it is
given, so the values below are those of run 15 on the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Value (run 15)
     - Derivation
   * - cell area with scan flops
     - 23,261.4 um2
     - the synthesized netlist with every flop at the area of its scan twin, the reset synchronizer flops plain
   * - macro area
     - 3,932.5 um2
     - 14 macros of 8.36 x 33.6 um
   * - core
     - 504.31 x 101.52 um, 376 rows of 9,339 sites
     - fixed at the freeze: (cells + macros) / 0.52 of run 09 at an aspect of 5, rows in steps of eight. Run 15
       fills 53.1% of it, and its own area would give 376 rows of 9,539 sites.
   * - die
     - 508.63 x 105.84 um (53,833 um2)
     - core plus a margin of 2.16 um on each side
   * - ring slot
     - 6.48 um at the west end
     - the ring node and its synchronizers beside the west pins
   * - cell density
     - 51.8%
     - cell area over the core less the ring slot and the 14 macro keep-outs of 11.60 x 34.68 um
   * - centre slot
     - 51.57 um at x 199.89 um
     - the centre's 2,711.1 um2 of cells at that density over the core height, on the site grid
   * - bank pitch
     - 63.75 um
     - the width left by the ring and centre slots, shared by the 7 banks (20,550.3 um2 of cells)
   * - macro row
     - y 70.08 to 103.68 um
     - flush with the top of the core

Bank ``b`` starts at x = 8.64 + 63.75 b um, and 51.57 um further east from bank 3 on. Its QS is aimed at the
bank's west edge plus 1.108 um and its PK at the east edge less 1.108 um and its width, so that the keep-outs of
neighbouring banks overlap. Each macro then moves to the nearest x at which its M4 supply pins start half a strap
step (0.512 um) from an M5 strap, and from there by at most 0.3 um to where its pin column meets the M5 and M3
phases below. The places of run 15, lower-left x in um:

====== ============ ============
Bank   QS (MY)      PK (R0)
====== ============ ============
0      9.824        63.088
1      73.328       126.544
2      136.784      190.048
3      252.560      305.776
4      315.968      369.232
5      380.480      432.736
6      443.984      497.248
====== ============ ============

Each bank's QS is mirrored and its PK drawn as is, so that both pin edges (all pins on M4) face the bank's own
channel, and neighbouring banks meet back to back. Each macro sits where its M4 supply pins start half a strap
step from an M5 strap. The pin column of each QS must sit 7 or 19 nm east of an M3 track. At 31 nm (banks 2 and 4
in run 04) the router reached the pins through M5 with M4 patches against the ends of the macro's supply pins, so
such a QS is moved 48 nm east, one M5 pitch, which keeps its M5 phase (run 06). Pins are placed by edge: north
``enq_*`` and ``core_clk`` (at mid-edge, on M7), south ``grant_*`` and ``pause_*``, west ``ring_*``, ``ring_clk``
(M6) and ``scan_*``. One track in four on M6 and M7 is obstructed across the whole outline for chip nets that
cross the block. Cells with six or more signal pins get one site of padding each side.

Clocks
------

``core_clk`` (1.25 ns) enters at the north mid-edge on M7 and drops to a root buffer on the strip's centre line.
The root drives an M6 spine east and west. On each side a spine driver feeds one register tap over each bank's
channel and a macro driver feeds the banks' macro taps; a third driver feeds the centre tap. Every tap is two
buffers from the root. Every clock net that is not a leaf net is held to M5 to M7, with double spacing on the
vertical layers M5 and M7. M6, the one horizontal trunk layer, keeps the default spacing, because it has lost a
quarter of its tracks and room to the strap vias, and with double spacing there the router took 108 trunk nets
down to M4 (run 06). Clock gates hang one level under their tap, and the tree builder builds the leaf trees below
the taps with a skew bound of 40 ps.

A pin under an M5 strap, or within two tracks of its edge, is reached through an M4 or M2 jog from the next free
M5 track. Once the tree is built, every buffer and gate of the core clock network is therefore moved by whole
sites until a free M5 track within one track of each of its trunk pins lies at least three tracks from every strap
edge, and is then held in place. The routing ECO routes again every trunk net that still has routed wire below M5,
and moves the clock cell beside each remaining piece into free room nearby, in up to three rounds (run 11).

Each bank's two macros sit on two macro taps placed between their clock pins. A macro tap is fewer buffers from
the root than the registers behind a register tap, so delay buffers in front of each macro tap hold it back: the
write clocks' tap to about 50 ps ahead of the bank's registers at the slow corner (about 20 ps at the fast
corner), which the macros' 50 ps hold on the write pins needs, and the read clocks' tap to about 10 ps ahead
(about 1 to 5 ps at the fast corner). Run 20 met hold at the fast corner with 15.5 ps to spare over the block. The read address and enable end the first stage's longest paths, while the paths from the read data
had about 85 ps of slack after the tree with the full lead, and the read address pins about 110 ps of hold slack
at the slow corner (run 19). The register taps are brought into line with delay buffers, measured on a sample of
their registers. ``ring_clk`` (10 ns) gets a local tree from its west pin.

The project's own check reports skew over the registers (target 80 ps or less) and insertion delay (350 ps or
less) at the slow and fast corners.

Power
-----

M1 and M2 carry the rails, M5 straps run at a 2.048 um pitch (VDD and VSS alternating), M8 straps at 2.048 um and
M9 straps 1.6 um wide at 21.504 um, with the block's supply pins on M9. M6 and M7 carry no straps, which keeps
their reserved tracks free: the M5 straps sit between two reserved M7 tracks and the M8 straps between two
reserved M6 tracks, so that no pad of a via stack meets a reserved track. The M5 to M8 stacks have one row of
cuts: their M6 pads are then 54 nm tall and keep 85 nm from a wire on the next reserved track, where two rows gave
132 nm pads at 46 nm, under the kit's 72 nm spacing next to wide metal. The macros' M4 supply pins are joined from
the M5 straps that cross them.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Value
     - Basis
   * - clock uncertainty, setup
     - 40 ps
     - jitter and the skew that the tree leaves
   * - clock uncertainty, hold
     - 8 ps
     - skew that the tree leaves between neighbours
   * - derates on cells and nets
     - 5%
     - on-chip variation
   * - derate on the macros
     - 10%
     - their views are typical only
   * - placed worst setup slack at the slow corner
     - -62 ps or better
     - 5% of the period
   * - macro clock lead
     - 50 ps for the write clocks and 10 ps for the read clocks, at the slow corner
     - the write pins' hold at the fast corner; the read address's setup
   * - starting utilization
     - 52%
     - room for hold buffers, repair and padding
   * - placed utilization (cells, taps and macros after placement repair)
     - 62% or less
     - the outline is fixed at the freeze, and the RTL fixes after it raised the placed figure from 53.7% (run
       13) to 57.8% (run 18) and 60.4% (run 19), the last with the walk beside the drain; each of these routed
       with no router violation and no global-route overflow. The bound is the global placer's target density
       (0.62), above which the placer cannot spread the cells to its target, and it was raised from 58% with run
       19

.. include:: plan_bank.rst

.. include:: plan_arb.rst

.. include:: plan_periphery.rst

.. include:: plan_protocol.rst

Hand-off views
--------------

The chip is assembled from the views in build/handoff, which ``make handoff`` builds from the final views of the
layout (build/layout/7_final.*). The target fails if a view is missing or empty, or if the abstract check or its
self-test fails.

================= ======================================= =========================================================
View              File                                    Source
================= ======================================= =========================================================
layout            ``prq.gds``                             the final GDS, copied
netlist           ``prq.v``                               the final netlist, copied
parasitics        ``prq.spef``                            the final extraction, copied
constraints       ``prq_func.sdc``, ``prq_shift.sdc``     each mode read on the final database and written out
abstract          ``prq.lef``                             the abstract writer, with the M6, M7 and M9 obstructions
                                                          rewritten
timing models     ``prq_SS.lib``, ``prq_FF.lib``,         one session for each corner, functional mode
                  ``prq_TT.lib``
================= ======================================= =========================================================

Constraints
~~~~~~~~~~~

The port budgets are measured from the mean clock arrival at the port registers, so each constraint file is read on
the final database with the final parasitics (both corners) and written out with the chosen reference register in
every port delay. The written files need no helper procs. Read back on the final database, they give the same worst
slacks as the source files. Note that the driving cell is written with the name of the slow library.

Abstract
~~~~~~~~

Every fourth track of M6 and M7, counted from the first track of the block's grid, is reserved for chip nets that
cross the block. The abstract keeps each reserved track free of obstructions over the whole outline, within the
wire and one spacing each side (48 nm from the track's centre), and blocks every other track. The strips between
the reserved tracks carry a rule width of 32 nm (``DESIGNRULEWIDTH``), because a strip 160 nm wide would
otherwise ask the top's router for the wide spacing of 72 nm and close every reserved track. The counts below are
those of the fixed outline, in the abstracts of runs 13 and 15.

====== ============================================== ===================================================
Layer  Obstruction                                    Reserved tracks
====== ============================================== ===================================================
M1-M5  the whole outline                              none
M6     414 strips                                     414 of 1,654, at y = 0.016 + 0.256 k um
M7     1,987 strips                                   1,987 of 7,947, at x = 0.016 + 0.256 k um
M8     the whole outline                              none
M9     none, the straps are the VDD and VSS pins      none
====== ============================================== ===================================================

The via stacks from M5 to M8 leave pads on M6 between two reserved tracks. Any pad that comes within the kit's
wide-metal spacing (72 nm next to metal wider than 32 nm) of a reserved wire is written at its own size. With two
rows of cuts the pads stood 46 nm from the reserved wires of 194 of the 405 M6 tracks (run 06); with one row they
keep 85 nm, and in run 08 no pad is written. The M7 pads are 32 nm wide and 96 nm from the reserved wires. No
supply shape may come within one spacing of a reserved track, and the abstract is not written if one does.

The check (checks/abstract.tcl) reads the LEF back with the die area and tracks of the final DEF and the layer
rules of the kit. Its self-test (tests/abstract.sh) must fail a copy with the first M6 strip widened over a
reserved track and a copy with the first M7 strip narrowed off an ordinary track.

================= ==============================================================================================
Item              Passes when
================= ==============================================================================================
outline           the macro's size equals the die area
reserved/M6, M7   no obstruction comes within 48 nm of a reserved track's centre
covered/M6, M7    every other track is blocked over the whole outline, by one obstruction or several end to end
lower_layers      M1 to M5 are blocked over the whole outline
supply_pins       VDD and VSS have shapes on M9
================= ==============================================================================================

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's libraries and the final parasitics, because
with several corners loaded a fast model takes the slow clock-to-output. The constraints are the functional ones
with the ``set_driving_cell`` lines removed at build time (build/handoff/timing_model.sdc), since the model would
otherwise count the input driver into every arc. The worst slacks inside the block, as the sessions that wrote the
models of run 08 report them:

====== ================== =================
Corner Setup, core_clk    Hold, core_clk
====== ================== =================
SS     32.1 ps            43.1 ps
FF     362.7 ps           16.9 ps
TT     282.5 ps           28.6 ps
====== ================== =================

The models leave out exceptions given with ``-to`` or ``-through``, so the functional false path to ``scan_out``
is lost and those outputs are timed as ordinary outputs. ``scan_en`` is held at 0 and has no arcs, and there is no
model of the shift mode.
