Run 11: clock cells clear of the M5 straps
===========================================

Run 10 left clock trunk wire below M5 on 45 of 1,929 trunk nets by the count on the detailed route. The count
was then read on the database before the routing ECO. On the final database it is 38. The 38 nets hold 39 pieces of
M2 or M4 between 4.1 and 6.4 tracks long, each beside a pin of a clock buffer or a clock gate:

=========================== ======
Nearest pin                 Pieces
=========================== ======
buffer input (A)            26
buffer output (Y)           7
clock gate input (CLK)      6
=========================== ======

The geometry of the pieces shows two causes. Most pins lay under an M5 strap or within two tracks of its edge.
The router then came down on the first free M5 track beside the strap, three to four tracks from its edge, and
reached the pin along M4 (for example ``core_clk_spine_east_net``, 249 nm of M4 from the M5 track at x = 474.012 um
to the pin of ``core_clk_tap_bank6`` under the strap at 474.196 to 474.316 um). The rest join a buffer's output
to the input of a clock gate that abuts it, within one routing cell, where the router runs M2 from pin to pin.

Fix
---

After the tree is built and balanced, each buffer and gate whose input is on a trunk net is moved by whole sites,
at most ten, to the nearest place where a free M5 track within one track of each of its trunk pins lies at least
three tracks from every strap edge. It is then held FIRM, so later legalisation leaves it there. Of 6,101 clock
cells, 1,324 moved and 10 found no such place. The routing ECO then routes again every trunk net with stray wire
below M5 (13 nets) and makes up to three rounds in which the clock cell beside each stray piece is moved into free
room within 60 sites, in its row or the next two rows above and below, and all its nets are routed again.

Results
-------

============================= ======================= =========================
Figure                        run 10 (c3818a5)        run 11 (54dc31e)
============================= ======================= =========================
trunk nets with wire below M5 38 of 1,929             6 of 1,929
setup, final (SS)             +27.6 ps                +30.0 ps
hold, final (SS / FF)         +39.6 / +15.2 ps        +40.9 / +16.0 ps
router violations             0                       0
skew, core_clk (SS / FF)      36.7 / 26.2 ps          38.5 / 25.5 ps
insertion, core_clk (SS / FF) 302.5 / 205.4 ps        302.9 / 203.9 ps
padding, reserved tracks      0 and 0                 0 and 0
SLVT share                    20.3% of 176,455 cells  24.4% of 177,095 cells
area                          31,448 um2              31,535 um2 (62%)
============================= ======================= =========================

Run 10's skew and insertion figures are those of the final database. The SLVT share rose because the setup repair
after the tree took a different course (112,257 cells resized against 66,941). It stays under the limit of 28%.

Still open
----------

Six nets keep a piece of M2 or M4 of 4.3 to 6.3 tracks. Four join a buffer to a clock gate beside it, and the ECO
found no gap within 60 sites and two rows for the gate (2.6 um wide) or its driver. The other two are a buffer input
and a buffer output that the router reaches from a free M5 track beyond the four-track reach. Run 11 has had no
sign-off run of its own: its figures come from the flow and the project's checks. The whole sign-off run was made on
run 10.

.. image:: route_11.png
   :width: 100%
