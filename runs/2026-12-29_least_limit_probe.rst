Burst client at other slot counts
=================================

The read-side tests ran the burst client on 30 slots in a row on every
client, and on 20 and 35 slots on client 2 (runs/2026-12-29_rescue_streak.rst).
A search for a run that catches mutant survivor 4 (the streak's readable
compare held at 0 in client 9's copy only) ran client 9 on every slot
count from 6 to 60 in a row at its least pace limit, at all 16 phases,
on the 16-client build of ``364edbc``, with and without the mutant. It
found a catching run, and runs that fail on the RTL itself.

Survivor 4
----------

On 30 slots client 9 uses the streak often (2,159 rescues and 2,491
streak cycles in a traced run at phase 7), but without it the client
loses about 40 blocks once, in the first 3,000 cycles, and then keeps
its pace, within the bench's allowance of the limit plus 50 blocks. On
32 slots at the least limit of 36 it keeps losing blocks without the
streak:

.. list-table::
   :header-rows: 1

   * - Run (client 9, seed 1)
     - RTL of ``364edbc``
     - Streak compare of client 9 held at 0
   * - ``+slots=32 +limit=36 +phase=15``
     - pass, 24,000 of 24,000 blocks, at all 16 phases
     - fail, 23,884 of 24,000 blocks

The run is now the third extra bench of the sign-off configuration
(``88ef508``). Each run takes 5 to 6 s. The function checks of
``88ef508`` (``make function-checks``, 3 jobs, 33 minutes) pass: bench 16
of 16 items with 50 s of simulation, coverage 3 of 3, and mutants 30 of
30 in all and 20 of 20 in control (96.7% and 95.0% by the main bench
alone). The mutant of survivor 4 is now drawn as number 4 and caught by
this run::

    4,all,caught,"qufu_fxrx_tb.test=read_pace_burst_client,client=9,slots=32,limit=36,phase=15,seed=1",
      "rtl/fxrx_read_arbiter.sv:468: 'client_readable[c] >= READABLE_BITS'(2 * RESCUE_WORDS)' stuck at 0 ..."


Misses of the RTL
-----------------

Runs of ``bench +test=read_pace_burst_client +seed=1`` on the 16-client
build of ``364edbc``, client 2 unless named, at the least pace limit of
the interface guide (Client contexts):

.. list-table::
   :header-rows: 1

   * - Slots in a row
     - Limit
     - Phases passing
     - Failure
   * - 19, client 9
     - 26 (28 and 30 too)
     - 15 of 16 (phase 7 fails)
     - 13,932 of 14,250 blocks, group 4.972 blocks a cycle at limit 30
   * - 19, client 2
     - 26, 28, 30
     - 16 of 16
     -
   * - 46
     - 34
     - 9 of 16
     - 33,760 of 34,500 blocks at phase 2, group 4.938
   * - 52
     - 37
     - 4 of 16
     - 38,238 of 39,000 blocks at phase 0, group 4.936
   * - 58
     - 39
     - 1 of 16
     - 42,006 of 43,500 blocks at phase 0, group 4.876
   * - 60
     - 40
     - 4 of 16
     - underflow at phase 0, group 4.872

At 46 slots limits of 40 to 52 passed the four phases tried (0, 5, 10
and 15). At 58 slots a limit of 48 still fails one of them (local-fault
pairs after data at phase 10), and at 60 slots a limit of 52 fails two.
So clients of 46 slots and more in a row fall behind at their least
limit, the longest runs at any limit tried, and the RTL needs a repair
there, as it does for client 9 on 19 slots.
One run of each kind is a listed miss of ``make read-side-tests``
(``66d70d0``); a listed miss that passes fails the tests, which was seen
once by listing a passing run.

Causes
------

Traces of the failing runs (``$display`` in scratch copies of the RTL)
show two causes and leave a third part open:

* The readable count of a context stops at 8 words. R1c takes off the
  last cycle's grants and R2 the grants of its own cycle, so the grants
  of any three cycles in a row of one client add up to at most 8 words,
  2.67 a cycle, against the 2.5 that a burst of 58 slots needs. Client 2
  on 58 slots was granted 1, 4, 3, 1, 4, 2, 2, 3, 3 words in nine
  cycles, its pace stayed at the limit of 40 and blocks were lost in
  every round.
* The start flag of a rescue is held for one cycle only, and rescues
  are at least four cycles apart. Client 9 on 19 slots at phase 7
  crossed its start one and two cycles after client 7's rescue, so its
  burst ran without one. Its first bank was then written again and
  again, and the stuck rescues every eight cycles went to the
  lower-numbered small clients that were also stuck. Client 2 wins such
  ties, so it passes.
* A client of 46 slots and more is in R1c in every cycle, so it never
  takes a start rescue. In a trace of client 2 on 58 slots, 42% of its
  candidates were cut at a written bank and 32% had a count under four.
  Its loss is exactly one or two blocks in every 16-cycle round, a
  ceiling whose cause was not found.

A trial version, not committed, raised the readable window to 10 words
and held the start flag while pace is added, until the client is
rescued. It passed the read-side sweep (677 of 677) and all 16 phases of
client 9 on 19 slots at limits 26, 28 and 30, but left clients of 46 to
60 slots failing at many phases (client 2 on 58 slots at limit 40: 2 of
16 phases, on 60 slots at limit 52: 14 of 16), and client 9 on 15 slots
at phase 14 fell 78 blocks short at limit 22, a run not tried on the RTL
of ``364edbc``. Its function checks and synthesis were not run.

Not covered: windows shorter than 12,000 cycles, the 24-client build at
these slot counts, and runs of 36 to 45 slots on other clients than 9.
