Whole sign-off run on run 36
============================

One whole ``signoff run signoff/prq.toml --record -j 8`` was started on the final views of run 36, in a checkout of
d58711a (the RTL and bench of c42053b, with the mutant row on the pending list), with only testbench builds of at
most four jobs beside it. It ran from 17:22 to 19:34 UTC and was stopped after 2 h 12 min, once run 37 had laid out the granted
stamps of the class records, so that the whole run could be made on the RTL that mends them. No verdict was
printed and the record check did not run, so runs/signoff.csv still holds run 32's figures. The checks that had
ended, in order::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 405 s
    PASS  bench        16 of 16 items passed, 617 s
    PASS  placement    4 of 4 items passed, 1723 s
    PASS  coverage     3 of 3 items passed, 1820 s
    PASS  grid         7 of 7 items passed, 3099 s
    PASS  lvs          7 of 7 items passed, 3125 s
    PASS  drc          3 of 3 items passed, 3745 s
    PASS  rtl          7 of 7 items passed, 3761 s
    PASS  macros       7 of 7 items passed, 4307 s
    PASS  crossings    7 of 7 items passed, 4433 s
    PASS  gatesim      24 of 24 items passed, 4730 s
    PASS  electrical   13 of 13 items passed, 4858 s
    PASS  parasitics   3 of 3 items passed, 4874 s
    PASS  slack        36 of 36 items passed, 4881 s
    PASS  corners      11 of 11 items passed, 4882 s
    PASS  power        4 of 4 items passed, 4929 s
    OPEN  mutants      1 of 2 items passed, 5589 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

antenna, rebuilt and frozen were not applicable. The slack check's timing reports give the same worst slacks as
the check run alone on these views, +34.5 ps of setup at SS and +15.8 ps of hold at FF. The ir, exceptions, constrained, clocks, sdc, routing and goals
checks had not ended. The mutant check drew the same mutants as the run alone on c42053b (run 36's record) and left
the same survivors: general 0, 1, 11, 21 and 27, control 91, 96, 97, 104, 106 and 107. The testbench case
note_word_behind, added after this run, catches general mutant 0 (testbench record of run 03).
