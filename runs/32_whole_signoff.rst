Whole sign-off run on run 32
============================

One whole ``signoff run signoff/prq.toml --record -j 10`` was made on the final views of run 32, in a checkout of
6f00149 (the RTL and bench of run 32, with an empty pending list), with most of the machine's memory to itself. It
started at 20:02 UTC and ended after 4 h 2 min with::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 141 s
    PASS  placement    4 of 4 items passed, 322 s
    PASS  bench        16 of 16 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  grid         7 of 7 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 469 s
    PASS  crossings    7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  power        4 of 4 items passed, 3194 s
    PASS  gatesim      24 of 24 items passed, 3475 s
    PASS  rtl          7 of 7 items passed, 3514 s
    PASS  mutants      2 of 2 items passed, 3846 s
    PASS  lvs          7 of 7 items passed, 4065 s
    PASS  macros       7 of 7 items passed, 4335 s
    PASS  ir           2 of 2 items passed, 4491 s
    PASS  electrical   13 of 13 items passed, 5178 s
    PASS  parasitics   3 of 3 items passed, 5182 s
    PASS  slack        36 of 36 items passed, 5189 s
    PASS  corners      11 of 11 items passed, 5192 s
    PASS  exceptions   3 of 3 items passed, 13373 s
    PASS  constrained  19 of 19 items passed, 13376 s
    PASS  clocks       16 of 16 items passed, 13376 s
    PASS  sdc          21 of 21 items passed, 13376 s
    PASS  routing      5 of 5 items passed, 14309 s
    PASS  goals        4 of 4 items passed, 0 s

antenna, rebuilt, frozen, levels and faults are not applicable (the kit has no antenna rules; no rebuilt view,
frozen start, hardened block or planted fault is listed). The record check wrote its 84 figures to
runs/signoff.csv, the table of whole runs, which this run replaces. The worst slack of each mode and corner, in
ns, from the slack check::

    setup/func/SS   0.030215   bank[5] ... classes[3].backlog[17] to bank[5] park register file (read address)
    hold/func/SS    0.042469   within bank 3's class 1 head register
    setup/func/TT   0.28379    grant_ready to the arbiter's output stage
    hold/func/TT    0.025398   bank 4's second-stage index to class 7's head register
    setup/func/FF   0.35722    grant_ready to the arbiter's output stage
    hold/func/FF    0.014498   the arbiter's store of bank 1 to bank 5's word data
    setup/shift/SS  0.90328    core_rst_n to the core reset synchronizer
    hold/shift/FF   0.014498   as in the functional mode

============================== ================================ ===================================
Figure                         run 31 (e274d72, did not end)    run 32 (6f00149)
============================== ================================ ===================================
verdict                        none (killed after 4 h 23 min)   SIGNOFF PASS, 28 passed
setup, SS (both modes)         +31.3 ps                         +30.2 ps
hold, FF (both modes)          +15.5 ps                         +14.5 ps
static IR drop VDD / VSS       2.24% / 1.60%                    2.25% / 1.59%
power (TT, workload)           136.6 mW                         137.5 mW
mutants, general / control     open (pending rows)              26 of 30 / 14 of 20
coverage, lines / branches     open (pending rows)              98.6% / 97.2%
bench, gate-level              open (pending rows)              16 of 16, 24 of 24
goals                          not reached                      4 of 4 (idle 0, unmask 15, mask 3,
                                                                die 53,833 um2)
============================== ================================ ===================================

The IR drop and power rest on the register files' typical view and the 3 mW a macro that the sign-off limits
assume, so they are estimates, and the setup path at SS ends at a register file's read address, whose timing
comes from a typical-only view with a 10% derate. The mutant survivors are general 10, 11, 20 and 30 and control
90, 94, 101, 102, 104 and 106 (testbench record of run 03). The project's own scripts on the same views passed:
``make route-checks`` (skew, insertion, the three rule counts at zero, SLVT 21.0%), ``make scan-shift-final``,
``make four-state`` and ``make equiv`` (run 32's record). The hand-off views were built on run 32 by ``make
handoff``. The release run (``signoff run --release``) was not made.
