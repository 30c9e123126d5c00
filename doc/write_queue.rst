Write queue
-----------

``fxrx_write_queue`` (W3) holds completed words until their bank can be
written. Its entries are arranged in eight groups, and the number of
entries a group follows from the ``CLIENTS`` parameter (see Depth below).
At ``CLIENTS = 16`` the queue has 48 entries in eight groups of six. Each
group has one write port, so a group takes at most one word a cycle, and
one read port, so at most one entry of a group leaves a cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Entry field
     - Bits
     - Content
   * - Word
     - 145
     - Client, epoch, row, two control flags and 128 payload bits.
   * - Bank
     - 7
     - The word's bank, one-hot.
   * - Position
     - 6
     - Held words of the same bank ahead of this one (see Bank order).
   * - Flags
     - 3
     - Valid (taken and not yet read), filled (word written) and current
       (epoch still current).

Enqueue
~~~~~~~

A word enters in two cycles. In the cycle in which W2 presents it, the
queue chooses its group and entry. The valid lanes are ranked in lane
order, and the groups that have a free entry are ranked in the search
order. The word of rank ``k`` goes to the group of rank ``k``, into the
lowest free entry of that group, which is marked valid at the end of the
cycle. The words, their lane selects and the chosen entries are
registered. In the next cycle (the fill) each group takes its word from
these registers through a lane select of eight inputs, and the entry is
written through its clock gate. The lane select is the only wide
multiplexer on the write side.

The search order is a registered order of the eight groups. The groups
with two or more free entries come first and the others after them, each
class in a rotating order from a start group. The start moves on by the
number of words in the cycle. The order is formed one cycle ahead from
the entry flags, so the classes are one cycle old. Only the set of groups
with a free entry is current, and it is registered from the entries that
stay free after the cycle's choices. The ranks are then counted from
registers alone, and the enqueue path starts at the lane valid flags.
Keeping the groups level this way is what the depth relies on (see Depth
below).

An entry picked in the previous cycle is read in this cycle and could
take a word, but the ranks do not see it until the next cycle. This costs
up to one entry a group, which the depth includes. Within a group, the
word still goes to the lowest entry that is free or being read.

A word that finds no group is lost. Because words are ranked in lane
order, the lost words are always the highest valid lanes. They are
counted in ``queue_lost_count`` and fail an assertion in simulation.

Bank order
~~~~~~~~~~

Each bank is written oldest first. A word is younger than every word
already held, and of the words that arrive in one cycle, the one from
the lower lane is older. The queue keeps this order as a position in
every entry, the number of held words of the same bank ahead of it. At
the fill, a word's position is the number of held words of its bank plus
the number of words for that bank on lower lanes in the same cycle. Each
time a bank's first word leaves, the positions of its other words go down
by one. A bank's first word (its head) is the entry at position 0.

The positions are decremented one cycle after the pick, so that the pick
does not drive the 48 position counters. An entry therefore reads its
position as one less when its bank gave up a word in the previous cycle.
The pops are registered once for each group, limited to the banks that
the group holds, which keeps the fanout of each copy to one group.

For the pick, the head of each bank is registered as a valid flag, its
group (one-hot) and its entry within the group (one-hot). When a bank
gives up its head, the next head is the bank's entry at position 1 or,
if the bank held only one word, the first word filled for that bank in
the same cycle. A bank without a head takes the first word filled for
it.

Pick
~~~~

In cycle ``t - 1`` the queue picks the writes of one SRAM cycle from the
head registers:

#. A bank is pending when it has a head and the read arbiter does not
   reserve it for this SRAM cycle (``read_reserve``).
#. Of the pending banks, the first four in a rotating priority are
   chosen. The priority starts one bank later every cycle.
#. A group can be read once a cycle. When the heads of two pending banks
   lie in one group, the bank later in the priority waits, and its write
   slot is not given to a fifth bank.

The pick of one bank depends on the other banks only through steps 2 and
3, which use the registered head groups. No entry state is on this path.

The pick is registered at edge ``t``: the banks written
(``write_mask``), each group's read select and each bank's steer. The
read and steer selects are registered in four copies, one for each
quarter of the word, so that each copy drives at most 37 multiplexer
inputs. In cycle ``t`` each group reads its picked entry, and eight group
ports are steered to the seven bank issue registers.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - Registered at
     - Content
   * - ``write_mask``
     - edge ``t``
     - Banks picked in cycle ``t - 1`` whose head is current.
   * - ``issue_*``
     - edge ``t + 1``
     - The picked words, one a bank.
   * - ``mark_*``
     - edge ``t + 1``
     - Client, bank and epoch of each picked word, in bank order on the
       four mark ports.
   * - ``queue_occupancy``
     - every edge
     - Valid entries not yet picked, including the entries being filled.
       The count registered at edge ``n + 2`` is that of the entry flags
       registered at edge ``n``.
   * - ``queue_lost_count``
     - every edge
     - Words lost in the previous cycle (0 to 8).

A word that W2 registers at edge ``n`` is taken at edge ``n + 1``, filled
at edge ``n + 2`` and can be picked in cycle ``n + 2`` at the earliest.
Its bank then shows it in ``write_mask`` at edge ``n + 3``, and
``issue_*`` and ``mark_*`` carry it at edge ``n + 4``.

Stale epochs
~~~~~~~~~~~~

An entry's current flag is cleared in the cycle after its client's epoch
changes, and a new entry's flag compares its epoch with the client's.
Because the flag is a register, a change of epoch reaches the pick one
cycle later than the client context. A word picked in that cycle is
still written, and its mark carries the old epoch, which the client
context ignores.

A stale entry keeps its place in its bank's order. When it is the head
and its bank is picked, it is dropped: the entry is freed, the bank is
left out of ``write_mask`` and no mark is sent, so the read arbiter can
read that bank in this SRAM cycle. A stale word therefore occupies its
entry and one pick of its bank, as it would if it were written.

An epoch that changes in the cycle before edge ``n`` clears the current
flags at edge ``n``. Words that are in the fill at that edge take the
change into their flag as they are written.

Depth
~~~~~

The worst case is the aligned wave. Every client holds a half-word and
its next word lies in one bank ``B``. A client's words are in consecutive
banks, so the stream comes in waves: ``CLIENTS`` blocks that complete
words for bank ``B``, ``CLIENTS`` first halves, then the words for
``B + 1``, and so on. At ``CLIENTS = 24`` a wave of 48 blocks takes 9.6
cycles at five blocks a cycle.

A bank writes one word a cycle from the second cycle after its first word
reaches W3, one cycle later than a pick in the cycle after the word
enters. Under the burst limit of ``5k + 3`` blocks in ``k`` cycles, the
24 words of a wave enter within five cycles (8, 5, 5, 5 and 1), so when a
wave has entered its bank still holds about 21 words. The previous bank
has then drained for about 13 cycles and holds 10 to 12, and the bank
before that holds one word at most. The queue therefore holds 31 to 33
words at the end of every wave, and 33 is the peak of the aligned wave
with an even calendar at 24 clients. The idle calendar slots that let the
stream burst to eight blocks again, and the group conflicts, add two or
three entries (35 at 24 clients, 36 at 23). Fewer clients give shorter
waves and lower peaks.

Inserted idles add to the blocks of the lanes. With one idle a cycle for
the whole group (section W2, rate adaptation and pairing), the pairer
passes at most ``6k + 3`` blocks in ``k`` cycles, so the queue input is
at most six blocks, or three words, a cycle over any long stretch, within
the four write ports. Without that limit, a long gap in the lanes would
take every client below its low threshold, every block after the gap
would be followed by an idle, and five lanes would complete five words a
cycle. The 48 entries would then fill in about 45 cycles. Idles are
inserted only below the low threshold, and the depth runs below leave
them out. The whole design with 16 clients of 5 slots, idle traffic and a
192-cycle gap in the lanes peaks at 11 held entries, and at 11 again
after a gap long enough for every client to underflow and refill.

The groups set the depth. When eight words arrive in a cycle, all eight
groups need an entry that the ranks see as free. The search order keeps
the groups within about one entry of each other, and an entry being read
still counts as used. The figure that sizes a group is therefore the
peak of valid entries in one group, including the entry being read. The
queue keeps one entry a group above the worst peak seen in simulation.
Up to 16 clients a group has six entries, and from 17 to 24 it has seven.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 20 20 16

   * - ``CLIENTS``
     - Entries a group
     - Depth
     - Peak held (used)
     - Peak used in a group
     - Words lost
   * - 12
     - 6
     - 48
     - 23 (26)
     - 5
     - 0
   * - 13
     - 6
     - 48
     - 25 (28)
     - 4
     - 0
   * - 14
     - 6
     - 48
     - 26 (29)
     - 4
     - 0
   * - 15
     - 6
     - 48
     - 26 (29)
     - 5
     - 0
   * - 16
     - 6
     - 48
     - 27 (30)
     - 5
     - 0
   * - 17
     - 7
     - 56
     - 28 (31)
     - 5
     - 0
   * - 18
     - 7
     - 56
     - 29 (32)
     - 5
     - 0
   * - 19
     - 7
     - 56
     - 29 (32)
     - 6
     - 0
   * - 20
     - 7
     - 56
     - 33 (36)
     - 5
     - 0
   * - 21
     - 7
     - 56
     - 33 (36)
     - 5
     - 0
   * - 22
     - 7
     - 56
     - 34 (37)
     - 5
     - 0
   * - 23
     - 7
     - 56
     - 36 (39)
     - 6
     - 0
   * - 24
     - 7
     - 56
     - 35 (38)
     - 6
     - 0

The peaks are the highest over the stress runs listed under Verification
below. Held counts the valid entries that are not being read, including
the entries being filled, which is what ``queue_occupancy`` and
``QUEUE_PEAK`` show. Used counts every valid entry. No run within the
burst limit lost a word, and no group filled completely.

With one entry less a group (40 entries at 12 and 16 clients, 48 at 20
and 24), a group fills completely at 12 and 20 clients, and the random
run with an aligned start loses a word at 16 and 24 clients. The margin
is therefore exactly one entry a group. The bound comes from simulation
and not from a proof.

The fill cycle holds every word at most one cycle longer than a pick in
the cycle after the word enters would. A group takes at most one word a
cycle, so this adds at most one entry to a group's peak. Against the
queue without the fill cycle, the same runs show held peaks two or three
words higher, and a group peak of five instead of four at 12 clients. At
16, 20 and 24 clients the group peaks did not change.

``queue_occupancy`` is ``QUEUE_BITS = 6`` bits wide, which covers the 56
entries of the largest queue.

Verification
~~~~~~~~~~~~

To check the depth, you drive the aligned wave and random traffic within
the burst limit with the queue alone, and confirm that
``queue_lost_count`` stays 0. A stream above the burst limit must show a
loss. The runs below were made at 12, 16, 20 and 24 clients, and the
same set was run at every other count from 13 to 23. The random run with
an aligned start was repeated with seeds 4 to 9 at 12, 16, 20, 23 and 24
clients. ``read_reserve`` is held low in these runs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 12 8 10

   * - Run
     - Clients
     - Peak held (used)
     - Peak used in a group
     - Words lost
     - Cycles
   * - Aligned, 80 slots
     - 12 / 16 / 20 / 24
     - 21 (24) / 25 (28) / 32 (35) / 35 (37)
     - 4 / 5 / 5 / 6
     - 0
     - 5,000
   * - Aligned, even calendar (72, 80, 80 and 72 slots)
     - 12 / 16 / 20 / 24
     - 21 (23) / 25 (28) / 32 (35) / 33 (36)
     - 4 / 5 / 5 / 6
     - 0
     - 5,000
   * - Aligned start, random gaps and lanes, seed 1
     - 12 / 16 / 20 / 24
     - 23 (26) / 26 (29) / 33 (36) / 35 (38)
     - 5 / 5 / 5 / 6
     - 0
     - 300,000
   * - Aligned start, random gaps and lanes, seeds 4 to 9
     - 12 / 16 / 20 / 24
     - 23 (26) / 27 (30) / 33 (36) / 35 (38)
     - 5 / 5 / 5 / 6
     - 0
     - 300,000 each
   * - Aligned start, random gaps, lanes and extra words
     - 12 / 16 / 20 / 24
     - 20 (23) / 22 (25) / 27 (29) / 33 (35)
     - 4 / 4 / 5 / 6
     - 0
     - 300,000
   * - Random start and calendar, epoch changes
     - 12 / 16 / 20 / 24
     - 12 (14) / 12 (15) / 12 (15) / 14 (17)
     - 3 / 3 / 3 / 3
     - 0
     - 300,000
   * - Eight blocks every cycle
     - 12 / 16 / 20 / 24
     -
     -
     - yes
     - 2,000

The run above the burst limit stops at its first lost word, which comes
within 50 cycles at every count.

The testbench is built at ``CLIENTS = 16``. Its ``virus`` run repeats the
aligned wave through the whole design with bursts of ``5k + 3`` blocks.
The aligned wave with 80 slots peaks at 25 held entries in the queue
alone, and the run checks that ``QUEUE_LOST`` stays 0 and ``QUEUE_PEAK``
at or below 27, the highest held count at 16 clients in the depth table.
It reads 24.
An assertion also checks in every cycle that each bank's head register
agrees with the entry positions.

.. list-table::
   :header-rows: 1
   :widths: 40 24 20 16

   * - Run (default seed and seeds 1 to 5)
     - Peak held (used)
     - Peak used in a group
     - Words lost
   * - ``virus``, 16 clients of 5 slots, then the aligned wave
     - 24 (27)
     - 5
     - 0
   * - ``queue_worst``
     - 3 (3)
     - 1
     - 0
   * - ``fault``
     - 6 (7)
     - 1
     - 0
