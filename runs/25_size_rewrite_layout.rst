Run 25: the arbiter rewrite laid out, insertion delay over the limit
====================================================================

Run 25 is ``make final`` on b841d45, whose RTL is 7c8787f: run 24's RTL with the arbiter's round
compares rewritten to fewer cells (sign-off size count 149,682 against the limit of 150,000). The flow is run
24's. Timing closed, and every rule count is zero, but the clock check on the final database fails on insertion
delay at SS::

    PASS skew/core_clk/slow   41.2 ps over 30102 registers, limit 80 ps (earliest 315.8 ps at ...)
    FAIL insertion/core_clk/slow 357.0 ps, limit 350 ps (at bank[5].bank_unit.classes[2].link[1]$_DFF_P_/CLK)

Cause
-----

The tree builder built the gated trees with skew on purpose, which it keeps where it saves area (the flow log
reads ``CTS-0920 The tree has skew on purpose, planned within 13 ps``). On run 24 the same trial did not pay and
the trees stayed balanced (``CTS-0911``). The gated trees of bank 1 then spread by 12 to 17 ps inside each tree,
and the tap tree above them grew to seven levels to balance its registers against them::

    core_clk_tap_bank1_net  4862 sinks  path depth 5 - 7  latency 176.8 - 208.4 ps  skew 31.6 ps
    core_clk_tap_bank5_net  3231 sinks                    latency 154.2 - 181.2 ps  skew 27.0 ps
    other taps                                            latency 115.1 - 148.8 ps

The flow brings every tap into line with the latest one by delay buffers in front of the others, so bank 1's tap
tree set the insertion delay of the whole clock, about 40 ps later than run 24's.

Fix
---

The gated trees are built with ``-max_skew 0``, which asks the tree builder for no skew on purpose (the tap
trees keep the 40 ps bound). ``-may_skew 0`` was tried first and changed nothing: the builder reported the same
planned skew, and the CTS stage gave the same trees. Run 26 is the layout with the fix.

============================= ================================ ================
Figure                        run 25 (RTL 7c8787f)             limit
============================= ================================ ================
placed setup (SS, estimate)   -41.1 ps
setup, final (SS)             +28.8 ps                         0
hold, final (SS / FF)         +41.6 / +17.8 ps                 0
router violations             0                                0
trunk nets with wire below M5 0 of 1,747                       0
padding, reserved tracks      0 and 0                          0
skew, core_clk (SS / FF)      41.2 / 33.1 ps                   80 ps
insertion, core_clk (SS / FF) 357.0 / 240.9 ps                 350 ps
============================= ================================ ================

Run on run 25: ``make final``, ``make checks route-checks`` (the insertion miss above). Not run: scan shift,
equivalence, the SLVT share on the final database and every sign-off check, since the database was replaced by
run 26.
