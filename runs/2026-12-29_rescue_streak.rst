Read side: the rescue streak
============================

On the RTL of ``2ac69d6`` the 30-slot burst client at pace limit 27 fell
behind at 17 of 240 pairs of client and phase of a 16-client build (run
record of the burst client on every client). This record covers the
change of the rescue that holds it at every pair, at 16 and at 24
clients.

Cause
-----

A trace of the arbiter (a ``$display`` in a scratch copy of the RTL, not
kept) on client 15 at phase 10 and on client 7 at phase 5 showed two
ways in which a burst reached its limit:

* The start rescue needed a client that did not request and had nothing
  in flight. A client still owed one or two words of the previous burst
  requests, is picked now and then and has a grant or a candidate in
  flight, so its next burst began without a rescue. The stuck rescue came
  three or four cycles later, with the pace at 23 to 27 blocks.
* One rescue gives one SRAM cycle of four free banks. After it the
  client's runs were cut by the writes again (grants of 0, 1, 0, 1, 3 words
  in the cycles after the rescued grant), so the pace of a burst of 30
  blocks came down slowly and the next burst started on the rest.

Change
------

* Streak. A rescue is followed by up to two more SRAM cycles with the
  client's next four banks kept free, moved on by four a cycle, while the
  client's pace still grows or it is owed eight words, and it has eight
  readable words and the credits. The client stays first in both
  priorities for the streak.
* Banks of a client with grants in flight. The rescue's banks are now
  worked out from the client's column moved on by its grants of the rescue
  cycle (``grant_read_count``), and a pick of the client in the rescue
  cycle gets a count of 0 in R1c. The client need only be out of R1c when
  it is rescued.
* Start. A start is taken when the client's pace reaches three words
  with three blocks or more added in one cycle, in that cycle or, when the
  client was in R1c then, in the next, also when it still requests.

Runs
----

Each row is one build of the read-side tests of ``6820c45`` with
``READ_SIDE_SWEEP=1`` on a scratch copy of the RTL: 309 runs, the
standard runs at 16 and 24 clients and the burst client on each of the
other 15 clients at all 16 phases of a 16-client build. A listed miss
that passed counts as a pass here.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs failing
     - Note
   * - ``2ac69d6``
     - 17
     - listed misses
   * - Streak only
     - 4 (client 9 phase 10, 10 phase 6, 11 phase 6, 15 phase 10)
     - the streak never went past its first step, because it asked for
       12 readable words and the count stops at 8
   * - Start on any pace crossing three words, rotated banks, R1c count
       of 0
     - 214
     - small clients crossed three words all the time and took the rescues,
       so the big client's starts waited behind them
   * - As above, with three blocks added in the cycle
     - 2 (client 5 phase 4, 8 phase 14)
     - the crossing fell in a cycle in which the client was in R1c
   * - As above, with the start also taken in the next cycle
     - 0
     - the version committed

The committed RTL was then run with ``READ_SIDE_SWEEP=1`` on the
extended sweep (the burst client on each other client at all 16 phases of
a 16-client and of a 24-client build as well): 677 of 677 runs pass
(build 1,127 s, 10 jobs). The group sends 4.9957 to 5.0030 blocks a cycle
over the 12,000-cycle window, and the 30-slot client is granted 0.9351 to
0.9380 words a cycle against 0.9375 paced. The 22 pairs of the first four
rows that failed are run in CI.

Sign-off function checks on the same RTL (``make function-checks
SIGNOFF_CORES=4``, 19 min 50 s): design 14 of 14, bench 16 of 16 (the
runs took 50 s in all, over the 40 s mark), coverage 3 of 3 (lines 99.3%,
branches 97.8%), mutants 2 of 2 with one survivor: the streak's readable
compare stuck at 0, which turns the streak off, was not caught by the
sign-off bench. Synthesis gives 161,256 cells (34,539 um2), 198 more than
``2ac69d6``, with 16,058 in the read arbiter.

A copy of the RTL with the streak's readable compare held at 0 (the
survivor) was run on the 16-client sweep: 238 of 240 pass, and client 3
at phase 11 and client 4 at phase 12 fall behind (client 4 sent 22,388
blocks in the window against 22,500 paced, group 4.9908 blocks a cycle).
With a window of 3,200 cycles both pass and with 6,400 only client 4
fails, so the sign-off configuration now runs client 4 at phase 12 with
the full window and seed 1 as a second extra bench (with the sign-off
bench's own seed it kept its pace without the streak).

The mutant check still leaves survivor 4. It holds the compare at 0 in
one of the 16 copies of the loop, that of client 9 (``streak_client_q[9]``
in the mutated netlist), so only client 9 loses its streak. Client 9 as
the burst client keeps its pace without the streak at all 16 phases and
seeds 1 to 8 (128 runs), so no run that catches it was found. The mutant
check of ``dc4c904`` (``-j 6``, 15 min 21 s): design 14 of 14, bench 16
of 16 (55 s of simulation), coverage 3 of 3, mutants 2 of 2, 96.7% in
all and 95.0% in control, survivor 4.

The review tests (``make review-tests``, six runs, the rescue's among
them) and the four-state check (``tests/xcheck/run.sh``) pass on the
same RTL, and its negative run fails as it must. ``make lint`` is clean.

Placement
---------

``make place-repair FLOW_THREADS=8`` on a clone of the RTL of
``364edbc`` (same flow, region and floorplan as ``2ac69d6``):

.. code-block:: text

   [INFO RSZ-0094] Found 810 endpoints with setup violations.
          0* |  ...  | -217.815 |   -23844.9 |   -38987.2 |    810 | u_read_arbiter/priority_mask_q\[8\]$_SDFFE_PN1P_/D
       final |  ...  |    0.091 |   -10000.0 |        0.0 |      0 | u_read_arbiter/candidate_bank_q\[21\]$_DFF_P_/D
   [INFO RSZ-0046] Found 586 endpoints with hold violations.
       final |       0 |     584 |            0 |    +0.2% |   0.000 |   0.000 | g_bank[0].u_bank/u_side/u_macro/wd_in[20]

.. list-table::
   :header-rows: 1

   * - RTL
     - Repair start, SS, placement parasitics
     - After setup repair
     - Hold buffers
   * - ``2ac69d6``
     - -334.7 ps at 1,044 endpoints
     - -17.9 ps at 3 endpoints
     - 644
   * - ``364edbc``
     - -217.8 ps at 810 endpoints (R1b's ``priority_mask_q``)
     - met (+0.1 ps), 0 endpoints
     - 584

The worst path before repair now ends at R1b's pointer, which the streak
holds through one more multiplexer.

Clock tree
----------

``make cts FLOW_THREADS=6`` on the same clone, beside other runs:

.. list-table::
   :header-rows: 1

   * - Step, SS, placement parasitics
     - ``364edbc``
     - ``2ac69d6``
   * - Tree built, before repair
     - -670.8 ps, TNS -622.2 ns, skew 75.4 ps
     - -618.9 ps
   * - After setup repair
     - -28.6 ps, TNS -0.2 ns (19 endpoints at the repair's end, worst
       R1b's ``behind_mask_q[11]``)
     - -37.2 ps, TNS -2.3 ns, 268 endpoints
   * - Hold repair
     - met at SS and FF, 5,353 buffers
     - met, 4,676 buffers
   * - Shift mode hold repair
     - met, 393 buffers (from -142.1 ps)
     - met, 851 buffers

Global routing of this tree was not started, because it and its repair
take longer than the time left before these records were written.

Open
----

* The layout of this RTL past the clock tree, routing and sign-off in
  every mode and corner were not run. The causes found at global route
  on ``2ac69d6`` (run record of the layout of the rescue path) are not
  yet addressed in the floorplan or the flow.
* Survivor 4 (client 9's streak) has no run that catches it. The need for
  the streak is shown only by clients 3 and 4, each at one phase, at seed
  1.
