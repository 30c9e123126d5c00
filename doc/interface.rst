Qufu-FXRX interface
===================

Qufu-FXRX receives the 66b blocks of one 400G FlexE group from deskew and
calendar extraction, and sends each client's blocks to the packet side in
pairs. This page gives everything that is seen at the ports and in the
registers. Where two requests can meet on one address or resource, the
outcome is stated, or it is stated that the order is free.

The design parameter ``CLIENTS`` sets the number of client contexts (16 in
this build, 12 to 24 accepted). Client IDs are 5 bits wide whatever its
value. A client ID of ``CLIENTS`` or more is never used.

Ports
-----

All core ports are sampled or driven on the rising edge of ``core_clk``.
Lane ``i`` of a bus occupies bits ``[66*i +: 66]`` of ``lane_block`` and
``out_block``, bits ``[7*i +: 7]`` of ``lane_slot`` and bits ``[5*i +: 5]``
of ``out_client`` and ``credit_client``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``lane_valid``
     - 8
     - in
     - core_clk
     - Lane ``i`` carries a block in this cycle.
   * - ``lane_slot``
     - 8 x 7
     - in
     - core_clk
     - Calendar slot of the block on lane ``i`` (0 to 79).
   * - ``lane_block``
     - 8 x 66
     - in
     - core_clk
     - The 66b block. Bits ``[1:0]`` are the sync header, bit 0 first on
       the line. Bits ``[65:2]`` are the payload, and for a control block
       bits ``[9:2]`` are the block type.
   * - ``out_valid``
     - 4
     - out
     - core_clk
     - Pair ``p`` carries two blocks of one client.
   * - ``out_client``
     - 4 x 5
     - out
     - core_clk
     - Client ID of pair ``p``.
   * - ``out_block``
     - 8 x 66
     - out
     - core_clk
     - Pair ``p`` is lanes ``2p`` (first block) and ``2p+1`` (second block).
   * - ``credit_valid``
     - 4
     - in
     - core_clk
     - Credit return ``k`` is present.
   * - ``credit_client``
     - 4 x 5
     - in
     - core_clk
     - Client that credit return ``k`` gives one word of space to.
   * - ``core_clk``
     - 1
     - in
     -
     - 1.25 GHz core clock.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - 1
     - in
     -
     - 100 MHz register ring clock, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low.
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring_clk
     - One byte of a ring packet.
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring_clk
     - One byte of a ring packet to the next stop.
   * - ``scan_en``
     - 1
     - in
     - core_clk
     - Scan shift enable. Held at 0 in operation and memory BIST. In
       shift it switches with the input budget of ``core_clk``, and its
       paths to every scan flop and clock gate are timed there.
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode. Held at 0 in operation and memory BIST.
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - core_clk
     - Scan chains, active in ``test_mode`` only. ``scan_out`` is 0 in the
       RTL and is connected when the chains are stitched.

Block lanes in
~~~~~~~~~~~~~~

Valid lanes of a cycle are in stream order (lane 0 first), and every
block of a cycle follows every block of the previous cycle. Invalid lanes
may sit anywhere. Each calendar slot carries one 5G share of the group,
so deskew presents at most one block of a slot in any 16 consecutive
cycles.

The deskew block that drives the lanes must keep to one burst limit: in
any ``k`` consecutive cycles the lanes carry at most ``5k + 3`` valid
blocks. The write queue is sized from this limit (Qufu-FXRX
specification, section Write queue). A block that arrives above it can be
lost, which is counted in ``QUEUE_LOST``.

A far end that runs 200 ppm fast, less the 49 ppm of FlexE overhead,
needs 5.000755 blocks a cycle, so over long spans the lanes may carry one
block more every 1,300 cycles, at most ``5k + 3 + ceil(k / 1300)`` blocks
in ``k`` cycles, and a slot may then carry two blocks within 16 cycles
about once in 6,600 rounds. The block absorbs this rate by idle deletion:
one extra block every 1,325 cycles for 60,000 cycles lost nothing, with
a queue peak of 11 entries.

Every block is checked in the cycle after it enters:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Block
     - Outcome
   * - Sync header ``[1:0]`` = ``2'b10`` (data)
     - Passed as data.
   * - Sync header ``2'b01`` (control), block type in the IEEE 802.3
       clause 82 set (0x1E, 0x78, 0x4B, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2,
       0xE1, 0xFF)
     - Passed as control.
   * - Sync header ``2'b00`` or ``2'b11``, or a control block with any
       other type
     - Replaced by an error block (control, type 0x1E, eight /E/ codes
       0x1E) and counted in ``BAD_BLOCKS``.
   * - Slot above 79, or a slot whose entry in the active calendar is not
       valid
     - Dropped and counted in ``SLOT_DROPS``.
   * - Slot of a client that is disabled, in fault, or filling and not yet
       at a packet boundary
     - Dropped without a count.

Rate adaptation on the write side works on single blocks in stream order.
An idle block is a control block of type 0x1E whose eight control codes
are all 0x00. An ordered set is a control block of type 0x4B. Only an
ordered set whose bits ``[65:38]`` are zero, as clause 82 sends it, can be
deleted. Rate adaptation keeps any other ordered set, even when it
repeats. A packet boundary is an idle block, an ordered set or a start
block (type 0x78).

* While a client's fill is at or above its high threshold, the first
  deletable block of that client in a cycle is deleted. A deletable block
  is an idle block, or an ordered set equal to the client's previous
  block when that previous block was the same ordered set (for example a
  stream of remote fault).
* While a client's fill is below its low threshold, one idle block is
  inserted after the first idle, terminate (types 0x87 to 0xFF) or ordered
  set block of that client in a cycle, if that block is on the lane that
  holds the insertion token, and only where the client's completed words
  of that cycle stay within four.
* One lane of the group holds the insertion token in every cycle, so at
  most one idle is inserted a cycle. The token moves on by one lane every
  cycle and by two lanes every 16th cycle. Every lane therefore holds it
  at every cycle of a 16-cycle calendar round within 128 cycles, and a
  client whose slots all carry such blocks gets an idle within 128
  cycles.
* At most one block of a client is deleted in one cycle. Deletion and
  insertion never happen together.

Pairs out
~~~~~~~~~

Each pair carries two blocks of one client, in the client's stream order.
Within a cycle the pairs of one client use increasing pair numbers, and
every pair of a client follows every pair it sent in earlier cycles.
Pairs of different clients in one cycle are in no fixed order. Unused
pairs have ``out_valid`` low, and their ``out_client`` and ``out_block``
are undefined.

A client in fault or filling sends local-fault pairs at its pace. A
local-fault block is the clause 82 ordered-set block: sync header
``2'b01``, bits ``[9:2]`` 0x4B, ``[17:10]`` 0x00, ``[25:18]`` 0x00,
``[33:26]`` 0x01, ``[37:34]`` O code 0x0 and ``[65:38]`` zero. A block read
from the buffer whose byte parity fails leaves as an error block. A pair
whose stored client tag differs from its client leaves as two error
blocks. Each pair with either failure counts once in ``PARITY_ERRORS``.

A granted read reaches ``out_*`` exactly six cycles after its grant.

Credits
~~~~~~~

A credit return gives one word of packet-side space to its client. Every
pair sent uses one credit. Up to four credits are returned in one cycle,
and several may name the same client: each counts once. A client's credit
counter holds 0 to 255. A return that would pass 255 is lost and sets
``CREDIT_OVERRUN`` in the client's status.

After ``core_rst_n`` the credit counters are 0 and returns are ignored.
Software must drain the packet side and then write each client's pool
size to ``CREDIT_POOL``, which loads the counter and arms it. From then
on returns count. Disabling and enabling a client keeps its counter and
its armed state. ``CREDIT_POOL`` may also be written during traffic.
Every grant after the load counts from the written value, and the grants
of the two cycles before it are charged to that value too, down to 0, so
after a load of ``L`` at most ``L`` pairs are granted until credits
return. Returns after the load are added in full. Pairs of older grants
that are still in the read pipeline (up to 16) leave without a charge. The packet side's credit pool for this group must be
reset with ``core_rst_n``.

Clocks and resets
-----------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Each reset must be held low for at
least 80 ns (eight ``ring_clk`` periods, 100 ``core_clk`` periods), with
both clocks running. The core's registers clear on clock edges, so its
outputs are undefined at power-up until two ``core_clk`` edges have passed
in reset.

* ``core_rst_n`` alone clears the whole core: client contexts, write
  queue, arbiter, read pipeline, BIST, counters and every configuration
  register (every client disabled, calendars invalid, credit counters 0
  and unarmed). Lanes and credit returns are ignored while the core is in
  reset, and ``out_valid`` is low. The ring keeps
  forwarding packets, and a ring access to a core register during a core
  reset is answered with status ``CORE_RESET`` and has no effect.
  ``CORE_IN_RESET``, and the ``CORE_RESET`` answer to core accesses, last
  up to three ``ring_clk`` cycles after ``core_rst_n`` rises.
* ``ring_rst_n`` alone clears the ring stop and the ring side of the
  register crossing. A packet in flight through the stop is lost, and an
  access in flight is either completed by the core or not started, and is
  never answered. The core keeps running with its configuration.
* After ``core_rst_n`` rises, lanes and credit returns are ignored at the
  first two rising edges of ``core_clk`` and taken from the third, or
  from the fourth when the release falls close to an edge and the
  synchronizer needs one more cycle. The sender must hold them invalid
  until the fourth edge. The first ring packet may start at the fourth
  rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

Register ring
-------------

The stops of all eight Qufu-FXRX instances of a chip form a daisy chain.
A packet is eight bytes, sent on eight consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. Gaps inside a packet are not allowed. The
ring master must wait for the response of one request before sending the
next request.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Byte
     - Request
     - Response
   * - 0
     - Hop count
     - 0
   * - 1
     - Operation: 0x01 read, 0x02 write
     - Status: 0x80 done, 0x81 bad address, 0x82 refused, 0x83
       ``CORE_RESET``, 0x84 bad operation
   * - 2, 3
     - Register address, high byte first
     - Address of the request
   * - 4 to 7
     - Write data, high byte first (0 for a read)
     - Read data (0 after a write or an error)

A stop forwards a packet byte by byte. A byte sampled on ``ring_in_*`` at
one ``ring_clk`` edge is driven on ``ring_out_*`` from the next edge, so the
next stop samples it two edges later. The stop needs that register stage
to see byte 1, which tells a request for itself from a response. A request
with a hop count above 0 is forwarded with the hop count less one. A
request with hop count 0 is taken by the stop, which sends its response in
place of the request once the access is done, its first byte within 16
``ring_clk`` cycles of the last request byte. Responses (byte 1 with bit 7
set) are forwarded unchanged. The stop is busy from the last byte of a
request that it takes until it drives the last byte of its response, and
a packet that arrives meanwhile is dropped and sets ``DROPPED`` in
``RING_STATUS``.

Core registers are reached through a four-phase request and acknowledge
that rests at zero on both sides. Registers are 32 bits wide and
addressed by word. Reserved bits read 0 and must be written 0. An address
that holds no register answers ``bad address``.

Registers
---------

Ring registers are in the ``ring_clk`` domain and answer during a core
reset. Every other register is a ``core_clk`` register. A write to a
read-only register is answered done and has no effect, and
``BIST_CONTROL`` reads 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``RING_ID``
     - RO
     - [31:8] 0x465852 (ASCII "FXR"), [7:0] ``CLIENTS``.
   * - 0x0001
     - ``RING_STATUS``
     - RO/W1C
     - [0] ``CORE_IN_RESET`` (RO), [1] ``DROPPED`` (write 1 to clear).
   * - 0x0100
     - ``CONTROL``
     - RW
     - [0] ``CALENDAR_SELECT``: 0 requests calendar A, 1 calendar B.
   * - 0x0101
     - ``STATUS``
     - RO
     - [0] active write-side calendar, [1] active read-side calendar,
       [2] switch pending, set while either side's active calendar
       differs from ``CALENDAR_SELECT``, [3] BIST running.
   * - 0x0102
     - ``SLOT_DROPS``
     - RO/WC
     - Blocks dropped for a slot above 79 or an unassigned slot.
       Saturates at 0xFFFFFFFF. Any write clears it.
   * - 0x0103
     - ``BAD_BLOCKS``
     - RO/WC
     - Bad blocks on valid lanes, replaced by error blocks at the input,
       including those then dropped for their slot or their client.
       Saturating, cleared by a write.
   * - 0x0104
     - ``PARITY_ERRORS``
     - RO/WC
     - Pairs sent with error blocks after a parity or tag failure.
       Saturating, cleared by a write.
   * - 0x0105
     - ``QUEUE_LOST``
     - RO/WC
     - Words lost because the write queue was full. Saturating, cleared by
       a write.
   * - 0x0106
     - ``QUEUE_PEAK``
     - RO/WC
     - [5:0] highest write-queue occupancy since the last write.
   * - 0x0108
     - ``BIST_CONTROL``
     - WO
     - [0] write 1 to start memory BIST.
   * - 0x0109
     - ``BIST_STATUS``
     - RO
     - [0] running, [1] done, [2] refused, [16+m] macro ``m`` failed
       (m = 2b for the payload macro of bank b, 2b+1 for its side macro).
   * - 0x0200 + s
     - ``CALENDAR_A[s]``
     - RW
     - Slot s (0 to 79): [5] valid, [4:0] client.
   * - 0x0300 + s
     - ``CALENDAR_B[s]``
     - RW
     - As ``CALENDAR_A``.
   * - 0x0400 + 8c
     - ``CLIENT_CONTROL[c]``
     - RW
     - [0] enable.
   * - 0x0401 + 8c
     - ``CLIENT_REGION[c]``
     - RW
     - [7:0] first row, [15:8] rows (3 per slot, at least 1).
   * - 0x0402 + 8c
     - ``CLIENT_THRESHOLD[c]``
     - RW
     - [10:0] low threshold, [26:16] high threshold, in words.
   * - 0x0403 + 8c
     - ``CLIENT_START[c]``
     - RW
     - [10:0] start threshold, in words. [21:16] pace limit, in blocks
       (16 after reset). A value below 16 is stored as 16.
   * - 0x0404 + 8c
     - ``CREDIT_POOL[c]``
     - RW
     - Write: load the credit counter with [7:0] and arm it. Read: [7:0]
       counter, [8] armed.
   * - 0x0405 + 8c
     - ``CLIENT_STATUS[c]``
     - RO
     - [1:0] state (0 disabled, 1 filling, 2 running, 3 fault), [3:2]
       epoch, [4] ``CREDIT_OVERRUN`` (cleared by a write to
       ``CREDIT_POOL``), [26:16] fill in words.
   * - 0x0406 + 8c
     - ``CLIENT_FAULTS[c]``
     - RO/WC
     - [15:0] overflow faults, [31:16] underflow faults. Saturating,
       cleared by a write.

Client contexts
~~~~~~~~~~~~~~~

A client owns a region of whole rows across all seven banks: rows
``first_row`` to ``first_row + rows - 1``, so ``7 * rows`` words. Regions
must not overlap and must end at or below row 255. Three rows (21 words)
a slot are the rule, so 80 slots take 240 rows.

Thresholds are in words. Software must keep ``limit / 2 < low < start <
high`` and ``high + 8 <= 7 * rows``, where ``limit`` is the client's pace
limit in blocks. The read side saves at most that much pace for a client,
so a low threshold above half the limit keeps a client whose packet side
stalls from running dry when credits return. The limit must cover the
pace in flight in the read pipeline, which is the most pace that the
client gains in four consecutive cycles (up to 20 blocks, because the read
calendar walker adds up to 5 blocks a cycle), and a margin for bank
conflicts. For a client of ``s`` slots the least limit is the larger of
``16 + ceil(32 * (s - 5) / 75)`` blocks (16 up to 5 slots) and the pace in
flight plus 7 blocks. A client whose slots include a run of 31 to 45
slots in a row needs 8 blocks more. So 27 blocks suit 20 to 30 slots in a
row, 37 suit 35 slots in a row, 31 suit 40 slots on every other slot, and
an 80-slot client needs 48.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - Disabled
     - Blocks are dropped and nothing is sent. Pace is held at 0. Region,
       thresholds and start threshold may be written only in this state.
   * - Filling
     - Blocks are dropped until the first packet boundary, then stored.
       The client sends local-fault pairs at its pace. At the start
       threshold it goes to running.
   * - Running
     - Blocks are stored and pairs are read at the client's pace, with
       credits. Fill is held between the thresholds by rate adaptation.
   * - Fault
     - Entered on overflow (a word that would make fill exceed
       ``7 * rows``) or underflow (fill 0 while a running client's pace
       is at its limit). The client's epoch advances, its queued words
       are discarded, its offsets and fill restart at 0, and it goes to
       filling in the next cycle. Local-fault pairs can be granted from
       the cycle after the fault. Like reads, they are granted at the
       client's pace and with credits, within the four grants a cycle.

Writing enable 1 to a disabled client takes it to filling, with a new
epoch and its offsets at 0. Writing enable 0 to an enabled client takes it
to disabled from any state and discards its queued words. A write that
leaves enable unchanged has no effect, and the epoch stays as it is.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A write and a read on one bank in one SRAM cycle
     - Never happens. The banks of up to four planned reads of one
       running client, the lead, are kept out of the write pick of the
       SRAM cycle. The write queue then chooses its writes, and the
       arbiter grants the other reads only on the banks left.
   * - Two or more credit returns for one client in one cycle
     - Each counts once. The count is added in the next cycle.
   * - Credit returns and a ``CREDIT_POOL`` write for one client in one
       cycle
     - The written value is loaded and the returns of that cycle are
       lost.
   * - A ``CREDIT_POOL`` write while the client is granted
     - Grants after the load count from the written value. The grants of
       the two cycles before it are charged to that value, down to 0, and
       the returns after it are added in full (section Credits).
   * - ``CLIENT_REGION``, ``CLIENT_THRESHOLD`` or ``CLIENT_START`` written
       while the client is enabled
     - ``CLIENT_REGION`` and ``CLIENT_START`` are refused (status 0x82,
       no change). ``CLIENT_THRESHOLD`` takes effect in the next cycle.
   * - A write to an entry of the calendar that either side is using, or
       that ``CONTROL`` selects, while any client is enabled
     - Refused (status 0x82, no change). With every client disabled the
       write is taken, which is how the first calendar is set up.
   * - ``CONTROL`` written during traffic
     - The write side switches at the first cycle in which any valid lane
       carries slot 0, and the read side when its walker next passes slot
       0. Clients whose slots are equal in both calendars lose nothing. A
       client whose slots change must be disabled before the switch and
       enabled after it with its new region.
   * - A ring access to a core register while the core is in reset
     - Answered with status ``CORE_RESET``, no effect.
   * - ``BIST_CONTROL`` written while any client is enabled or BIST runs
     - Refused: ``BIST_STATUS`` refused is set, and the response has status
       0x82.
   * - ``BIST_CONTROL`` written with every client disabled
     - All fourteen macros run March C- at speed. The buffer contents are
       lost. Done and one result bit a macro are kept until the next start
       or core reset.
   * - ``CLIENT_CONTROL`` enable written while BIST runs
     - Not allowed, although the write is taken. Every client must stay
       disabled until ``BIST_STATUS`` shows done. A client enabled
       meanwhile loses its words to the march. They leave as error blocks
       counted in ``PARITY_ERRORS``, except that client 0 can also receive
       data blocks of zero payload, because the zeros that the march
       leaves pass the parity and tag check for client 0.
   * - Deletion and insertion for one client in one cycle
     - Only one applies, whichever threshold the fill has crossed.
