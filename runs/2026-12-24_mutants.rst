First mutant run
================

Run: ``signoff run signoff/qufu_fxrx.toml --only mutants -j 4`` at commit
``957f5b8``, 20 minutes, with all twelve bench runs passing on the
unmutated RTL.

::

    FAIL  mutants      0 of 2 items passed, 1180 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

Survivors and the behaviour they show untested:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Place
     - Untested behaviour
   * - 9
     - ``fxrx_client_context`` readable count
     - A multi-word read limited by the readable count right after a grant.
   * - 10
     - ``fxrx_calendar`` calendar B write-side lookup
     - Many client IDs through calendar B on the write side.
   * - 19
     - clock gate of a configuration register
     - Clock inverted at a gate; not visible at the ports in zero-delay
       simulation.
   * - 22
     - ``fxrx_clock_mux``
     - The ring domain on ``core_clk`` in test mode.
   * - 24
     - ``fxrx_read_arbiter`` bypass
     - A client granted in two consecutive cycles with a tight credit pool.
   * - 29, 31, 92
     - ``fxrx_write_queue`` group ranking and free entries
     - Repeated eight-word cycles while entries are busy.
   * - 30, 94
     - ``fxrx_pairer`` ordered sets
     - Deletion of a repeated ordered set and insertion after an ordered
       set, each checked exactly.
   * - 91
     - ``fxrx_pairer``
     - A deleted block that was the client's only block of the cycle.
   * - 93, 101, 103
     - ``fxrx_config`` per-client counters and reset values
     - Reset values and fault counts of every client, not only the few
       that the runs use.
   * - 108, 109
     - ``fxrx_pairer`` and ``fxrx_client_context`` per-client fault
     - Faults and recovery on more clients than one.

Both items stand in ``signoff/pending`` until a run passes. The
testbench, not the design, gets the changes.

Second mutant run
-----------------

Run: ``signoff run signoff/qufu_fxrx.toml --only lock,design,bench,mutants
-j 4`` at commit ``ef1f35b`` (the final RTL of this version and the
strengthened testbench), 15.5 minutes::

    PASS  bench        16 of 16 items passed, 120 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The new checks are: a calendar B client with ID bit 1 set on the write
side, the ring stop forwarding on ``core_clk`` in test mode, exact pair
counts on tight credit pools, several one-slot clients run dry with exact
per-client fault counts and reset values, and clients moved to the IDs
and lanes that went untested.

Survivors: 9 (readable count of client 12, which only costs throughput),
19 (an inverted clock at a gate, invisible in zero-delay simulation), 29
and 31 (write queue group ranking), 91 (write queue free-entry choice)
and 93 (insertion after an ordered set on lane 7 only). The bar over all
modules is met with no margin, so the write queue's ranking is the next
place for a test. The two pending rows were removed.
