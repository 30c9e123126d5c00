Qufu-FXRX specification
=======================

Qufu-FXRX is the receive client buffer of one 400G FlexE group. It takes
the group's 66b blocks from deskew and calendar extraction on eight lanes,
maps each calendar slot to its client, adapts each client's rate by idle
insertion and deletion, pairs each client's blocks into two-block words
and holds the words in seven SRAM banks. A paced read side sends each
client's words to the packet side against per-client credits, and sends
local fault for a client that is lost or overflows. A register ring on its
own clock holds the configuration and starts memory BIST.

The ports, registers and the outcome of colliding requests are in the
Qufu-FXRX interface guide. This document gives the units, their pipeline
and the sizes and margins that follow from them. The block is hardened
flat as ``qufu_fxrx`` in ASAP7 at 1.25 GHz.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Name
     - Value
     - Meaning
   * - ``CLIENTS``
     - 16
     - Client contexts (12 to 24 accepted). Client IDs are 5 bits wide.
   * - ``LANES``
     - 8
     - Block lanes in; four pairs (eight blocks) out.
   * - ``SLOTS``
     - 80
     - Calendar slots of 5G. One calendar round takes 16 cycles at five
       blocks a cycle.
   * - ``BANKS``
     - 7
     - Each a ``fakeram_256x128`` (two 64-bit payloads) beside a
       ``fakeram7_256x32`` (side word).
   * - ``GRANTS``
     - 4
     - Word reads granted a cycle, one output pair each.
   * - ``WRITE_PORTS``
     - 4
     - Word writes a cycle from the write queue.
   * - Write queue entries
     - 48
     - Eight groups of six up to 16 clients, of seven above (section
       Write queue).
   * - Pace limit
     - 16 to 63
     - Blocks of pace that a client can save, set for each client in
       ``CLIENT_START`` (16 after reset).
   * - ``EPOCH_BITS``
     - 2
     - Width of a client's epoch.
   * - ``LAP_BITS``
     - 9
     - Width of a client's lap count (word offset divided by seven).

The line rate of the group is 80 slots of 5G, one block a slot every 16
cycles at 1.25 GHz, so five blocks a cycle. The FlexE overhead takes about
49 ppm of each PHY, and the far end may run 200 ppm off, so the average
input rate per client is within 250 ppm of its slots.

Clocks, resets and modes
------------------------

``core_clk`` (0.8 ns) clocks everything except the ring stop, which runs on
``ring_clk`` (10 ns), asynchronous. In ``test_mode`` the ring domain is
clocked by ``core_clk`` through ``fxrx_clock_mux`` (instance
``u_ring_clock_mux``), so scan has one clock.

Each reset goes through ``fxrx_reset_sync`` (instances
``u_core_reset_sync`` and ``u_ring_reset_sync``): two flops with
asynchronous clear, released on the clock edge. In ``test_mode`` the
synchronizer is bypassed and the port drives the reset directly, so the
tester controls it. Every other flop takes the synchronized reset as a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Data flops that need no reset have none.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Mode
     - Settings
     - What is timed
   * - ``func``
     - test_mode 0, scan_en 0
     - Operation at 0.8 ns, ring at 10 ns, crossings bounded.
   * - ``bist``
     - test_mode 0, scan_en 0
     - Memory BIST at 0.8 ns, with the wrappers' test multiplexers
       selecting the BIST controller.
   * - ``shift``
     - test_mode 1, scan_en free
     - Scan shift and scan capture at 10 ns through 16 chains. With
       ``scan_en`` left free both the scan path and the capture path
       into every flop are timed, including the paths between the core
       and ring flops that ``test_mode`` makes synchronous.

The minimum reset length is 80 ns for either reset. It covers the two
synchronizer flops and the one-cycle synchronous clear of the slow
domain (30 ns), the two-flop synchronization of the core-in-reset flag
into the ring domain and the abort of a ring access in flight (three
``ring_clk`` cycles, 30 ns), with a margin of two ``ring_clk`` cycles.

Write side
----------

A block spends one cycle in each write stage, and two in W2. Stage
outputs are registered at the end of the stage.

W0, input registers
~~~~~~~~~~~~~~~~~~~

``fxrx_lane_input`` registers ``lane_valid``, ``lane_slot`` and
``lane_block`` straight from the ports, near the west edge. The valid
flops are cleared by reset; while the core is in reset, and in the first
cycle after it, they stay 0.

W1, block check and slot map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fxrx_block_check`` (one a lane) checks the sync header and block type
(interface guide, section Block lanes in) and classifies the block for
W2. A bad block is replaced by an error block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Kind
     - Block
   * - 0
     - ``DATA``
     - Sync header data.
   * - 1
     - ``IDLE``
     - Type 0x1E, all eight control codes 0x00.
   * - 2
     - ``ORDERED``
     - Type 0x4B.
   * - 3
     - ``START``
     - Type 0x78.
   * - 4
     - ``TERMINATE``
     - Types 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF.
   * - 5
     - ``CONTROL``
     - Any other type 0x1E block, including the error block.

The slot indexes the write side's active calendar in ``fxrx_calendar``
(80 entries of valid and client). A slot above 79, or an invalid entry,
drops the block and counts it.

W2, rate adaptation and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fxrx_pairer`` works in lane order, in two cycles. In the first (W2a)
it takes or drops each block, finds the client's earlier blocks in the
cycle and decides deletion and insertion (interface guide, section Block
lanes in). In the second (W2b) it gives each surviving block its rank
among the client's blocks of the cycle, counting the client's held
half-word first, and pairs them. Each cycle closes its own per-client
loop: W2a holds the boundary flag and whether the previous block was a
repeatable ordered set, W2b the held half-word and the write position. A
lane that holds an inserted idle counts as two blocks: its own, then the
idle.

The group inserts at most one idle a cycle, on the lane that holds the
insertion token (interface guide, section Block lanes in). The token is a
one-hot register that is on lane 0 after reset. It moves on by one lane
every cycle, and by two when a 4-bit cycle count wraps. A client inserts
only when its first insertion point of the cycle is on the token lane,
and only then do its later lanes count the idle in their rank. The extra
lane is needed because the calendar repeats every 16 cycles. A token that
moved one lane a cycle would stand on the same lane at a given cycle of
every round, and a slot whose blocks always arrive on another lane at
that cycle would never insert. With the extra lane the token drifts by
one lane a round and reaches every lane at every cycle of the round
within 128 cycles, far more often than the 250 ppm of rate adaptation
needs. The limit keeps the write queue's input within its write ports
(section Write queue, Depth).

A block with an odd rank (1, 3, 5, ...) is a second half, and completes a
word with the block of rank one lower. So every lane completes at most
one word, a cycle completes at most eight, and one client at most four.
The word is produced at the lane of its second half, so the write queue
has eight entry ports, one a lane. The last unpaired block of a client
becomes its held half-word.

Per client the pairer keeps the held half-word, the packet-boundary flag
and the write position. Each client's held half-word is clocked through a
gate of its own, enabled in a cycle in which a block of the client
survives, so its 66 flops need no hold multiplexer. The write row has a
gate for each client too, enabled while the client is cleared and when
its words move on to the next row. Blocks of a client that is disabled or in fault
are dropped, and so are blocks of a filling client before its first
packet boundary (which is stored). A change of the client's epoch clears
the held half-word, the boundary flag and the write position. A client
whose epoch changes between W2a and W2b has that cycle's blocks dropped,
so no word of an old epoch is counted in the new one.

The work is split so that the unit alone keeps about 200 ps of slack at
the slow corner, which placement needs, and the inputs from the client
contexts pass only a few gates before a register:

* W2a takes each context value of its own cycle, but only into
  registers. The clear of a client (disabled, in fault, or a new epoch)
  is registered, W2a applies it to its own state in the next cycle, and
  W2b drops the cleared cycle's blocks. The fill flags pass one select
  and one gate into the registered deletion and insertion of each lane.
  Every value used is the one of the W2a cycle, so the result is the
  same as with the clear and the flags applied at once.
* W2a decides deletion and insertion in full. The only W2b state that
  they need is the held flag, which W2a takes from the value that W2b
  writes in the same cycle. Insertion is registered twice, with and
  without the case of a client on all eight lanes with a held half-word.
  The token is a register, so it adds one gate to the insertion point's
  term, and the later lanes take the token lane's first-insertion flag
  through one select, with no priority chain.
* Each lane works out its client's block count and words as if it were
  the client's last accepted lane, and W2b takes the result of that
  lane, so no binary adder sits before the column and row update.

The pairer keeps no copy of the previous block. The held half-word is
stored without the idle that may follow it, with a flag for that idle,
and while the previous block is a repeatable ordered set the held
half-word has the same payload, because a deleted ordered set equals the
block before it. W2a therefore compares a client's first block of the
cycle with the held half-word, or with the previous cycle's block in W2b
when the client had one there.

The write position is kept as a lap and a column: word offset ``n`` of the
epoch has lap ``n div 7`` and column ``n mod 7``. It lies in bank
``(column + 3c) mod 7`` of client ``c`` and in row
``first_row + (lap mod rows)``. Because a region is whole rows, any four
consecutive words of a client are in four different banks, also across
the region's wrap (review finding R4), and clients with the same slot
pattern start in different banks (R3).

.. include:: write_queue.rst

Buffer
------

Each bank has a ``fakeram_256x128`` and a ``fakeram7_256x32``, behind
``fxrx_sram_payload`` and ``fxrx_sram_side``, and its own bank-local
registers in ``fxrx_bank``: an access register (chip enable, write
enable, row, write data) placed next to the macros' pins, and a capture
register for the read data. The macros are clocked by ``core_clk``
directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - Payload [63:0]
     - First block's payload (block bits [65:2]).
   * - Payload [127:64]
     - Second block's payload.
   * - Side [1:0]
     - Control flags of the first and second block (1 = control).
   * - Side [17:2]
     - Even parity of each payload byte, byte ``k`` at bit ``2 + k``.
   * - Side [22:18]
     - Client tag.
   * - Side [31:23]
     - Spare, written 0.

The parity and client tag are computed in the bank from the write data.
On a read, a byte whose parity fails turns its block into an error
block, and a client tag that differs from the granted client turns both
blocks into error blocks. Either counts in ``PARITY_ERRORS``.

Client context
--------------

``fxrx_client_context`` holds one context a client:

* state (disabled, filling, running, fault) and epoch;
* fill: words enqueued and not yet granted (+4 and -4 at most in one
  cycle);
* the read position as lap, column and row;
* the written laps of each of the seven columns;
* pace (0 to the client's pace limit, at most 63 blocks) and credits (0 to
  255, armed flag).

Readable prefix. Words of one bank are written oldest first, and a
client's words of one column all lie in one bank, so the words of a
column are written in offset order. A column's written-lap count then
says exactly which of its words are written: word (lap ``L``, column
``j``) is written when the count of column ``j`` has passed ``L``. A read
is allowed only for a word that is written with every older word of the
client written, which is the run of written words from the read
position. The arbiter needs at most eight words of it.

The context keeps, for each column, the count of its written words that
are not yet read. The word at offset ``u`` from the read position is the
first unread word of its column for ``u`` below 7, and the second for
``u`` from 7 to 11. The arbiter takes the reads in flight off the
readable count, so the count must never fall by more than the reads that
it absorbs in a cycle.

Fill, pace and credits change as follows in each cycle:

* fill grows by the client's completed words at W2 and falls by its
  grants of the current epoch;
* pace becomes the least of the client's pace limit and the old pace plus the
  walker's blocks less two blocks for every grant. Subtracting before
  saturating matters: about 15 blocks of pace are in flight for an
  80-slot client, and the other order caps it at 2.0 words a cycle. Pace
  is held at 0 while the client is disabled;
* credits grow by credit returns once armed and fall by one for every
  grant, read or local fault. A ``CREDIT_POOL`` write loads the written
  value less the grants that the context takes in at the same edge, and
  the grants of the cycle before the load are charged in the next cycle.
  Each charge stops at 0 before the returns are added, so after a load of
  ``L`` at most ``L`` pairs are granted until credits return.

A grant of an old epoch still uses its pace and credit, because its pair
is sent. Written marks and grants of an old epoch do not change the
new epoch's fill, read position or written laps.

The read row of each client is clocked through a gate of its own,
enabled while the context is cleared and when the reads move on to the
next row.

In the fault cycle itself the context still shows the old fill and
readable count. They read 0 from the next cycle, when the client is
filling.

Overflow is a word that would make fill exceed ``7 * rows``. Underflow is
fill 0 while a running client's pace is at its limit. Either takes
the client to fault (interface guide, section Client contexts). The
epoch advances when the client is enabled, when it is disabled and on a
fault, so the queue frees every word of the old epoch. A word counts in fill
from the fourth edge after its second block is sampled on the lanes. A
word of the old epoch that is not yet counted when the epoch advances is
dropped. The state machine goes disabled to filling (enable written 1), filling to
running (fill at or above the start threshold), running or filling to
fault, fault to filling (next cycle), and any state to disabled (enable
written 0).

Read side
---------

R0, pacing
~~~~~~~~~~

``fxrx_pacer`` walks the read side's active calendar five slots a cycle,
so one round takes 16 cycles, and adds one block of pace to each valid
slot's client. It switches calendars when it wraps to slot 0. The
per-client additions (0 to 5 blocks) are registered before they reach the
contexts. Because rate adaptation on the write side holds each client's
fill, the read side never inserts or deletes.

R1 and R2, arbiter
~~~~~~~~~~~~~~~~~~

``fxrx_read_arbiter`` grants up to four words a cycle in four stages
(R9). The contexts absorb a cycle's grants one cycle after the grants are
registered, so in any cycle they lack the grants of the previous two
cycles. R1a and R1b only choose which clients become candidates. How many
words a candidate may take is counted in R1c from the contexts of its own
cycle, and R2 takes off the grants that R1c could not see, so no client
is granted beyond its readable words, pace or credits.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Work
     - Registered
   * - R1a
     - Works out each client's context of the next cycle: adds the pace
       and credits that the context takes in at the next edge, takes off
       the grants that it absorbs, and compares the result with every
       grant count from 0 to 4.
     - Two flags for each client and count: ready (pace, and readable
       words or a local fault) and credits.
   * - R1b
     - Selects each client's flags at its grant count of the previous
       cycle and picks up to four requesting clients, the lead first and
       then those behind their pace. The clients behind and the others
       each have a priority that rotates past the group's last pick.
       Plans the lead's words two cycles ahead.
     - The picks, one-hot, the two priorities, the lead and its plan,
       and the banks that the plan reserves (``read_reserve``).
   * - R1c
     - Counts each picked client's words from the context less the
       previous cycle's grants, and moves its first bank and its rows on
       by the same reads.
     - The candidates: client, count, first bank, rows, epoch, fault
       flag, and the R2 candidate of the same client, if any.
   * - R2
     - Takes the matching candidate's grants of the previous cycle off
       (the bypass) and grants runs of free banks.
     - The grants, each client's grant count, and each candidate's bank
       after its grants.

R1c selects each picked client's context, region and previous grants
first and then works out the count, first bank and rows, so that this
is done for four candidates and not for sixteen clients. The row compares
stay ahead of the selection, in the contexts and for each client, so the
row path is no deeper than with the selection last.

The request count in R1c is, for a running client, the least of its
pace words, credits and readable words from the adjusted read position,
and for a filling or fault client the least of its pace words and
credits, as local-fault pairs that need no bank. The count is capped at
eight, not four, so that one client can take four grants in each of two
consecutive cycles, which an 80-slot client needs.

The R1a flags are exact for pace and credits. They use the readable words
of the R1a cycle, which can only be fewer than those of the next cycle.
R1b also counts a credit return that is in the credit input register, so
that a return is granted as soon as it reaches the context. The shortest
time from a credit return on ``credit_*`` to its pair on ``out_*`` is
then 11 cycles. A client
picked on a flag that the grants of the same cycle have used up gets a
count of 0 in R1c and takes a candidate without a grant.

A client is behind when its pace, less its grants that R1b can see, is
three words or more. This holds for local-fault pairs too. R1a registers
that flag for each grant count with the others. R1b picks the requesting
clients that are behind ahead of every other client. A client whose picks meet written banks, or that
shares the rotation with many other clients, is then picked in every
cycle until it has caught up, so how often a client is picked follows its
own rate and not the number of clients that request. Each group rotates
past its own last pick, so neither can starve one of its members. A
group's pointer is kept as a mask of the clients at or above it, which
is always a suffix, so one parallel prefix that starts again at the
pointer counts the group's requests on both sides of it. The totals of
the groups ahead of a client are counted in trees of their own, beside
the prefix counts, so a request is still placed by one sum after them.

A counter that a ``CREDIT_POOL`` write loads at the next edge is counted
in R1c from the written value, because R2 grants those candidates after
the load.

R2, in cycle ``t``, takes the four candidates in order. A candidate whose
client read in cycle ``t - 1`` starts at the bank after those reads. R2
then grants the longest run of the client's next words whose banks are
free: not picked by the write queue for this SRAM cycle and not granted
to an earlier candidate. Local-fault pairs take no bank. Each
candidate's run is worked out for every grant count of the earlier
candidates, and the earlier grants select one, so the candidates do not
form a serial chain. Grants fill the pair slots in order, at most four.
The write queue decides the writes of an SRAM cycle in the cycle before R2
grants the reads for it (R11).

Lead. R2 grants a client only the run of its next words up to the first
bank that the writes take, and a client of many slots reads and writes
its own words in the same order of banks at about the same rate. A
client read in every cycle would then meet the writes in most cycles
and fall behind its pace, however it is picked. The arbiter therefore
makes one running client at a time the lead and plans its reads two
cycles ahead, so that the writes keep off them.

In the cycle in which R1b picks, the lead's plan for the SRAM cycle of
that pick is fixed: up to four words, as many as its pace, readable
words and credits allow beyond its grants still in flight (a return in
the credit input register counted among the credits), and within
R1c's count limit of eight. The banks of those words, counted on from
its read column by its reads in flight, are registered as
``read_reserve``, so the write queue keeps them out of its pick for that
SRAM cycle (section Write queue, Pick). The lead takes the first pick
and is candidate 0 when the previous cycle found that it would have a
word beyond that cycle's plan, from its pace and credits with those that
arrive at the edge added. When that cycle found it short only of
credits, the lead also takes the first pick in a cycle in which a return
for it is in the credit input register, as a request of R1b would. Its
first pair then leaves 11 cycles after the return, as any client's does
(section R1c). Both flags are registers, which keeps the plan's compares
off R1b's path.
The other picks move down by one and the fourth is dropped. R2 grants
candidate 0 exactly the planned words, which lie on reserved banks and
so are free. A lead picked with nothing left to plan is granted no word,
which costs that pick and nothing else. The lead is not a request of
R1b, so it takes no other pick, and both priorities rotate past their
own last picks in every cycle.

A plan counts every grant of the lead in flight, so a client becomes the
lead only once its earlier grants have left R1c and R2, and a new lead
waits up to two cycles for its first plan. After a ``CREDIT_POOL`` write
to the lead, or a grant that does not match its plan (after a fault),
planning waits two cycles, because the grants then in flight may be
fewer than planned. The client contexts count up to twelve readable
words, which covers the two cycles of grants in flight and the next
cycle's four.

The lead is chosen as follows, from the picks, flags and plan of the
previous cycle, which keeps the choice off R1b's path:

* When there is no running lead, the first client behind in R1b's
  order becomes the lead.
* A client lags when it is owed six words or more of pace. When the lead
  could be planned no word, or has held the lead for 16 cycles, and a
  client lags, the first lagging client after the lead in client order
  becomes the lead.

So a lead of many slots keeps the lead while it is owed words, and
clients that fall behind behind it take the lead in turn. The other
clients share the four picks with the rotation as before. A client that
is owed three words of pace is behind and is picked first, so the words
it gets are limited only by the banks that the writes take.

The read-side tests (``make read-side-tests``) hold a 30-slot client
among 15 or 23 small ones at every phase of the lanes against the
calendar walker, also moved to 22 other client numbers, clients of 19,
20, 35, 46, 51, 52, 58, 60, 66, 70 and 77 slots in a row, some wrapping
past slot 79, and of 60 slots on three of every four slots, each at the
least limit of the interface guide, a 4-slot client with a pace limit of
62 among 24, and 24 clients of 3 or 4 slots with thresholds one word
apart, 12 credits each, fast lanes, packets, errors and register traffic,
at their pace and with no fault. With ``READ_SIDE_SWEEP=1`` they move the
30-slot client to every client number at every phase of a 16-client and
a 24-client build. The write queue's peak in the virus run is held to the
Depth table of the write queue.

R3 to R8, read pipeline
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Work
   * - R3
     - ``fxrx_bank``
     - The grant's row (or the write queue's row and data) enters the
       bank's access register.
   * - R4
     - macros
     - The SRAMs read or write on the clock edge.
   * - R5
     - ``fxrx_bank``
     - The read data enter the bank's capture register.
   * - R6
     - ``fxrx_read_crossbar``
     - Each pair slot takes the capture register of its bank (seven banks
       to four pairs).
   * - R7
     - ``fxrx_format``
     - Blocks are rebuilt with their sync headers, parity and tag are
       checked, and local-fault pairs are inserted.
   * - R8
     - ``fxrx_output``
     - The output registers, near the east edge, drive ``out_*``.

A grant's client, bank and fault flag travel with it through R3 to R7.
A granted read reaches ``out_*`` exactly six cycles after its grant,
which the packet side's credit pool assumes.

Credits
~~~~~~~

``fxrx_credit_input`` registers ``credit_valid`` and ``credit_client``
near the east edge and counts the returns of each client in the cycle
(0 to 4), which the contexts add in the next cycle.

Configuration
-------------

``fxrx_ring_stop`` (``ring_clk``) receives ring packets, forwards what is
not its own, answers ring registers itself and passes core register
accesses to ``fxrx_register_bridge`` through a four-phase request and
acknowledge. The request, the held address, operation and write data
cross from ``ring_clk`` and the acknowledge with the held read data and
status cross back, each handshake bit through ``fxrx_sync``. Both sides
rest at zero, so a reset of either side alone creates no request (R6).
The ring side starts a request only while the acknowledge reads 0.

The core reset is synchronized into the ring domain as the core-in-reset
flag. While it is set, the ring stop answers core accesses itself with
status ``CORE_RESET`` and drops any request it has raised.

``fxrx_config`` holds the configuration and status registers as
``core_clk`` flops, clocked through ``fxrx_clock_gate`` cells that their
write strobes enable, one gate for each register. A region write also
stores the region's last row (first row plus rows, less one), which the
pairer, the client contexts and the arbiter compare with their rows, and
its capacity in words (seven times the rows), which the contexts compare
with the fill, so none of them needs an adder for these. ``fxrx_calendar`` holds
the two calendars the same way, one gate for each entry, and answers the
slot lookups of both sides. Each entry first selects the write side's
calendar, so the eight lane lookups search 80 entries, not 160.

Calendar switch. ``CONTROL.CALENDAR_SELECT`` names the wanted calendar.
The write side adopts it for the whole of the first cycle in which any
valid W0 lane carries slot 0, and the read side when its walker next
starts a round. The switch is hitless only for clients whose slots are
the same in both calendars (R5), because the lanes carry no calendar
indication.

Memory BIST
-----------

``fxrx_bist`` runs March C- on all fourteen macros together, at speed: up
w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0, over 256 rows,
with all-zero and all-one data. It takes 2,560 operations a macro, one a
cycle, plus the read latency. Each ``fxrx_bank`` compares its macros'
read data with the expected value two cycles after each read and keeps a
fail flag a macro. The wrappers' test multiplexers give the BIST
controller the macros while it runs. It starts from a ``BIST_CONTROL``
write with every client disabled, and reports done and a fail bit a
macro in ``BIST_STATUS``.

Test
----

Every flop is a scan flop except the reset synchronizers, whose flops
clear asynchronously, and the first stage of each synchronizer, which
must not start or end a chain. The scan flops are stitched into 16 chains
balanced within 10% by location, each running up the west half of its
strip of the die and down the east half. ASAP7's SDFH has only an
inverted output, so the chain file records the inversion at each
position. Clock gates pass the clock
while ``scan_en`` is high. The scan ports stand in the RTL; ``scan_out``
is tied low there and connected when the chains are stitched.

Units
-----

One module a file, in ``rtl/``. Constants are in ``fxrx_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Content
   * - ``qufu_fxrx``
     - Top: units, reset synchronizers, ring clock mux.
   * - ``fxrx_lane_input``
     - W0 registers, eight ``fxrx_block_check``, W1 registers.
   * - ``fxrx_block_check``
     - Sync header and block type check, classification.
   * - ``fxrx_calendar``
     - Calendars A and B, lookups for both sides, switch.
   * - ``fxrx_pairer``
     - W2 for all clients.
   * - ``fxrx_write_queue``
     - W3, pick and write issue.
   * - ``fxrx_client_context``
     - Every client's context.
   * - ``fxrx_pacer``
     - Read calendar walker.
   * - ``fxrx_read_arbiter``
     - Stages 1 and 2.
   * - ``fxrx_bank``
     - Access and capture registers, parity, BIST compare.
   * - ``fxrx_sram_payload``, ``fxrx_sram_side``
     - Macro wrappers with test multiplexers.
   * - ``fxrx_read_crossbar``
     - R6.
   * - ``fxrx_format``
     - R7.
   * - ``fxrx_output``
     - R8.
   * - ``fxrx_credit_input``
     - Credit registers and counts.
   * - ``fxrx_bist``
     - March C- controller.
   * - ``fxrx_ring_stop``
     - Ring packets and ring registers.
   * - ``fxrx_register_bridge``
     - Core side of the crossing.
   * - ``fxrx_config``
     - Configuration and status registers.
   * - ``fxrx_sync``, ``fxrx_reset_sync``, ``fxrx_clock_gate``,
       ``fxrx_clock_mux``
     - Cell wrappers.

The signals between the units are listed in section Unit signals.

Unit signals
------------

The top level ``qufu_fxrx`` names every signal between the units. All of
them are registered at the unit that drives them, except the calendar
lookups and the context outputs, which are functions of registers within
the cycle.

ASAP7's flops (``DFFHQN``) have an inverted output only, so a register
that drives a unit's output directly would need an inverter on every bit.
The wide output registers of the lane input, the pairer, the write queue,
the configuration, the read crossbar and the format unit therefore hold
the complement of their signal. The inversion of the register's input is
folded into the logic ahead of it. The contexts keep their registers in
true form, because there the inverted form synthesized larger.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Timing and meaning
   * - ``w0_valid``, ``w0_first``, ``w0_slot_group``, ``w0_slot_member``
     - W0 registers. The slot is held decoded, as a one-hot group of
       eight slots (10 groups, none for a slot above 79) and a one-hot
       member within the group. ``w0_first`` marks each valid lane that
       carries slot 0.
   * - ``lookup_valid``, ``lookup_client``
     - The calendar entry of the W0 slot in the calendar that the write
       side uses in this cycle, within the cycle.
   * - ``w1_*``
     - W1 registers. ``w1_valid`` marks a checked block of an assigned
       slot.
   * - ``slot_drop_count``, ``bad_block_count``
     - Drops and bad blocks of one cycle (0 to 8). The bad-block count is
       registered with W1, the drop count one cycle later.
   * - ``w2_*``
     - W2 registers, one word at the lane of its second half.
       ``w2_client_words`` gives each client's words of the cycle (0 to
       4).
   * - ``write_mask``
     - The registered pick of the write queue. The arbiter's R2 stage
       grants reads for the same SRAM cycle in this cycle.
   * - ``mark_*``
     - Written marks, registered one cycle after the pick.
   * - ``issue_*``
     - The picked words, one a bank, registered at the same edge as the
       grants for that SRAM cycle.
   * - ``client_*``
     - Context registers of the current cycle, or functions of them
       within the cycle. ``client_fill_high`` is fill at or above the
       high threshold, and ``client_fill_low`` fill below the low
       threshold, both registered. ``client_readable`` is the number of
       consecutive written words from the read position (0 to 12).
       ``client_read_at_last`` and ``client_read_before_last`` flag a read
       row that is the region's last row or the row before it.
   * - ``region_first_row``, ``region_last_row``, ``region_capacity``
     - Configuration registers of each client's region. The last row and
       the capacity are stored when the region is written.
   * - ``pace_add``, ``credit_add``
     - Registered per-client additions, applied by the contexts in the
       next cycle. The pacer registers the five calendar entries of its
       walk position before it counts them, so ``pace_add`` holds the
       group that ``walk_group`` named two cycles earlier.
   * - ``grant_*``
     - R2 registers. ``grant_count`` counts every grant of a client
       in the cycle, ``grant_read_count`` its reads, and
       ``grant_epoch`` the epoch that R1c saw for it.
   * - ``capture_*``, ``xbar_*``, ``format_*``
     - R5, R6 and R7 registers.
   * - ``bist_*``
     - Registered outputs of the BIST controller. ``bist_fail`` holds a
       sticky fail flag for each macro of a bank.
   * - ``bridge_*``
     - The ring side holds request, operation, address and write data in
       ``ring_clk`` registers. The core side holds acknowledge, read data
       and status in ``core_clk`` registers. Each side synchronizes the
       other's handshake bit.
   * - ``access_*``
     - A one-cycle access strobe from the bridge. ``fxrx_config`` answers
       with ``access_ready`` and its read data and status two cycles
       after the strobe, and the bridge waits for ``access_ready``.

Size
----

The plan counted about 50,000 placed cells, and its own estimate of the
structures that it asks for was about 70,000. The first synthesis at
``CLIENTS = 16`` gave 177,863 cells and 24,293 flops (the record of the
run lists them by unit). The write queue (52,584 cells: 48 entries of 148
bits, one write port for each of eight groups and an age matrix) and the
pairer (43,233 cells: a held half-word and a previous block for each of
16 clients, written from and read by eight lanes) are half of it. The
planned size is therefore corrected to the synthesized one for this
version, with the reason that the queue depth had to grow from 32 to 48
entries to lose no word under the burst limit, and that per-client state
in the pairer is read and written by every lane. ``CLIENTS`` cannot go
below 16, because the power-virus run assigns its 80 slots to 16
clients. Nothing was padded or cut. With shorter paths in several units
and a four-stage read arbiter the design synthesized to 174,267 cells, or
154,226 with buffers and ties aside, over the ceiling of 150,000. The size
pass (see the record of the size pass) then removed per-client arithmetic
ahead of the arbiter's candidate selection, adders on region values,
hold multiplexers behind wide selects and the inverters behind output
registers, without a change at the ports, and gave 157,177 cells, or 140,360 with
buffers and ties aside, of which the write queue had 37,716, the pairer
32,067, the client contexts 21,364 and the read arbiter 11,927. The pick
by pace in the read arbiter and the credit load in the client contexts
bring the version described here to 161,048 cells, with 14,510 in the
read arbiter and 22,268 in the client contexts (buffers and ties aside).

Floorplan
---------

Die. The core holds the synthesized cell area, the growth of the scan
swap (each DFFHQN becomes an SDFH of the same drive and threshold), an
allowance of 3% of cell area for what placement adds (the placement of
commit ``02a3f49`` grew the cell area by 2.8%), and the fourteen macros
at 48% utilization, with half a percent left for tap cells. For the
synthesis of this version that is 22,465 um2 of cells, 1,947 um2 of scan
growth and 12,289 um2 of macros, so a core of 78,757 um2. At an
aspect ratio of 1.5 and a core margin of 2.16 um, the die is 349.1 x
232.7 um. The flow computes this from the synthesis report at every run,
and the bump feed points follow from the die.

Bank band. Each bank has a north-south channel of its own, 10 um wide,
that both of its macros face: the payload macro (16.72 x 84 um) from one
side and the side macro (8.36 x 42 um) from the other. The side macros of
banks 2k and 2k+1 share one column of 84 um, the upper facing west into
the channel of bank 2k and the lower facing east into that of bank 2k+1::

    | P0 |ch0| S0/S1 |ch1| P1 || P2 |ch2| S2/S3 |ch3| P3 || P4 |ch4| S4/S5 |ch5| P5 || P6 |ch6| S6 |

Each macro has a 1 um halo. The band is centred on the core and its foot
sits on a multiple of 2.16 um, so that rows meet it squarely and every
macro pin lies on an M4 track. A channel holds one bank's access, write
data and capture registers (about 324 flops and their multiplexers) and
the BIST compare, about 250 um2 in 840 um2. Address and control pins sit
at the top of each pin edge and read data in the lower half, so the write
strip is north of the band and the read strip south of it.

Read control. The write side (pairer, write queue and calendar, about
14,500 um2 of cells) is more than the north strip holds at the placement
density of 0.50 (about 12,400 um2), and its excess goes to the flanks
beside the band. The client contexts, the read arbiter and the credit
counts (about 5,000 um2) are therefore placed south of the band, between
its outer macro edges, above a 14 um strip along the south edge that
holds the configuration registers, the ring stop and the register
bridge. Each context then lies beside the arbiter that reads it and the
configuration registers that bound it. The read crossbar and the format
stage sit in the band's channels and east of the band, beside the output
pins, and the credit port registers stay at the east edge.

These signals cross the band between the two strips, each from a
register to a register within one cycle: the words and write marks from
the write side to the contexts (``w2_client_words``, ``mark_*``), the
fill flags, state and epochs back to the pairer and the write queue, the
write queue's bank mask to R2 (``write_mask``), the lead's reserved
banks to the write queue (``read_reserve``) and the grants to the bank
access registers at the top of each channel. Neither ``write_mask`` nor
the grants can take another register, because the write queue and R2
decide for the same SRAM cycle and a granted read must reach ``out_*``
in six cycles. Their slack is read after placement repair and at every
later stage.

``flow/placement_regions.tcl`` makes the region for global placement. It
fails when it finds less than the whole of these units or when they
would not fit the region at the placement density.
``flow/post_global_place.tcl`` fails when more than 1% of the members lie
outside the region after global placement, and then removes the region,
so buffers and clock cells can be added among these cells.

Pins. Lanes enter on the west edge and pairs and credits leave and enter
on the east edge, each bus in bit order. Clocks, resets, the ring and the
test ports are on the south edge, with ``core_clk`` at its middle.

Power. M1 and M2 rails follow the rows. M5, M6 and M7 form a mesh at 5.4,
5.4 and 10.8 um, and over the macros the M5 and M6 straps run at twice
that density to reach the macros' M4 supply pins, with their own M7
straps. M8 and M9 carry only power: straps of 1.6 um for both nets every
10 um, a fifth of the bump pitch, with VDD 2.5 um below or left of each
bump centre and VSS 2.5 um above or right of it, so every 16 um pad
covers straps of its own net. The bumps form a 50 um checkerboard centred
on the die. The feed points of each rail are where its M9 straps lie
under its pads, written by ``scripts/flow/write_bumps.tcl`` into the
sign-off settings. The band is centred on the die and snapped to the 2.16 um grid, so its middle lies within about 1 um of a bump row (0.12 um for the die of 353.2 x 235.4 um).

Clocks
------

``core_clk`` enters at the middle of the south edge. The tree is built
with clock wires estimated on M5. SRAM clock pins are taken off the tree
before it is built and hung on the register tree after it, because the
tree builder otherwise puts them on a macro tree of their own and clocks
them well ahead of their registers. Each SRAM gets a buffer of the same
cell as its nearest leaf buffer, driven from that leaf's net.

Clock gates. The flow splits every clock gate into gates of at most 16
registers (ICGx4, LVT), each placed at the middle of its own registers,
and the tree builder clocks the gates about when it clocks the registers
(``-no_insertion_delay``). Any buffers that the builder grows behind a
gate are then removed, so each gate drives its registers itself. A gate's
enable is timed to the gate's clock pin, so with a subtree of two or three
levels behind a gate of 150 registers the write queue's entry enables lost
about 300 ps; now they lose none. The gate's own delay would then clock
the gated registers about 27 ps after the others, so the ungated
registers of each leaf move behind one buffer of their own (BUFx4, LVT),
placed at their middle, which stands for that delay. The 387 gates of the
RTL become about 3,650 after the split.

The global skew target is 80 ps, and sign-off holds the port registers
(the west input registers and the east output and credit registers)
within 30 ps of their mean arrival. The skew after routing must leave
room for what routing adds, about 15 ps on the second layout.

Clock balance. The builder's wire estimate is shorter than the routed
clock wires, and most so on the trunks to the east edge, so the tree
that reads 88.7 ps of skew at SS read 119.3 ps at global route on the
fourth layout. After global routing the flow reads the arrivals with
the global route's wires and moves the leaf drivers outside a window of
50 ps (``CLOCK_BALANCE_WIDTH``), with the port registers of both edges
inside 15 ps of a common centre: a late ungated-register buffer is taken
out and its registers hang on the leaf net above; where two or more late
clock gates or leaf buffers hang on a buffer of eight loads or more, a
copy of that buffer takes them; an early leaf gets a buffer after its
driver (``scripts/flow/clock_balance.tcl``). The changed nets are routed
again before the next round, and the timing repair follows in a session
of its own (``flow/grt_repair.tcl``). The route ECO runs one round on the
extracted wires with a window of 60 ps, in a session before its repair.

Power virus
-----------

The virus run sets every payload bit to toggle from one block to the next
(``X, X, ~X, ~X`` in one global phase). Words that follow each other on a
bank's write or read data, or on an output lane, come from different
clients, so about half of their bits differ, and the testbench holds the
output to at least 40% of bits changed between pairs. The activity of the
drop analysis is held to the same share at the rate of each bus: 2.5
words a cycle over seven banks gives each bank's write and read data a
floor of 0.40 x 2.5 / 7 = 0.143 transitions a bit a cycle, and five
blocks a cycle over eight lanes give ``out_block`` 0.40 x 5 / 8 = 0.25.
``make toggle-rates`` measures them from sign-off's power run.

.. include:: ordering_model.rst
