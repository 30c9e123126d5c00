Read side: pick by pace and the credit load
===========================================

Two defects of the read side lost data with legal input on the RTL of
commit ``412b292``. A running client could fall behind its pace under
load until it overflowed, and a ``CREDIT_POOL`` write during traffic
could wrap the credit counter.

Pace under load
---------------

R1b picked up to four requesting clients by a priority that rotated over
clients, so every requesting client got the same share of picks whatever
its slots. A pick often granted nothing, because R2 grants only the run
of a client's next words up to the first bank that the write queue took
for that SRAM cycle. The rescue acted only within four blocks of the pace
limit. A 30-slot client among 15 small ones was granted about 0.6 words a
cycle against 0.94 in its first cycles, and a 4-slot client with a pace
limit of 62 among 24 clients lagged by up to 15 words with 8 words of
headroom over its high threshold.

The fix gives R1b two groups. A client whose pace, less the grants that
R1b can see, is four words or more is behind, and the clients behind are
picked ahead of the others. Each group has its own priority that rotates
past its last pick. A first version picked the clients behind in client
order: the virus run then lost clients 14 and 15 to local fault (3,020
scoreboard errors), because more than four clients were behind at once,
so the group got a rotation of its own. The group totals ahead of a
client are counted in trees beside the prefix counts, so a request is
still placed by one sum after them.

Credit load
-----------

On a load the counter took the written value and dropped the grants that
the context took in at the same edge, and the grants of the cycle before
the load, counted from the old value, were subtracted from the new one
with no floor. A load of 0 with two words in flight left 254 credits and
tripped the arbiter's over-credit assertion. The context now charges both
to the loaded value down to 0, and R1c counts a counter that is loaded at
the next edge from the written value.

Tests
-----

``make read-side-tests`` builds the testbench at 16 and 24 clients and
runs the three directed tests of the read side. Before and after, from
``READ_SIDE_RTL`` runs on copies of the two RTL versions:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - RTL of ``412b292``
     - RTL with the fix
   * - ``read_pace_big_client``, 16 clients
     - group out 4.9082 blocks a cycle, client 3 granted 0.8916 words a
       cycle against 0.9375, overflow at cycle 1,586 of the run
     - 5.0002 blocks a cycle, 0.9375 words a cycle, no fault
   * - ``read_pace_big_client``, 24 clients
     - 4.9388 blocks a cycle, 0.9068 words a cycle, overflow at cycle
       2,038
     - 4.9993 blocks a cycle, 0.9375 words a cycle, no fault
   * - ``read_pace_large_limit``, 24 clients
     - first overflow by cycle 1,300 of the run, 6 overflows in 120,250
       cycles, peak fill 83 of 84 words
     - no fault, peak fill 76 (the high threshold)
   * - ``credit_load_traffic``, 16 and 24 clients
     - ``client 14 granted 2 words beyond its 0 credits`` (assertion);
       without assertions 176 pairs after the load of 0
     - 0 pairs after either load (0 and 3), counter 0

The credit driver's delayed returns at first drew their random delay in
the index of an increment. Verilator evaluated the index twice, so
returns moved between cycles and were lost or doubled, and clients read
at their pace ran out of credits after about 100,000 cycles. The delay is
now drawn into a variable first, and every figure above comes from the
driver with that change.

On the fixed RTL the sign-off bench passes 16 of 16 items (virus run:
5.000 blocks a cycle in and out, queue peak 24), coverage 3 of 3, the
mutants 30 of 30 and 20 of 20, and the review tests 6 of 6 with the
``scan_en`` constraint check. The two review tests of findings D1 and D3
fail on the version before those fixes: the lost client sent 0
local-fault pairs in 8,000 cycles against 2,000, and after loads of 0 and
1 the returns that followed were absorbed (8 credits and pairs in all
instead of 12).

Review
------

The change was reviewed against the requirements and the plan alone.
The findings and what was done are in the design review's table (D1 to
D6): local-fault clients can also be behind, the rescue starts at 12
blocks of pace whatever the limit and moves both priorities, the charge
of a load stops at 0 before the returns are added, and the interface
guide states the load and the pace-limit rule as built.

Layout of the new RTL
---------------------

The flow runs from synthesis with the RTL of ``0f53ff9`` (8 threads).
Synthesis gave 161,048 cells (34,496 um2), 3,871 more than the RTL of
``412b292``. The die follows the cell area to 349.11 x 232.74 um, so the
bump feed points were written again (``make bumps``). The floorplan check
passes 21 of 21 items on the global placement, its negative run fails on
the three damaged targets as it must, and ``signoff run --early`` on the
global placement passes::

    PASS  placement    2 of 2 items passed, 20 s
    PASS  exceptions   3 of 3 items passed, 672 s
    PASS  constrained  26 of 26 items passed, 674 s
    PASS  sdc          30 of 30 items passed, 675 s
    figures: timed_endpoints=1.9311e+05 exceptions=11 excepted_endpoints=684 max_delays_ns=10.8

Timing repair after placement (``3_6``, ideal clocks) ends at -94.0 ps
and 613 endpoints (-165.7 ps and 988 before it). A trial of the first
version of the fix on the same flow ended at -61.5 ps and 296 endpoints.
The RTL of ``412b292``, built from synthesis with the same flow on the
same machine (12 threads, a clone of ``412b292``), ends at -3.2 ps at one
endpoint in the pairer (-131.3 ps and 592 before), so the change of the
read side costs about 90 ps after placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Before the repair
     - After the repair
   * - ``412b292``
     - -131.3 ps, 592 endpoints
     - -3.2 ps, 1 endpoint
   * - first version of the fix
     - -144.9 ps, 1,135 endpoints
     - -61.5 ps, 296 endpoints
   * - ``0f53ff9``
     - -165.7 ps, 988 endpoints
     - -94.0 ps, 613 endpoints

Endpoints over by unit on the placed database of ``0f53ff9``, with the
placement estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Endpoints
     - Worst (ps)
   * - client contexts
     - 163
     - -100.2
   * - read arbiter
     - 251
     - -66.5
   * - pairer
     - 161
     - -57.9
   * - configuration
     - 17
     - -61.8
   * - lane input, write queue, banks
     - 52
     - -43.2

The contexts' worst path runs from ``g_client[11].epoch_q[1]`` to
``readable_q[0]`` through two wires of 90 and 191 ps between buffers, so
that client's context is spread over the die. In the read arbiter, 60 of
the 251 endpoints are R1b's picks and 32 its two priorities: the path
from a credit return in ``u_credit_input`` through the request, the
prefix counts and the selection of a client's place now has one
multiplexer more than with one rotation, and ends 66.5 ps short at
``pick_q``. The rest of the arbiter's endpoints are R2's grant counts
from the write queue's ``write_mask``. Whether the clock tree and the
repair after global routing recover these is not yet known.

Where the units lie on the placed database (10th to 90th percentile of
the cell centres, um; the bank band spans about y = 73 to 158):

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Unit
     - Cells
     - x
     - y
   * - client contexts
     - 24,559
     - 49.5 to 189.0
     - 17.4 to 224.2
   * - read arbiter
     - 17,624
     - 92.0 to 178.0
     - 100.3 to 211.8
   * - write queue
     - 40,545
     - 174.7 to 319.3
     - 70.9 to 215.3
   * - pairer
     - 38,218
     - 17.3 to 114.1
     - 46.3 to 166.2
   * - credit input
     - 457
     - 195.9 to 209.7
     - 171.6 to 180.0

The contexts spread over the whole height of the die, through the bank
band's channels to the read strip, so a path within one client's context
crosses the band. The write-side units hold about 131,000 of the 166,000
placed cells, far more than the strip north of the band takes, so they
cannot all stay there. Since the RTL of ``412b292`` places to -3.2 ps on the same
flow, the cost lies in the change itself: R1b's extra selection level,
the arbiter's 2,600 more cells and its new inputs from every context and
from the configuration. A shorter R1b and a region for the contexts
beside the arbiter are the changes to judge next at placement.

The clock tree left setup at -510.6 ps at SS and hold at -75.6 ps before
its repair (-518.7 ps on the fourth layout). The repair had reached
-117.0 ps at 1,778 endpoints (TNS -54.1 ns) after 1,660 iterations, each
step stuck on ``g_client[11].u_row_gate``, and was stopped there as not
converging. The tree before its repair is saved (``4_1_cts.odb``), but no
``4_cts.odb`` of this RTL exists. Global routing, detailed routing, the timing and IR ECOs and
sign-off of the new RTL are not run.
