Sign-off stopped in the route ECO
=================================

Run from a clean checkout of ``fb92145`` on other machines (their logs
are not kept here), ``make signoff`` stopped in the route ECO and exited
with 2 before the command ran::

    Route ECO step 9: 677 violations
    Route ECO: route: 1 rounds in 140.4 min, 0 more nets rerouted for DRT-1231, 637 violations
    Error: route_eco_route.tcl, 209 Route ECO: 637 router violations are left (see build/qufu_fxrx/reports/asap7/qufu_fxrx/base/5_4_route_eco_drc.rpt).
    make[1]: *** [flow/flow.mk:185: route-eco] Error 2
    make: *** [flow/flow.mk:191: build/qufu_fxrx/results/asap7/qufu_fxrx/base/6_final.odb] Error 2

No check of the command judged that layout, and runs/signoff.csv, the
command's record of a whole run, still holds the figures of the whole
run on the second layout (RTL ``982d0c6``, runs/2026-12-25_signoff_second.rst)
with the bench figures of ``6df6fd0``.

Cause and fix
-------------

The route ECO's last step failed on any router violation that was left,
and make took that as a failure of ``6_final.odb``, on which the GDS and
the whole sign-off depend. The command's routing and drc checks judge
the same route, so the stop kept the layout from them and left no figure
of any other check.

Commit ``f5aac6e`` runs the route ECO and the IR hot-spot ECO from
``make signoff`` with ``ROUTE_VIOLATIONS_STOP=0``. The step then writes
its database, prints the count and lets the flow go on to the final
stage, the GDS and the command. The target reads the count from the last
``route:`` line of each ECO's report and fails when it is above zero or
when no count is found. ``make route-eco``, ``make final`` and ``make
ir-eco`` alone still stop on a violation. The reading was tried on three
reports before it landed:

.. list-table::
   :header-rows: 1

   * - Report
     - Printed
     - Status
   * - last line with 637 violations
     - ``make signoff: the route ECO left 637 router violations``
     - fails
   * - last line with 0 violations
     - ``make signoff: the route ECO left no router violation``
     - passes
   * - no report
     - ``make signoff: no count of router violations in none.rpt``
     - fails

Where the 637 violations lie is not known here. On this machine the
layout of ``7eed9d7`` reached the first step of the route ECO's route
(below).

Layout of ``fb92145`` from a clean clone
----------------------------------------

A clean clone of ``fb92145`` ran ``make gds FLOW_THREADS=8`` alone on
the machine but for the bench and function checks below. Its placement
repair starts and ends at the figures of the run record of the lead's
credit return, which ran it on 7 threads, with the same 536 hold
buffers.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Setup WNS
     - TNS
     - Endpoints
     - Hold
     - Skew
   * - Start of placement repair
     - -186.0 ps
     - -23.1 ns
     - 434
     - -
     - ideal
   * - End of placement repair (547 s of setup repair)
     - -47.5 ps
     - -12.8 ns
     - 71
     - met, 536 buffers
     - ideal
   * - Clock tree, before repair
     - -696.6 ps
     - -718.6 ns
     - -
     - -96.7 ps, FF -71.2 ps
     - 93.7 ps, FF 64.6 ps
   * - Clock tree, after repair (2,683 s of setup repair)
     - -62.5 ps on ``lead_wait_q``
     - -3.0 ns
     - 112
     - met at SS and FF, 5,072 buffers
     - 93.7 ps, FF 64.6 ps
   * - Global route (17 extra iterations to no overflow, 28 min)
     - -69.7 ps
     - -7.2 ns
     - -
     - met at SS, FF -5.2 ps
     - 89.8 ps, FF 60.2 ps
   * - Global route, after the clock balance
     - -69.8 ps
     - -7.1 ns
     - -
     - -4.9 ps, FF -11.8 ps
     - 70.7 ps, FF 49.6 ps
   * - Global route, before repair (the repair's own full route)
     - -75.8 ps
     - -7.2 ns
     - -
     - -3.9 ps, FF -10.7 ps
     - 71.2 ps, FF 49.7 ps
   * - Global route, after repair (940 s of setup repair on 10% of the
       endpoints, 226 hold buffers; incremental route clean)
     - -41.6 ps on ``priority_mask_q[13]``
     - -4.7 ns
     - 407 at the end of the setup repair
     - met at SS and FF
     - 96.3 ps, FF 55.9 ps

After the repair the skew at SS is over the 80 ps target, and the port
registers lie 32.4 ps below and 31.4 ps above their mean, over the 30
ps window. In the repair the earliest register arrival fell from 399.7
to 363.4 ps and the latest only from 471.0 to 459.7 ps. Which change of
the repair moved the early leaves was not read.

The detailed route (15 steps, 79 minutes on 8 threads, 35.3 GB at its
peak) comes down to 3 violations, all M4 spacing of one net
(``net56495``) at the corner where the side macros of banks 4 and 5 meet
(220.5, 117.6 um)::

    Route step 0: 65524 violations
    Route step 1: 2048 violations
    Route step 2: 394 violations
    Route step 3: 78 violations
    Route step 4: 25 violations
    Route step 6: 5 violations
    Route step 9: 4 violations
    Route step 13: 3 violations
    Route step 14: 3 violations

So the route before the ECO nearly converges on this machine, and the
637 violations are the count of the route ECO's own route, which
follows the ECO's changes and routes every net again from its global
route. Its first sessions on
this run read, from the route ECO's report::

    clock before  slow  setup WNS    -85.8 ps  TNS    -26.799 ns   hold WNS     0.0 ps  TNS    0.000 ns
    clock: clock balance 5 s, 274 leaf changes
    clock: 255 cells added, 0 resized, 19 removed, 416 rewired; legalized in 4 s; wires of 903 changed nets destroyed, 1158 nets without wires
    func before   slow  setup WNS    -83.0 ps  TNS    -25.296 ns   hold WNS   -11.3 ps  TNS   -0.064 ns
    func before   fast  setup WNS      0.0 ps  TNS      0.000 ns   hold WNS   -15.7 ps  TNS   -0.817 ns
    func: the setup repair stopped with GRT-0703; its changes so far are kept
    func: 1339 cells added, 56 resized, 0 removed, 2413 rewired; legalized in 5 s; wires of 6300 changed nets destroyed, 8799 nets without wires
    func after    slow  setup WNS    -61.4 ps  TNS    -19.005 ns   hold WNS     0.0 ps  TNS    0.000 ns
    func after    fast  setup WNS      0.0 ps  TNS      0.000 ns   hold WNS     0.0 ps  TNS    0.000 ns
    shift: 36 cells added, 0 resized, 0 removed, 36 rewired; legalized in 4 s; wires of 106 changed nets destroyed, 8941 nets without wires

Setup at SS on the extracted route is -83.0 ps (TNS -25.3 ns) before
the ECO, against -41.6 ps on the global route's estimate after its
repair, and -61.4 ps (TNS -19.0 ns) after the ECO's repairs, on wire
estimates for the 8,941 nets left without wires. The route
ECO's route of every net then had 90,361 violations after its first
step, against 65,524 for the route before the ECO, and 90,668 at 60% of
that step against 28,480. The run was ended there to land, so the count
of 637 was not made again here and where those violations lie is not
known.

Test of the ordered-set compare
-------------------------------

The pairer compares an ordered set in W1 with its client's last block in
W2a when that block was a repeatable ordered set (``lane_recent``). With
``||`` for ``&&`` in that term (rtl/fxrx_pairer.sv, line 257), the
compared value becomes the OR of every W2a lane of the client and of
every repeatable set of any client, and every CI test passed. No run
sent ordered sets of more than one value to a client above its high
threshold.

The bist run of the bench now ends, after its second BIST, with client 5
on slots 2, 3, 6, 18, 19 and 22, thresholds 9, 10 and 12, 48 rows and a
pool of 2. Five slots enter a cycle, so slots 2 and 3 share a cycle and
slot 6 comes in the next, and the same holds for slots 18, 19 and 22.
Once the client runs, slots 2 and 18 send an ordered set with D1 = 0x01,
slots 3, 19 and 6 remote fault, and slot 22 a set with D1 = 0x01 and
D3 = 0x02, the OR of the two sets before it. With the returns held for
100 cycles the client reads running with a fill of 55, over its high
threshold. The returns then come at once for 600 cycles. The stream
model allows only a copy of the previous block to be deleted, and the
run asks for at least 16 deleted sets (the copies on slot 6). The phase
adds about 5,550 cycles and 0.5 s to the bist run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Check
     - Result
   * - fault applied to a copy
     - review script, ``REVIEW_TESTS=bist``
     - fails, 261 errors; the first is ``client 5 pair 0: expected
       control 4b 00000000020001 (sync 01), got control 4b
       00000000000001`` (slot 22's set deleted), then ``client 5 deleted
       0 repeated ordered sets, at least 16 expected``
   * - fault applied to a copy of the repository
     - ``signoff run --only bench``
     - bench fails, 15 of 16 items (``test=bist``)
   * - ``d610b87``
     - review script, ``REVIEW_TESTS=bist``
     - passes, 34 sets deleted
   * - ``d610b87``
     - ``signoff run --only lock,design,bench,coverage,mutants -j 5``
     - lock 2 of 2, design 14 of 14, bench 16 of 16
       (``rtl_simulation_s`` 35.2 beside the 8-thread clock tree run),
       coverage 3 of 3 (lines 99.4%, branches 98.2%), mutants 2 of 2
       (96.7% of all, 90.0% of control), the same survivors 10 and 108
   * - ``d610b87``
     - ``make read-side-tests`` (4 jobs), ``make xcheck``
     - 111 of 111 runs pass at 16 and 24 clients; xcheck passes, and its
       negative run fails as it must

Weaknesses of the test:

- The model cannot see a deletion that is missed. With a set on slot 22
  that is no OR of the sets before it, the fault gave no scoreboard
  error, and only the count failed it. The count is a lower bound (16
  against 34), so a few missed deletions would pass.
- The path through another client's repeatable set is not tested. A
  fault that dropped only the client compare needs a second running
  client whose last block in the cycle is a repeatable set, and this
  phase has none.
- The phase relies on the lane driver's plain layout (five slots a
  cycle from slot 0, no gap) and on the unused lanes keeping slot 0 from
  reset.

Not run
-------

The whole ``make signoff`` has not run on any commit since the second
layout, and no route ECO or sign-off has run on the present RTL here.
The read-side sweep (``READ_SIDE_SWEEP=1``) did not run on
``d610b87``; its review tests pass (7 of 7 and the ``scan_en``
constraint check). The fault was applied by hand, and the
command's mutant check does not draw it.
