Write queue
-----------

``fxrx_write_queue`` (W3) holds completed words until their bank can be
written. Its entries are arranged in eight groups, and the number of
entries a group follows from the ``CLIENTS`` parameter (see Depth below).
At ``CLIENTS = 16`` the queue has 48 entries in eight groups of six. Each
entry holds the word (128 payload bits and two control flags), its client,
epoch and row, its bank as a one-hot vector, a valid flag and a flag that
its epoch is still current. Each group has one write port, so a group
takes at most one word a cycle, and one read port, so at most one entry
of a group leaves a cycle.

Enqueue
~~~~~~~

The valid lanes of a cycle are ranked in lane order, and the groups that
have a free entry are ranked in search order. The word of rank ``k`` goes
to the group of rank ``k``, into the lowest free entry of that group. A
lane select of eight inputs in front of each group is the only wide
multiplexer on the write side.

The search order puts the groups with two or more free entries first and
the groups with one free entry after them. Within each class the groups
follow a rotating order from a start group, and the start moves to the
first group that was left unused. This keeps the groups level, which the
depth relies on (see Depth below).

Which groups have space, and whether they have two or more free entries,
is registered one cycle ahead from the entries that stay free after the
cycle's writes. The group ranks are then formed from registers alone, so
that the enqueue path starts at the lane valid flags. An entry picked in
the previous cycle is read in this cycle and could take a word, but the
ranks do not see it until the next cycle. This costs up to one entry a
group, which the depth includes. Within a group, the word still goes to
the lowest entry that is free or being read. Entries dropped for a stale
epoch become visible to the ranks a cycle later.

A word that finds no group is lost. It is counted in ``queue_lost_count``
and fails an assertion in simulation.

Age
~~~

An age matrix holds one bit for each pair of entries. A new entry is
younger than every entry already held. Of the entries written in one
cycle, the one from the lower lane is older.

Pick
~~~~

In cycle ``t - 1`` the queue picks the writes of one SRAM cycle:

#. Each bank's head is its oldest live entry. An entry is live when it is
   valid, was not picked in the previous cycle, and its epoch is current.
   The bank is stored one-hot, so that two entries are matched by bank
   without a compare on this path.
#. Of the banks that have live entries, the first four in a rotating
   priority are chosen. The priority starts one bank later every cycle.
#. A group can be read once a cycle. When the heads of two chosen banks
   lie in one group, the bank later in the priority waits, and its write
   slot is not given to a fifth bank.

The pick is registered at edge ``t``. In cycle ``t`` each group reads its
picked entry, and eight group ports are steered to the seven bank issue
registers.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - Registered at
     - Content
   * - ``write_mask``
     - edge ``t``
     - Banks picked in cycle ``t - 1``.
   * - ``issue_*``
     - edge ``t + 1``
     - The picked words, one a bank.
   * - ``mark_*``
     - edge ``t + 1``
     - Client, bank and epoch of each picked word, in bank order on the
       four mark ports.
   * - ``queue_occupancy``
     - every edge
     - Valid entries not yet picked. The count registered at edge ``n + 2``
       is that of the entry flags registered at edge ``n``.
   * - ``queue_lost_count``
     - every edge
     - Words lost in the previous cycle (0 to 8).

The set of banks with live entries is taken from registers, so that the
choice of four runs in parallel with the search for the heads. A bank
counts as having live entries when it had two or more in the previous
cycle, or had one that was not written, or received a word. A bank whose
only entry turned stale can be chosen without a write.

Stale epochs
~~~~~~~~~~~~

An entry's current flag is cleared in the cycle after its client's epoch
changes, and a new entry's flag compares its epoch with the client's. An
entry whose flag is clear is freed without a write. Because the flag is a
register, a change of epoch reaches the pick one cycle later than the
client context. A word picked in that cycle is still written, and its
mark carries the old epoch, which the client context ignores.

An epoch that changes in the cycle before edge ``n`` clears the current
flags at edge ``n`` and the valid flags at edge ``n + 1``, and
``queue_occupancy`` shows the freed entries from edge ``n + 3``.

Depth
~~~~~

The worst case is the aligned wave. Every client holds a half-word and
its next word lies in one bank ``B``. A client's words are in consecutive
banks, so the stream comes in waves: ``CLIENTS`` blocks that complete
words for bank ``B``, ``CLIENTS`` first halves, then the words for
``B + 1``, and so on. At ``CLIENTS = 24`` a wave of 48 blocks takes 9.6
cycles at five blocks a cycle.

A bank writes one word a cycle from the cycle after its first word
enters. Under the burst limit of ``5k + 3`` blocks in ``k`` cycles, the 24
words of a wave enter within five cycles (8, 5, 5, 5 and 1), so when a
wave has entered its bank still holds about 20 words. The previous
bank has then drained for about 13 cycles and holds about 11, and the
bank before that about 1. The queue therefore holds about 32 words at the
end of every wave. The pick latency, the group conflicts and the idle
calendar slots that let the stream burst to eight blocks again add a few
entries. Fewer clients give shorter waves, and the peak falls to 22 words
at 16 clients and 21 at 12.

The groups set the depth. When eight words arrive in a cycle, all eight
groups need an entry that the ranks see as free. The search order keeps
the groups within about one entry of each other, and an entry being read
still counts as used. The figure that sizes a group is therefore the
peak of valid entries in one group, including the entry being read. The
queue keeps one entry a group above the worst peak seen in simulation.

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
     - 21 (23)
     - 4
     - 0
   * - 16
     - 6
     - 48
     - 23 (26)
     - 5
     - 0
   * - 20
     - 7
     - 56
     - 30 (33)
     - 5
     - 0
   * - 24
     - 7
     - 56
     - 33 (35)
     - 6
     - 0

The peaks are the highest over the runs listed below. At 20 clients only
the aligned wave with 80 slots and one random run with an aligned start
were simulated. Held counts valid
entries that are not being read, and used counts every valid entry. Up
to 16 clients a group has six entries, and from 17 to 24 it has seven.
With one entry less (40 entries at 16 clients, 48 at 24), the aligned
wave and a random run of 100,000 cycles still lose no word, but a group
fills completely, so there is no margin left. The bound comes from simulation and not from a
proof.

``queue_occupancy`` is ``QUEUE_BITS = 6`` bits wide, which covers the 56
entries of the largest queue.

Verification
~~~~~~~~~~~~

To check the depth, you drive the aligned wave and random traffic within
the burst limit at 12, 16 and 24 clients, and confirm that
``queue_lost_count`` stays 0. A stream above the burst limit must show a
loss. The figures below are for the depths in the table above.

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 15 10 10

   * - Run
     - Clients
     - Peak held (used)
     - Peak used in a group
     - Words lost
     - Cycles
   * - Aligned, 80 slots
     - 12 / 16 / 24
     - 19 (21) / 22 (25) / 33 (35)
     - 4 / 5 / 6
     - 0
     - 5,000
   * - Aligned, even calendar (72, 80 and 72 slots)
     - 12 / 16 / 24
     - 19 (21) / 22 (25) / 31 (33)
     - 4 / 5 / 6
     - 0
     - 5,000
   * - Aligned start, random gaps and lanes
     - 12 / 16 / 24
     - 21 (23) / 23 (26) / 33 (35)
     - 4 / 5 / 6
     - 0
     - 300,000
   * - Aligned start, random gaps, lanes and extra words
     - 12 / 16 / 24
     - 18 (20) / 19 (22) / 31 (33)
     - 4 / 4 / 5
     - 0
     - 300,000
   * - Random start and calendar, epoch changes
     - 12 / 16 / 24
     - 9 (12) / 10 (12) / 11 (14)
     - 3 / 3 / 3
     - 0
     - 300,000
   * - Eight blocks every cycle
     - 12 / 16 / 24
     - 
     - 
     - yes
     - 
