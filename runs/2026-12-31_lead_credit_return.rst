Credit return to the lead
=========================

A client that has spent its credits and waits for a return is in most
cases the lead, because nothing else is read. The lead is no request of
R1b, so the rotation pick that counts a return in the credit input
register (``credit_returning``) never takes it. On ``56acdae`` only the
lead's prediction saw the return, through the credits that arrive at the
edge, and its registered flag (``lead_go_q``) gave the pick one cycle
later. The first pair then left 12 cycles after the return instead of
the 11 that section R1c of the plan gives.

Fix
---

Commit ``7eed9d7`` registers a second flag beside ``lead_go_q``
(``lead_wait_q``). It is set when the lead would have a word beyond the
cycle's plan by its pace and readable words but lacks the credit for it.
In the next cycle the lead takes the first pick when that flag is set
and a return for it is in the credit input register, which is one AND
and an OR over the clients of two registers on R1b's path. The plan
counts the credits with that return added (``credit_total``, the same
sum that R1a uses), so R2 grants the words that the return allows in the
cycle in which it would grant a rotation pick. The plan's selection and
compares still end at registers.

Results
-------

The bench test ``review_credit_return_lead`` brings up one client of 2
or 6 slots spread over calendar A at its least pace limit (16 for 2
slots, 17 for 6) with a pool of 2 and held returns, waits 6,000 cycles
and then returns 1 to 4 credits at once, 24 times, at every phase of the
round. It checks every first pair, not only the shortest.

.. list-table::
   :header-rows: 1

   * - RTL
     - Clients
     - Slots
     - First pair at 11 cycles
     - At 12 cycles
     - Result
   * - ``56acdae``
     - 16 and 24
     - 2 and 6
     - 1 of 24 (the first return only)
     - 23 of 24
     - fails
   * - ``7eed9d7``
     - 16 and 24
     - 2 and 6
     - 24 of 24
     - 0
     - passes

The runs at 24 clients were built by hand with the review script's
options and ``-DFXRX_TB_CLIENTS=24`` (2,185 s to build), because the
sign-off bench and the review script build 16 clients only. The test
runs at 16 clients for 2 and 6 slots as two extra benches, which the
sign-off coverage and mutant checks run. The sign-off bench check runs
only the twelve runs of the design's own bench.

Other checks of ``7eed9d7``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``READ_SIDE_SWEEP=1 make read-side-tests`` (4 jobs)
     - 697 of 697 runs pass, group 4.9985 to 5.0017 blocks a cycle. The
       77-slot client is granted 2.4062 words a cycle against 2.4062
       paced, client 21 on 60 slots spread over the round 1.8750, and the
       30-slot client 0.9375 in each of the 642 runs that report it.
       The sweep holds every run of the plain ``make read-side-tests``,
       which was not run apart on this commit
   * - ``make function-checks`` (5 cores)
     - lock 2 of 2, design 14 of 14, bench 16 of 16 (72 s of simulation
       on a loaded machine, over the 40 s mark), coverage 3 of 3 (lines
       99.4%, branches 98.2%), mutants 2 of 2 (96.7% of all, 90.0% of
       control)
   * - ``make review-tests``
     - 7 of 7 directed tests and the ``scan_en`` constraint check pass
   * - ``make xcheck``
     - passes, and its negative run without resets fails as it must
   * - ``make check-floorplan``, ``make early``
     - 21 of 21 items (utilization 47.70%, SLVT 16.7%, 16 chains of 1,670
       to 1,671 flops); lock, placement, exceptions, constrained and sdc
       pass

The mutant survivors are the same two changes as on ``56acdae``
(survivor 10, the plan hold lasting one cycle, and survivor 108,
``in_r2`` held at 0), and no test catches them. The reasoning of the run
record of the registered lead pick still applies, because the hold and
the accounting of grants in flight did not change.

Layout
------

A first form of this change also took the epoch step that the write
queue and the pairer compare against a register of the epoch a cycle
old from a flag registered in each context, and selected the lead's
context fields with a copy of ``lead_q``. Both aimed at paths of the
placement of ``56acdae``. Its global placement (``make synth floorplan
place``, 8 threads) read -932.6 ps at SS (TNS -718.1 ns), on R1b's
``pick_q`` from ``credit_returning`` and on the contexts' ``ahead_q``
from ``grant_epoch``, with wires of 12 to 23 fF at a fanout of 1 or 2
inside the read control region, whose cells the picture showed spread
evenly over the region. Placement repair began at -842.6 ps at 3,491
endpoints and had reported no iteration after 34 minutes, so it was
stopped. The cause was not found. To tell the machine from the RTL, the
RTL of ``56acdae`` was placed again with the same settings. It gave
-222.86 ps (TNS -43.7 ns), the figure of its run record, on the lane
epoch compare into ``entry_current``, which the epoch flag did not
touch. The first form was dropped, and ``7eed9d7`` holds the change of
the lead's pick alone. Its global placement ran on 6 threads and its
placement repair on 7.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``56acdae``
     - First form
     - ``7eed9d7``
   * - Cells at synthesis
     - 163,763 (read arbiter 16,834)
     - total not read (read arbiter 17,334)
     - 164,651 (read arbiter 17,356)
   * - Global placement, worst slack
     - -222.86 ps, TNS -43.7 ns
     - -932.6 ps, TNS -718.1 ns
     - -186.2 ps, TNS -21.6 ns
   * - Start of placement repair
     - -225.9 ps, 692 endpoints
     - -842.6 ps, 3,491 endpoints
     - -186.0 ps, TNS -23.1 ns, 434 endpoints
   * - End of placement repair
     - -55.2 ps, TNS -12.6 ns, 421 endpoints
     - stopped
     - -47.5 ps, TNS -12.8 ns, 71 endpoints, hold met with 536 buffers

The worst paths of ``7eed9d7`` after global placement end at
``lead_wait_q``, ``lead_go_q`` and ``read_reserve``, from ``lead_q``
through four placement buffers on its fanout (about 190 ps) and the
lead's context selection, and at the write queue's ``entry_current``
from the lane epoch compare:

::

   lead_q[12] -> 4 placement buffers -> context selection (AO22, AOI221,
   AND4) -> sent and planned sum -> compares -> lead_wait_q   -186.2 ps

.. image:: placement_density_lead_credit.png

Placement density of ``7eed9d7`` after global placement.

The die of ``7eed9d7`` at 48% utilization is 351.540 x 234.360 um, and
the bump feed points were written again for it (commit ``41b2cbc``).

Placement repair of ``7eed9d7`` (``make place-repair``, 7 threads, 1,536
s) ends with ``lead_wait_q`` the worst endpoint and 71 endpoints
failing, against 421 for ``56acdae``:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | WNS     | StTNS    | Viol
   0*   |       0 |       0 |        0 |      0 |     0 | -186.008 | -23071.8 |  434
   final|       9 |    1952 |       13 |      3 |    36 |  -47.527 | -12808.8 |   71

A clock tree run (``make cts``, 8 threads) was started on it. It had
not finished at the end of this work (see Open).

Open
----

* Setup after placement repair misses by 47.5 ps at 71 endpoints. The
  clock tree, the resistance-aware global route of ``cbb220c`` and its
  repair, detailed route, ECOs, extraction and sign-off with the IR drop
  under the virus have not run to an end on this RTL. The clock tree
  run reported setup at -696.6 ps at SS with the tree built and before
  its slew repair, and a skew of 93.7 ps at SS (64.6 ps at FF) against
  the limit of 80 ps. Its setup repair began at -120.5 ps at 1,480
  endpoints (the enable of a clone of a region clock gate in the
  configuration) and stood at -67.8 ps on ``lead_wait_q`` from
  iteration 370 to 390, when this work ended and the run was stopped
  with it.
* The lead's selection is the worst path at both stages. A copy of
  ``lead_q`` beside the contexts is still untried on its own, since the
  first form that carried one placed badly for a cause not found.
* Survivors 10 and 108 of the mutant check are not caught by any test.
* The bench took 72 s of simulation on a loaded machine, over its 40 s
  mark.
