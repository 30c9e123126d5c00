Read side: rescue at the start of a burst
=========================================

A client of 30 slots in a row with the interface guide's pace limit of
27 blocks fell behind its pace and overflowed when the lanes reached it
at most phases against the read calendar walker. The new directed test
``read_pace_burst_client`` runs that client (client 2 on rows 37 to 126,
low 14, start 216, high 622) among 15 or 23 small clients at each of the
16 phases of the lanes. On the RTL of ``25df26b`` it failed at phases 2
to 11 and 14 with 16 clients and at phases 1 to 7 and 11 with 24. At 16
clients and phase 5, client 2 was granted 0.87 words a cycle against
0.9375, its fill climbed from 256 to 621 words in 5,000 cycles, and it
faulted (CLIENT_FAULTS[2]). The existing ``read_pace_big_client`` passed
only because its lanes meet the walker at phase 0.

Cause
-----

A trace of the arbiter at 16 clients and phase 5 shows one round of
client 2. The walker adds 5 blocks of pace in each of 6 cycles. The
client's own writes of the burst walk the banks at the same rate and in
the same order as its reads, so R2 granted 1, 0 and 2 words in the first
three cycles in which it could, each run cut by a bank that the write
queue had taken. With 20 blocks in flight in the pipeline, the pace then
reached the limit of 27 and 2 to 4 blocks were lost in most rounds::

    cycle  pace  added  granted  first bank  written banks
    56019    16      5        1           2  0 3 4 5
    56020    21      5        0           3  0 1 3 5
    56021    24      5        2           3  5
    56022    27      0        4           5  2

The rescue then in the arbiter could not help. It began at 12 blocks of
pace with no grant in two cycles, but client 2 was granted a word every
other cycle, and rescues were at least eight cycles apart.

Fix
---

The arbiter now rescues a client in two cases (plan, section R1 and R2,
arbiter):

* Start. A running client that does not request, has no grant or R2
  candidate in flight and will be owed three words after the next edge.
  Its read position is then exact two cycles ahead, so its next four
  banks are kept out of the write pick and its first grant is four
  words. The rescued client counts as behind at its next pick, so it is
  candidate 0.
* Stuck. Four words of pace (was 12 blocks) and no grant in two cycles.

A start is taken first. Rescues are at least four cycles apart, and a
stuck client is rescued eight cycles or more after the last rescue. A
client is behind from three words (was four). Variants that were tried
before this one ran on an exploratory copy of the testbench with the same
16-client layout (its 24-client layout packs the small regions in client
order, unlike the test's):

.. list-table::
   :header-rows: 1

   * - Variant
     - Phases failing, 16 clients
     - 24 clients
   * - RTL of ``25df26b``
     - 2 to 11, 14
     - 1 to 7, 11
   * - Reservation for any client owed three words with nothing in flight, no spacing, no forced pick
     - 2, 5, 7 to 10 (group 4.96 to 4.99)
     - not run
   * - Start rescue and the old stuck rescue, spacing of eight, behind at four words
     - 10, 11
     - not run
   * - Start rescue and a stuck rescue at 6 blocks, spacing of eight
     - 3 to 12
     - not run
   * - Start rescue alone, behind at two words
     - all 16
     - not run
   * - Start rescue alone, behind at three words
     - none
     - 4
   * - Start rescue, stuck rescue at four words, behind at three words (this change)
     - none
     - none

Results
-------

Runs on this machine of the working tree that became the commit, with
``make read-side-tests`` (37 runs), ``make function-checks`` and ``make
review-tests``:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of ``25df26b``
     - This change
   * - ``read_pace_burst_client``, 16 clients
     - 5 of 16 phases pass
     - 16 of 16, group 4.9950 to 5.0012 blocks a cycle
   * - ``read_pace_burst_client``, 24 clients
     - 8 of 16 phases pass
     - 16 of 16
   * - Other read-side runs
     - 5 of 5
     - 5 of 5
   * - Sign-off bench, coverage, mutants
     - not run
     - 16 of 16, 3 of 3, 2 of 2
   * - Review tests
     - not run
     - 6 of 6 and scan_en
   * - Virus run out, blocks a cycle
     - 5 (on ``ca12271``)
     - 4.997

Least pace limit
----------------

The interface guide now gives the least pace limit as a figure: the
larger of ``16 + ceil(32 * (s - 5) / 75)`` blocks and the pace in flight
plus 7, and 8 blocks more for a run of 31 to 45 slots in a row. The test
takes the slots and limit of client 2 as options, and the read-side runs
hold it at 20 and 35 slots in a row at their least limits, at every
phase:

.. list-table::
   :header-rows: 1

   * - Client 2, 16 clients
     - Phases passing
     - Lowest group out
   * - 20 slots in a row, limit 23
     - 15 of 16 (phase 7 fails)
     - 4.9843
   * - 20 slots in a row, limit 27
     - 16 of 16
     - 4.9970
   * - 35 slots in a row, limit 37
     - 16 of 16
     - 4.9988
   * - 35 slots in a row, limit 29 (phases 3, 6 and 9 only)
     - 0 of 3, client 2 faults
     - 4.9268

So 23 blocks, which ``16 + ceil(32 * (s - 5) / 75)`` gives at 20 slots,
is not enough for 20 slots in a row, and the figure takes the pace in
flight plus 7 instead. The runs at limit 23 and 29 show that the test
fails below the figure. The other points of the guide's paragraph come
from the exploratory bench at six phases (0, 3, 6, 9, 12 and 15) and 16
clients. Passing: 10 slots in a row at 17, 25 in a row at 25, 32 in a
row at 36, 40 in a row at 35 and 39, 40 slots on every other slot at 31,
45 in a row at 38, 50 at 36 and 60 at 40. Failing: 32 in a row at 28, 35
in a row at 33, 40 in a row at 31 and 40 on every other slot at 17. No client of 80 slots
ran at its limit of 48 in these runs; the sign-off bench's one-client
run has 80 slots.

The mutant draw moved with the edit of the arbiter and left three
survivors: 10 (``pick_before_last`` stuck at 1 for one candidate and
client), 91 (the readable-words condition of the rescue inverted) and
101 (one client's request at one grant count stuck at 0). The main
bench already has its twelve runs, so it does not run the burst client.
Each survivor sits in one client's or one candidate's logic, in a case
that no run of the main bench reaches: 91 is client 12's readable-words condition (no
bench run rescues client 12), 101 is client 15's request after a cycle
in which it was granted four words, and 10 holds candidate 0's
``pick_before_last`` at 1 (the stuck term is client 14's), which matters only when a
candidate's reads cross two row boundaries within three cycles at the
end of its region. An extra bench that ran the burst client at phase 5
did not catch any of them (its client is client 2), so it was not kept.
Each still needs a better test. On ``2ac69d6`` (below) the mutants
catch 29 of 30 and 19 of 20, and the survivors are 10 and 90, the same
readable-words condition of client 12.

Layout
------

All runs with the read control region, at SS with placement parasitics,
8 threads for placement and 6 for the clock tree.

.. list-table::
   :header-rows: 1

   * - RTL
     - Placement repair
     - Clock tree repair
   * - ``ca12271`` (previous record)
     - -90.0 ps, 73 endpoints
     - -89.2 ps, TNS -23.0 ns
   * - ``25df26b``, R1b counted in one prefix a group
     - -20.0 ps, 26 endpoints, TNS -0.245 ns
     - -22.0 ps, TNS -0.5 ns, hold met in func and shift
   * - ``5b31793``, this change
     - -449.6 ps at 1,112 endpoints before repair, stopped
     - not run

The clock tree of ``25df26b`` built in 433 s and its setup repair took
2,359 s. Its misses are R1b's picks, as after placement.

On ``5b31793`` the worst endpoint was ``rescue_banks_q``: the start case
read R1b's request, and the rescued client was found by a chain over all
16 clients before its column selected the banks. Commit ``402df73``
reads the request of a client with no grant in flight from the
registered ready and credit flags (it requests only at grant count 0),
finds the rescued client by a parallel prefix and selects banks worked
out for every client beside it. A yosys equivalence run proves all 5,725
registers and outputs of the arbiter equal to those of ``5b31793``. Its
placement started repair at -456.8 ps at ``rescue_wait_q``, because the
rescue flag ORed the start candidates and then the chosen case's
candidates again, and ended at -75.2 ps at 751 endpoints spread over
R1c, R2, the pairer and the write queue as well as the rescue
(``rescue_banks_q`` -77.8 ps, the masks -69 ps).

Commit ``637bf70`` ranks the start and stuck cases side by side and
chooses at the end (proof: 5,830 registers and outputs equal to
``402df73``). Commit ``2ac69d6`` registers the rescued client and selects
its banks in the next cycle from its own column, which no grant has
moved since. Every register and output of the arbiter other than
``read_reserve`` is proved equal to ``637bf70``; ``read_reserve`` can
differ only when a fault or a disable moves the column in between. On
``2ac69d6`` the read-side tests pass 69 of 69 and the sign-off bench 16
of 16, coverage 3 of 3 and mutants 2 of 2.
