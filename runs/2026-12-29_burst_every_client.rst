Read side: the burst client on every client
===========================================

The test ``read_pace_burst_client`` held client 2, 30 slots in a row at
pace limit 27, at every phase of the lanes on the RTL of ``2ac69d6``
(runs/2026-12-28_read_burst_rescue.rst). It now takes the big client as
``+client=N`` (client 2 by default), which trades places with client 2 in
the small clients' order, and the length of the steady window as
``+window=N``. It also checks the big client's blocks over the window
against its pace: the client may lag by at most its pace limit and 50
blocks, the pace of ten cycles of the pipeline.

Every other client of a 16-client build
---------------------------------------

``READ_SIDE_SWEEP=1 make read-side-tests`` runs the big client on each of
the other 15 clients at all 16 phases (the runs below came from the same
testbench build, run by hand with the same options). On the RTL of
``2ac69d6``, 17 of the 240 runs fail:

.. list-table::
   :header-rows: 1

   * - Big client
     - Phases failing
   * - 0
     - 2, 4, 11
   * - 1
     - 4, 10, 14
   * - 4
     - 10, 11
   * - 6
     - 6
   * - 7
     - 5, 9, 10
   * - 10
     - 7, 8
   * - 11
     - 6
   * - 12
     - 10
   * - 13
     - 7
   * - 3, 5, 8, 9, 14, 15
     - none

In the failing runs the big client is granted 0.9217 to 0.9340 words a
cycle against 0.9375, so it sends 22,142 to 22,416 blocks in the
12,000-cycle window against 22,500 paced, and the group sends 4.9702 to
4.9935 blocks a cycle. Client 12 at phase 10, for example, sends 4.9705
blocks a cycle and its fill climbs from 223 to 402 words in 13,000
cycles.

The 17 runs are listed misses of ``make read-side-tests``. Each one runs
in CI and is reported as MISS while it fails. A listed miss that passes
fails the tests until it is taken off the list. That rule was seen to
work on a copy of the script that listed two passing runs (client 3 and
client 5 at phase 0): both failed with "a listed miss that passes". The
sweep at 24 clients was not run.

What a trace shows
------------------

A trace of the arbiter's rescue inputs over 400 cycles (25 bursts of the
big client), from a copy of the RTL with a display added, was read for
four failing runs:

.. list-table::
   :header-rows: 1

   * - Big client, phase
     - Bursts with a start rescue
     - Mean pace when the burst begins (blocks)
   * - 0, 2
     - 14 of 25
     - 0.76
   * - 12, 10
     - 16 of 25
     - 1.64
   * - 13, 7
     - 17 of 25
     - 2.32
   * - 7, 5
     - 24 of 25
     - 1.08

In the first three, a burst often begins while the client is still
granted the last words of the one before, so it is not idle and no start
rescue is taken. The stuck rescue then acts, but at most once in eight
cycles. In the fourth, nearly every burst has its start rescue, and the
client is still granted nothing in the cycle after its first grant, so
its pace reaches 23 to 27 blocks and a few blocks are lost in some
bursts. Both are causes of the rescue as built, and the RTL is not
changed yet.

New run for the mutants
-----------------------

Mutant 90 of the draw on ``2ac69d6`` inverts client 12's test of four
readable words in the rescue, so client 12 is rescued only with fewer than
four. No run of the main bench rescues client 12. An extra bench of the
sign-off configuration runs ``+test=read_pace_burst_client +client=12
+phase=5 +window=3200`` (3,200 cycles, 5 to 9 s), where client 12 holds
its pace exactly (6,000 of 6,000 blocks) and is rescued 665 times, each
time with eight readable words. With mutant 90 the run fails (5,596
blocks against 6,000 paced, group 4.875 blocks a cycle). The mutant check
with the extra bench catches 29 of 30 and 20 of 20. The bench check
passes 16 of 16 with it, and the read-side tests 69 of 69 with the new
pace check (before the listed misses were added).

Mutant 10 holds candidate 0's ``pick_before_last`` at 1 from client 14's
term on. It changes only the row of a word two rows on, which a candidate
reaches only if its column and three cycles of reads add up to 14. A
client's readable count is at most 8, and R1c grants only words that
lie within it, so the sum is at most 13 and no read uses that row. A
count of granted reads that use it found none in the one-client, ppm,
virus, queue, backpressure, fault and calendar runs or in the new run.
This is reasoning and a count in simulation, not a proof, and mutant 10
stays a survivor.
