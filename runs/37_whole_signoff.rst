Whole sign-off run on run 37
============================

One whole ``signoff run signoff/prq.toml --record -j 8`` was made on the final views of run 37, in a checkout of
49650c8 (the RTL, bench, constraints and flow of run 37, with an empty pending list), beside testbench builds of at
most four jobs, the hand-off build of run 37 and one run of ``.ci/run``. It started at 19:35 UTC and ended after
4 h 34 min with::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  bench        16 of 16 items passed, 937 s
    PASS  coverage     3 of 3 items passed, 1501 s
    PASS  crossings    7 of 7 items passed, 1605 s
    PASS  rtl          7 of 7 items passed, 4405 s
    PASS  grid         7 of 7 items passed, 4548 s
    PASS  drc          3 of 3 items passed, 4794 s
    PASS  lvs          7 of 7 items passed, 5123 s
    PASS  gatesim      24 of 24 items passed, 5134 s
    PASS  macros       7 of 7 items passed, 5230 s
    PASS  power        4 of 4 items passed, 5746 s
    PASS  placement    4 of 4 items passed, 5756 s
    PASS  mutants      2 of 2 items passed, 6076 s
    PASS  ir           2 of 2 items passed, 6180 s
    PASS  electrical   13 of 13 items passed, 6670 s
    PASS  parasitics   3 of 3 items passed, 6679 s
    PASS  slack        36 of 36 items passed, 6688 s
    PASS  corners      11 of 11 items passed, 6689 s
    PASS  exceptions   3 of 3 items passed, 15321 s
    PASS  clocks       16 of 16 items passed, 15322 s
    PASS  constrained  19 of 19 items passed, 15322 s
    PASS  sdc          21 of 21 items passed, 15323 s
    PASS  routing      5 of 5 items passed, 16450 s
    PASS  goals        4 of 4 items passed, 0 s

antenna, rebuilt, frozen, levels and faults are not applicable (the kit has no antenna rules; no rebuilt view,
frozen start, hardened block or planted fault is listed). The record check wrote its 132 figures to
runs/signoff.csv, the table of whole runs, which this run replaces. The worst slack of each mode and corner,
in ns, from the timing files of the slack check::

    setup/func/SS   0.028478   bank 5's class backlog to its QS register file's read address (an estimate)
    hold/func/SS    0.038575
    setup/func/TT   0.237179
    hold/func/TT    0.026021
    setup/func/FF   0.314069
    hold/func/FF    0.015645
    setup/shift/SS  0.894715
    hold/shift/FF   0.015645   as in the functional mode

============================== ================================ ===================================
Figure                         run 32 (6f00149)                 run 37 (49650c8)
============================== ================================ ===================================
verdict                        SIGNOFF PASS, 28 passed          SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, recordSHORT
setup, SS (both modes)         +30.2 ps                         +28.5 ps
hold, FF (both modes)          +14.5 ps                         +15.6 ps
static IR drop VDD / VSS       2.25% / 1.59%                    2.23% / 1.59%
power (TT, workload)           137.5 mW                         135.1 mW
mutants, general / control     26 of 30 / 14 of 20              26 of 30 / 14 of 20
coverage, lines / branches     98.6% / 97.2%                    98.7% / 97.3%
bench, gate-level              16 of 16, 24 of 24               16 of 16, 24 of 24
size check                     not recorded                     145,791 cells
============================== ================================ ===================================

The IR drop and power rest on the register files' typical view and the 3 mW a macro that the sign-off limits
assume, so they are estimates (integration manual, Power), and the setup path at SS ends at a register file's read
address, whose timing comes from a typical-only view with a 10% derate. The mutant survivors are general 1, 10, 21
and 27 and control 91, 96, 97, 104, 106 and 107 (testbench record of run 03 gives what was tried for each). The
equivalence of the RTL check rests on 20,000 random cycles for one of 96,317 compare points
(``cfg.parked_sample[10]``), as its note says. The project's own scripts on the same views passed: ``make
route-checks``, ``make scan-shift-final``, ``make four-state`` and ``make equiv`` (run 37's record). The hand-off
views were built on run 37 by ``make handoff``. The listed miss of the post bounds (posts_during_stamp_hold) is not
in the bench's default runs and so not in this run. The release run (``signoff run --release``) was not made.
