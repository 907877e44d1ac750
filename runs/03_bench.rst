Run 03: testbench on the 7-bank RTL
===================================

The sign-off command's bench check (Verilator, 14 items) on commit 045259a passed 6 items. Eight runs end in
BENCH FAIL; each stands in signoff/pending.

============== ========================================================================================
Run            First miss
============== ========================================================================================
workload       grant_idle: no word presented with ``grant_ready`` high and work in 7 banks
pause_flight   dwrr_bound: class 1 queues differ by 4.226 quanta (bound 4)
post_race      grant_idle with work in 2 banks
dwrr_banks     grant_idle with work in 2 banks; worst spread 4.269 quanta
bank_rates     grant_idle with work in 7 banks; one-segment bank 10 idle cycles
limits         dwrr_bound: 4.145 quanta
pause_resume   grant_idle with work in 7 banks (passes under tb/run.sh alone)
registers      grant_idle with work in 4 banks
============== ========================================================================================

Figures from the workload run: ``grant_idle_cycles`` 4, ``unmask_cycles`` 19, ``pause_mask_cycles`` 2. Bank rates:
two queues in the first and last bank give 1,000 grants in 1,000 cycles; a single bank alone gives 735 grants in
1,000 cycles.

The sign-off command runs each test with ``+verilator+seed+1``, which reseeds the testbench's random stimulus. The
testbench's own script passes no seed, so the two see different traffic. That is why ``pause_resume`` passes under
tb/run.sh and fails under the sign-off command; it is the same idle-cycle fault as in ``workload``.

Causes and fixes
----------------

Pause mask. A word picked by stage A in the cycle before the registered XOFF reached the mask was taken back at the
output stage, which left an idle grant cycle. Stage A now also masks ``xoff_ahead``, the classes that the frame
held in the pause intake's P0 pauses at the next edge, and the output stage masks one cycle later with the
arbiter's copy of ``xoff``. The word picked before the mask is presented, at ``t + 2`` for a frame sampled at ``t``,
so ``pause_mask_cycles`` is at most 3 (commit 3f9ce23).

Posts to a held head. A post to the queue that a head engine holds kept that engine from forming for the cycle. The
word is now cut from the backlog before the post and the engine register takes both, the sum built from registers
ahead of the engine multiplexer (906ede5). An earlier attempt that added the post in place of the block also fixed
``post_race``; its extra idle misses in ``dwrr_banks`` come from the second fault below, not from the post.

Returned words and rounds. Refunds returned the bytes of words formed for later rounds to the deficit, but not the
quanta that their visit ends had added, so a list that was rounds ahead at the pause served several rounds in one
visit. Each word now carries three undo bits, and a returned word takes back its visit end's quantum and the round
it closed. Lists keep their round through the park and the walk, and the arbiter holds a paused class's round
until every bank has walked its park list (58286d8). A queue that emptied its backlog into words still in the FIFO
and was posted to again restarted its list at the broadcast round and was served twice in the rounds that its
candidates held; the list now keeps its round while the class has candidates in the bank (6ebf59e).

Visit ends against posts. A post that had not aged went ahead of the visit end that follows a loaded head, so a
bank of one-segment visits formed a word every two cycles while posts arrived. Visit ends now come ahead of posts
that have waited less than two cycles (fccbcb0).

Results
-------

Sign-off bench check on fccbcb0::

    FAIL  bench        11 of 19 items passed, 198 s
    figures: bench_grant_idle_cycles=0 bench_unmask_cycles=20 bench_pause_mask_cycles=2

============== ================================ ===================================================
Run            045259a                          fccbcb0
============== ================================ ===================================================
workload       grant_idle (4 cycles)            pass, spread 3.36
resets         pass                             pass, spread 2.82
reset_cases    pass                             pass
pause_flight   dwrr_bound 4.226                 dwrr_bound 4.008 at edge 6592
post_race      grant_idle                       pass
dwrr_banks     grant_idle, spread 4.269         grant_idle in 11 cycles, all in the drain, spread 3.09
bank_rates     grant_idle, 10 cycles            grant_idle, 15 cycles
limits         dwrr_bound 4.145                 pass, spread 3.41
pause_resume   grant_idle                       pass
registers      grant_idle                       pass
============== ================================ ===================================================

Over five stimulus seeds (the sign-off one, none, and 2 to 4) the same RTL passes 35 of 50 runs against 10 for the
RTL of 045259a. ``dwrr_banks`` and ``bank_rates`` fail with every seed, ``limits`` with four of them (up to 4.44
quanta) and ``pause_flight`` with the sign-off seed only.

Open
----

- In ``bank_rates`` and ``dwrr_banks`` one bank forms every word while the others hold only next-round credits. In
  ``bank_rates`` bank 0 takes posts to idle queues (two QS writes each) and ends one-segment visits (one write each),
  which the single QS write port cannot carry at a word a cycle. In the drain of ``dwrr_banks`` bank 1 forms about
  two words in three cycles. The round rule keeps the other banks from filling in.
- In ``pause_flight`` (4.008) and in ``limits`` with other seeds the spread passes 4 by little. The DWRR bound counts
  one visit in progress as one quantum, but a visit may carry up to 4,095 bytes of deficit, which is 0.81 of the
  smallest quantum in these runs. In ``limits`` a bank that resumes with its list behind the class round can also
  lose a round at its catch-up, when another bank's credits advance the round before its first credit arrives.
- The Murphi models do not cover the undo bits or the kept rounds, and were not rerun. Synthesis and timing were
  not run on these commits, only lint.
