Whole sign-off run on run 31
============================

One whole ``signoff run signoff/prq.toml --record -j 10`` was made on the final views of run 31, in a checkout of
e274d72 (the RTL of e2bf1a1, with that commit's pending rows, which listed class_change_out as failing), with the
machine's memory to itself apart from testbench builds, one synthesis and a CI clone test. It started at 14:52
UTC. Checks that ended, in order::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 192 s
    PASS  placement    4 of 4 items passed, 393 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 426 s
    OPEN  bench        15 of 16 items passed, 453 s
    OPEN  coverage     1 of 2 items passed, 475 s
    OPEN  mutants      0 of 1 items passed, 1698 s
    PASS  macros       7 of 7 items passed, 1792 s
    PASS  lvs          7 of 7 items passed, 2823 s
    PASS  drc          3 of 3 items passed, 2918 s
    PASS  power        4 of 4 items passed, 3635 s
    OPEN  gatesim      22 of 24 items passed, 3673 s
    PASS  rtl          7 of 7 items passed, 4332 s
    PASS  crossings    7 of 7 items passed, 4916 s
    PASS  electrical   13 of 13 items passed, 5079 s
    PASS  parasitics   3 of 3 items passed, 5086 s
    PASS  slack        36 of 36 items passed, 5096 s
    PASS  corners      11 of 11 items passed, 5096 s
    PASS  ir           2 of 2 items passed, 5123 s
    PASS  exceptions   3 of 3 items passed, 14984 s
    PASS  constrained  19 of 19 items passed, 14985 s
    PASS  clocks       16 of 16 items passed, 14985 s
    PASS  sdc          21 of 21 items passed, 14986 s

antenna, rebuilt and frozen are not applicable (the kit has no antenna rules; no rebuilt view or frozen start is
listed). bench, coverage, mutants and gatesim are open on the pending rows of e274d72: design_review failed on that
RTL in class_change_out (design review T-15), on the RTL and on both netlists from every start, and the mutant and
coverage checks need every run to pass. The fix of T-15 (merge f758aad) came later, and on cf408ff the bench,
coverage and mutant checks pass when run alone (testbench record of run 03). Timing met in both modes at SS, TT
and FF, with +31.3 ps setup at SS and +15.5 ps hold at FF inside the block (the integration manual gives the port
slacks), and static IR drop is 2.24% on VDD and 1.60% on VSS (estimates, each SRAM taken as 3 mW beside its
Liberty power). The crossing check passes with the ring node reading no synchronizer's first stage.

The run had not ended at 19:15 UTC, after 4 h 23 min: the routing check was working through its tiles, and goals,
levels, faults and record had not run. It gave no verdict and wrote no runs/signoff.csv, so the table of whole runs
(runs/signoff.csv) still holds an earlier run. The next whole run belongs on a layout of the current RTL.
