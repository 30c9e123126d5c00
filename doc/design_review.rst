Design review
=============

The plan of Qufu-FXRX was reviewed by reading it against the requirements,
working concrete cases through it and recomputing its budgets. The first
review covered ordinary operation, limits and errors, and budgets
(findings R1 to R16). A second reading of the plan added cases S1 to S6.
The architecture changes made after the second reading (the read arbiter in four
stages, the 48-entry write queue, the clock-gate split and shift-mode
timing) were read again against the requirements and the as-built
specification alone, without the RTL (cases C1 to C5). Each of those
cases was then driven by a directed test (``make review-tests``).
Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rate adaptation at the output, after pace, credit and an output
       pair are spent: an inserted idle after a four-word grant needs a
       fifth pair, and a deleted word keeps its credit.
     - serious
     - Insertion and deletion moved to W2, before pairing. The read side
       only reads at pace, with credits.
     - ``ppm``; the scoreboard's check that pairs never exceed credits
   * - R2
     - Deletion of whole two-idle words: at minimum gap no such word
       forms, and an 80-slot client at +200 ppm overflows in about 1.8 ms.
     - serious
     - Single idle blocks are deleted in stream order at W2.
     - ``ppm`` with minimum-gap packets
   * - R3
     - A 16-entry write queue overflows when 16 aligned clients complete
       words for one bank in one window.
     - serious
     - Bank is ``(offset + 3c) mod 7``, four write ports, and a queue
       sized from ``CLIENTS`` by the aligned worst case (48 entries at 16
       clients, 56 at 24; specification, section Write queue). A flat
       32-entry queue was simulated and loses words at 24 clients.
     - ``virus`` reads ``QUEUE_PEAK`` and ``QUEUE_LOST`` after an
       aligned wave; RTL assertion on lost words
   * - R4
     - With 22 words a slot the region wrap put two consecutive words in
       one bank, so a multi-word grant read one bank twice.
     - serious
     - Regions of whole rows, 21 words a slot.
     - ``queue_worst`` with 1-slot and odd-slot clients across wraps; RTL
       assertion of distinct read banks
   * - R5
     - A calendar switch by ring write cannot line up with the far end,
       so a moved slot's blocks enter the wrong client, and a resized
       region can overwrite a neighbour.
     - serious
     - The switch is hitless only for unchanged clients. A changed client
       is disabled and re-enabled, and regions are written only while
       disabled.
     - ``calendar_switch``
   * - R6
     - A ring reset alone with the request toggle at 1 repeats the last
       write. A core reset alone drops the acknowledge while ring
       accesses are still taken.
     - serious
     - Four-phase handshake resting at zero, and a synchronized
       core-in-reset flag that answers with status ``CORE_RESET``.
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R7
     - Static IR drop: about 1.9 W/mm2 in the bank band reads 3.1% to 6.4%
       against 2.4%, depending on the feed points.
     - serious
     - Pad footprints as feed points, wide M8 and M9 straps for both
       nets, the bump array centred on the die and the band on a bump
       row, hot-spot straps and vias.
     - Placement-stage IR estimate; ``signoff ir`` on ``virus``
   * - R8
     - Buses crossing the bank band east to west find about 1,280 tracks
       for about 1,150 wires before clock, BIST and power.
     - serious
     - Band across the middle with north-south channels, write strip
       north, read strip south, M6 over the band for power.
     - Global-route congestion map and overflow
   * - R9
     - The read arbiter is about 50 logic levels; a plain two-stage split
       grants from stale counts and halves an 80-slot client's rate.
     - serious
     - Two stages with a bypass of the previous cycle's grants, write
       banks picked a cycle ahead, both in the Murphi pipeline model.
     - Murphi models; ``one_client``; placed timing of the arbiter
   * - R10
     - The planned structures come to about 70,000 cells against 50,000.
     - serious
     - Cells counted at the first synthesis, ``CLIENTS`` set nearest
       50,000 and the planned size corrected with its reason if still off.
     - Synthesis cell report by unit
   * - R11
     - The write queue picked writes in one cycle while grants used the
       SRAM two cycles later, so a write could take a granted bank.
     - moderate
     - The queue picks for the same SRAM cycle, one cycle ahead of the
       grants.
     - RTL assertion of one access a bank a cycle
   * - R12
     - The virus gives five accesses on seven banks, so not every bank
       works every cycle.
     - minor
     - SRAM power for IR stays at every cycle, as required, about 1.4
       times the real activity.
     - None needed
   * - R13
     - A core reset alone refuses credits, so the packet side's pool no
       longer matches.
     - moderate
     - The packet side's pool resets with ``core_rst_n`` (integration
       notes), and counters restart from a ``CREDIT_POOL`` write (S2).
     - ``core_reset``
   * - R14
     - A fault could race the client's words still in the write queue,
       leaving stale written marks in the next lap.
     - moderate
     - Queue entries and written marks carry the client's epoch.
     - Murphi models; ``fault``
   * - R15
     - An 80 ps skew target does not give the 30 ps port-register window
       for registers 250 um apart.
     - moderate
     - Balanced west and east clock trunks; the skew script reports the
       port registers.
     - Skew script; ``signoff clocks``
   * - R16
     - Channels were unsized, and the seventh bank had no partner.
     - moderate
     - Channels about 10 um wide, designed with the band.
     - Floorplan script and placement density map

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The virus toggles every payload bit each block, but pairing
       ``P, ~P, P, ~P`` gives every word ``{P, ~P}``, so write data, read
       data and outputs never change and IR signs off on too little power.
     - serious
     - The virus sends ``X, X, ~X, ~X`` in one global phase, so a client's
       consecutive words complement each other, and the run checks the
       output toggle rate.
     - ``virus`` (``FIGURE out_toggle_pct``)
   * - S2
     - Packet credits had no defined start after a core reset: a counter
       reset to 0 hangs an empty client, one reset to 8 overruns a busy
       one.
     - serious
     - Counters reset to 0 and unarmed. A ``CREDIT_POOL`` write, made
       with the packet side drained, loads and arms them. Disable and
       enable keep them.
     - ``core_reset``, ``backpressure``
   * - S3
     - A client carrying continuous remote fault has no idle or
       terminate block, so it can be neither deleted from nor inserted
       into, and it falsely goes to local fault.
     - serious
     - An ordered set equal to the previous ordered set can be deleted,
       and an idle can be inserted after an ordered set. An ordered set
       counts as a packet boundary.
     - ``ppm`` with continuous remote fault at +200 and -200 ppm
   * - S4
     - Pace saved during a credit stall (50 words in 1,600 cycles) drains
       a client held at 14 words by idle deletion into underflow.
     - serious
     - Pace saturates at a per-client limit (16 blocks after reset), and
       software keeps the low threshold above half of it. It is 0 while
       disabled. A fixed limit of 16 blocks was tried first and starved an
       80-slot client, whose pipeline holds about 15 blocks of pace in
       flight, so the limit became a register field.
     - ``backpressure``
   * - S5
     - Scan capture is timed in no mode, although ``test_mode`` makes the
       ring flops synchronous to ``core_clk``.
     - serious
     - The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en``
       free, so capture is timed at 10 ns with shift. A separate
       ``capture`` mode is refused by the locked limits, whose clock
       entries name only ``func``, ``shift`` and ``bist``.
     - ``signoff timing`` in the test mode
   * - S6
     - No burst limit was agreed with deskew: 72 blocks in nine cycles at
       full width put 36 words into a 32-entry queue.
     - serious
     - The interface limits the lanes to ``5k + 3`` blocks in any ``k``
       cycles, and the queue depth is derived from that limit. Eight
       blocks every cycle, above the limit, is simulated and loses words
       as expected.
     - ``virus``, aligned wave in rounds that start with eight blocks

Review of the architecture changes
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Idle insertion after a lane gap. With 16 clients of 5 slots, idle
       traffic and a 192-cycle gap, every client falls below low and
       inserts an idle after each block, so five lanes complete five
       words a cycle against four write ports. The 48-entry queue fills
       in about 45 cycles and loses words. The test fails on the frozen
       RTL: ``write queue full, 2 words lost``, then 82 words lost after
       the short gap and 273 after a long one, with no client fault.
     - serious
     - At most one insertion a cycle for the whole group, given by a
       lane token whose phase drifts against the 16-cycle calendar, so
       that every lane holds it at every calendar cycle within 128
       cycles. The queue input is then at most six blocks (three words)
       a cycle. With the change the test passes: the queue peaks at 11
       entries after both gaps and loses no word.
     - ``review_queue_insert``; ``ppm`` (insertion at the low threshold
       within eight terminates); ``virus`` (no insertion under remote
       fault)
   * - C2
     - The rescue skips a client granted in either of the two previous
       cycles, so a fast client that reads at the speed of a write run
       (4 clients of 20 slots after an aligned wave) could never be
       rescued and would lose pace.
     - serious (not shown)
     - None needed. With 4 clients of 20 slots and 2 of 40, aligned
       start, data only and bursts of ``5k + 3`` for 20,000 cycles, every
       client kept pace within the blocks in flight and its fill stayed
       flat. The lead (F1) has since replaced the rescue, and the test
       runs on it.
     - ``review_rescue``
   * - C3
     - A far end 200 ppm fast needs 5.000755 blocks a cycle, which
       breaks the ``5k + 3`` burst limit after 3,974 cycles and the
       one-block-in-16-cycles rule once in about 6,600 rounds, so the
       stated lane contract excludes a rate that the requirements call
       for.
     - serious (contract)
     - The design keeps up: one extra block every 1,325 cycles for 60,000
       cycles lost nothing (queue peak 11, 629 idles deleted). The lane
       rules of the interface guide now carry the rate term.
     - ``review_fast_far_end``
   * - C4
     - Registers behind clock gates that only write strobes enable would
       keep their values through a core reset.
     - serious (not shown)
     - None needed. The configuration and calendar gates are enabled by
       the write strobe or the reset. Every core register reads back its
       reset value after a reset at a random phase, on the RTL and on the
       synthesized netlist.
     - ``review_reset_gates``, RTL and netlist
   * - C5
     - ``scan_en`` is called static in the interface guide, so its paths
       to the scan flops and clock gates would be untimed in shift.
     - serious (not shown)
     - None needed. The shift constraints leave ``scan_en`` free with
       input delays on ``core_clk``, and sign-off times its 30,509
       endpoints in shift (worst setup slack 1.638 ns, hold 0.079 ns at
       SS). The interface guide now gives ``scan_en`` the ``core_clk``
       budget, as the constraints do.
     - ``review-tests`` constraint check; ``signoff timing`` in shift

Review of the pick by pace and the credit load
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Only running clients could be behind. Four clients of 18 slots
       whose credits return at 0.5 word a cycle stay behind and request
       whenever a credit returns, so they take all four picks, and a lost
       8-slot client sends no local-fault pairs while that lasts.
     - serious
     - Every requesting client is behind once it is owed four words of
       pace, local-fault pairs included, so the lost client joins the
       rotation of the clients behind.
     - ``review_behind_local_fault``
   * - D2
     - The interface guide charged every pair not yet sent to a
       ``CREDIT_POOL`` load, but only the grants of the two cycles before
       the load are charged, so up to 16 pairs more than the guide allows
       can reach the packet side.
     - serious
     - The guide states what is built: grants after the load count from
       the written value, the grants of the two cycles before it are
       charged to it, and older pairs still in the read pipeline leave
       without a charge.
     - ``credit_load_traffic``
   * - D3
     - Returns taken in the cycle after a load paid off the grants of the
       cycle before it, so a load of 1 with four grants before it and
       four returns after it left 1 credit instead of 4.
     - minor
     - The charge stops at 0 before the returns are added.
     - ``review_credit_return_after_load``
   * - D4
     - The rescue began within four blocks of the pace limit. A client of
       limit 62 in a legal region with 8 words over its high threshold
       could lag by 27 words before a rescue, and a long frame with no
       deletable block would overflow it.
     - serious
     - The rescue began at 12 blocks of pace (four under the least
       limit) whatever the client's limit. The lead that replaced it
       (F1) passes to a client owed six words, whatever its limit.
     - ``read_pace_large_limit``; the frame case itself is not run
   * - D5
     - The rescue paragraph named one R1b priority, but there are two.
     - minor
     - Both priorities started at the rescued client. Since F3 neither
       pointer jumps, and the plan says so.
     - ``review_rescue``
   * - D6
     - The pace-limit rule rested on four cycles of a client's average
       rate. With 20 slots in a row the walker adds 5 blocks a cycle, so
       20 blocks are in flight before the first grant lands, and a limit
       of 16 loses 4 blocks a round.
     - minor
     - The interface guide gives the rule as the most pace gained in four
       consecutive cycles plus a margin, with 27 blocks for 30 slots in a
       row.
     - ``read_pace_big_client`` (30 slots in a row, limit 27)

Review of the read control placement
------------------------------------

The client contexts, the read arbiter and the credit counts moved from
the north strip to a placement region south of the bank band. The review
of that change gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named only the write marks and the bank mask as crossing
       the band. The words, fill flags, epochs, reserved banks and grants
       cross it too, and ``write_mask`` into R2 and the grants into the
       channel registers can take no further register, with about 86 um
       of each grant path over macros.
     - serious
     - The plan lists every crossing and why none can be registered
       again. Their slack is read after placement repair and at every
       later stage.
     - Placement and route timing of these paths (run record of the
       read control region)
   * - E2
     - The region took the credit port registers 59 um or more in from
       the east edge, against the plan's port-register placement and
       skew rule.
     - minor
     - The credit port registers stay out of the region.
     - ``flow/placement_regions.tcl``; ``make clock-skew``
   * - E3
     - The write side needs about 14,500 um2 of cells against about
       12,400 um2 that the north strip holds at 0.50, and the plan did
       not say where the rest goes.
     - minor
     - The plan says that the excess goes to the flanks beside the band.
     - Placement density map
   * - E4
     - The region covers the south face of the band, which the plan gave
       to the read strip, and placed neither the read crossbar nor the
       format stage.
     - minor
     - The plan places them in the channels and east of the band.
     - Unit placement after global placement
   * - E5
     - The region script failed only when no cell matched, so a group of
       the flops alone would pass.
     - minor
     - The script checks the area of each unit and that the units fit,
       and the step after global placement fails when more than 1% of
       the members lie outside the region.
     - Seen to fail on a database before global placement (all 40,290
       members outside)

Review of the read side at the least pace limit
-----------------------------------------------

The interface guide allows any client its least pace limit, and the
read-side tests were widened to runs of slots that start anywhere in the
calendar, spread clients and tight thresholds. Three cases failed on
the rescue of the previous arbiter, and the lead replaces it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A client of 46 to 70 slots in a row at its least limit is in R1c
       in every cycle, so it never took a start rescue, and R2 cut its
       runs at the banks that its own writes took. Client 23 on 46 slots
       among 24 clients sent 33,746 of 34,500 paced blocks in a window of
       12,000 cycles (group 4.937 blocks a cycle) and was faulted.
     - serious
     - One running client, the lead, has its reads planned two cycles
       ahead and their banks kept from the writes, and the contexts count
       twelve readable words (section R1 and R2, arbiter, Lead).
     - ``read_pace_burst_client`` at 46, 51, 52, 58, 60, 66, 70 and 77
       slots in a row, some wrapping past slot 79 (77 slots also passed
       before the fix)
   * - F2
     - Client 21 on 60 slots, three of every four, at its least limit
       sent 44,242 of 45,000 paced blocks in the window (group 4.937
       blocks a cycle).
     - serious
     - As F1.
     - ``read_pace_burst_client`` with ``+spread=1``
   * - F3
     - A rescue moved both of R1b's pointers to the rescued client, and
       rescues came every fourth cycle at 24 clients, so the clients
       behind after them waited. With 24 clients of 3 or 4 slots,
       thresholds one word apart and 12 credits each, clients overflowed
       on 4 of 14 packet streams.
     - serious
     - Both pointers rotate past their own last picks in every cycle. The
       lead is not a request of R1b and changes no pointer.
     - ``read_pace_tight`` (seeds 10 and 11)
