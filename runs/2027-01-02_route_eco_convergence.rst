Route ECO: the route of every net
=================================

The route ECO on the layout of ``7eed9d7`` did not converge. Run from a
clean checkout of ``fb92145`` elsewhere, ``make signoff`` ended its
route with 637 router violations, and on this machine the same route
had 90,361 violations after its first step, against 65,524 for the
first step of the route before the ECO. These runs start from the
databases of that clean clone (placement to the ECO's shift session,
runs/2027-01-01_signoff_route_stop.rst), copied into ``build/``, and run
only the ECO's route step (flow/route_eco_route.tcl) on 8 threads with
``ROUTE_VIOLATIONS_STOP=0``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Route of the ECO
     - After step 0
     - At the end
     - Time
   * - every net, old wires kept as the start (``fb92145``)
     - 90,361
     - 637 after 15 steps (elsewhere)
     - 140.4 min
   * - only the nets without wires (``ROUTE_ECO_FIRST_MODE=INCR``)
     - 19,496
     - stopped: DRT-1231 in step 1 on two flops that the ECO did not
       add, resize or move, then 20,719 at 30% of the second round's
       step 0
     - 33 min, ended by hand
   * - every net, wires destroyed first
     - 71,169
     - 689 after 15 steps
     - 108.4 min
   * - every net, wires destroyed and a global route of every net first
       (``4306024``)
     - 66,968
     - 0 after 10 steps
     - 21.3 + 67.3 min

The incremental route reported::

    Route ECO step 0: 19496 violations
    [ERROR DRT-1231] Pin u_calendar/g_calendar\[1\].g_entry\[43\].value\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_write_queue/bank_steer\[20\]$_DFF_P_/SI does not have access point

Each such round costs the pin access and a first step again (about 20
minutes) and names only the nets that the step reached, so it was not
pursued.

Cause
-----

With the wires destroyed, the first step started near the route before
the ECO (15,992 violations at 40% against 14,308), so the old wires had
raised that step's count, but without them the route still did not
converge. The 689 violations that were left all lay in the
bank band between x = 200 and 245 um, around the side-data stack of
banks 4 and 5 and its two channels:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
   * - short
     - 291
   * - end-of-line keep-out
     - 156
   * - cut spacing
     - 97
   * - metal spacing
     - 78
   * - other
     - 67

478 of them were on M6, 88 on V5, 81 on M5, and most named nets of the
write queue, the read crossbar and bank 4. Over the band, M6 runs only
between the macro grid's straps. The ECO's sessions route the nets
that they change with the incremental global router, which is allowed
congestion there and which places timing-critical nets on the layers
of least resistance. Counted over x = 195 to 245 um in the band, the
guides were:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before the ECO
     - After the ECO's sessions
   * - M2 to M5
     - 56,351
     - 57,969 (+3%)
   * - M6
     - 7,255
     - 9,031 (+24%)
   * - M7
     - 1,537
     - 2,169 (+41%)

The detailed router follows the guides in its first twelve steps, so it
could not move those wires off M6.

Fix
---

Commit ``4306024`` makes the ECO's route of every net destroy every
signal wire, then route every net globally with the stage's congestion
rounds, which fail on any overflow (21.3 minutes, no overflow), and only
then route in detail. ``ROUTE_ECO_KEEP_WIRES=1`` and
``ROUTE_ECO_FIRST_MODE=INCR`` keep the earlier forms. The IR hot-spot
ECO uses the same step.

The route before the ECO had ended at 3 violations, M4 spacing of one
scan enable net (``net56495``, from ``load_slew56496`` to the SE pins of
bank 4's flops) that crossed the side-data stack of banks 4 and 5
through the 0.096 um gap between its two macros. A wire there lies
0.036 um from both macros' blockages. The floorplan now puts M1 to M4
obstructions in the gap of each stack (flow/stack_gap_obstructions.tcl),
and the ECO's route adds them to a floorplan made before. Reaching the
pin edges, the first form put ``side_read[0]`` of the three upper
macros 0.036 um from the obstruction (3 of the 689), so it now stays 1
um clear of both edges.

Result
------

The route of every net with its own global route came to 0 router
violations after its tenth step, on 8 threads::

    Route ECO: route: wires of 182240 signal nets destroyed before the route of every net
    Route ECO: route: global route of every net in 21.3 min
    Route ECO step 0: 66968 violations
    Route ECO step 1: 2151 violations
    Route ECO step 2: 288 violations
    Route ECO step 3: 23 violations
    Route ECO step 5: 5 violations
    Route ECO step 8: 4 violations
    Route ECO step 9: 0 violations
    Route ECO: route: 1 rounds in 67.3 min, 0 more nets rerouted for DRT-1231, 0 violations

``make final`` and ``make gds`` then ran on it (25 minutes). The final
report reads the extraction at each corner:

.. list-table::
   :header-rows: 1

   * - SS unless named
     - Before the ECO's repairs
     - ECO's estimate
     - Routed after the ECO
   * - Setup WNS
     - -83.0 ps
     - -61.4 ps
     - -87.9 ps
   * - Setup TNS
     - -25.3 ns
     - -19.0 ns
     - -21.3 ns
   * - Hold WNS, FF
     - -15.7 ps
     - met
     - -1.8 ps
   * - Skew, SS and FF
     - -
     - -
     - 100.3 and 60.8 ps
   * - Port registers from their mean, SS and FF
     - -
     - -
     - 24.0 and 14.0 ps
   * - Pins over the slew limit at any corner
     - 300 found by the ECO
     - -
     - 632

The route converges, but the ECO's timing gains are lost. Its repairs
were chosen on the extraction of the old wires, and the new global
route gives most nets another path, so every path is timed on wires
that the repair did not see. The worst paths end in the read arbiter
(``pick_q[14]`` to ``candidate_next_row_q[7]``, -87.95 ps, and
``lead_q[5]`` to ``lead_wait_q``, -69.31 ps) and at the clock gate of
client 15's overflow counter (-64.35 ps). The ECO's clock balance
logged 8 leaves that it left late, 3 of them the overflow counters'
clock gates of other clients (about 502 ps against a window that ends
at 459 ps); which flops set the skew was not read. The worst slew is 589.0 ps, at an input of bank 4's
payload wrapper. ``make clock-skew SKEW_STAGE=6_final`` fails at SS
(100.3 ps over 80) and passes at FF, and the port registers pass at
both corners.

Sign-off's routing check on ``6_final.odb`` (``signoff run --only
routing -j 4``, 22.3 minutes) passes::

    PASS  routing      6 of 6 items passed, 1338 s
    figures: wire_length_um=2.3574e+06

Sign-off's timing checks (``signoff run --only
lock,slack,electrical,clocks -j 4``, 41.6 minutes to the slack and
electrical verdicts) give the same worst figures::

    OPEN  electrical   10 of 19 items passed, 2497 s
            fail slew/func/SS: 630 pins over; worst g_bank[4].u_bank/u_payload/_079_/A2 0.5889 ns (at most 0.32)
    OPEN  slack        61 of 66 items passed, 2499 s
            fail setup/func/SS: -0.087949 ns (at least 0), u_read_arbiter/pick_q[14]$_SDFF_PN0_/QN to u_read_arbiter/candidate_next_row_q[7]$_DFF_P_/D; 1195 of 58859 endpoints miss, by 21.29 ns in all
            fail hold/func/FF: -0.001827 ns (at least 0), u_write_queue/g_issue[5].stored_data[39]$_DFF_P_/QN to u_write_queue/read_select[2]$_DFF_P_/SI; 1 of 58791 endpoints miss, by 0.001827 ns in all

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Pins over the slew limit
   * - SS
     - -87.9 ps, 1,195 endpoints
     - met
     - 630
   * - TT
     - met
     - met
     - 344
   * - FF
     - met
     - -1.8 ps, 1 endpoint (a scan input)
     - 304

Setup and hold read the same in bist, and hold and slew the same in
shift. At SS, 204 of the slow pins are D pins of the write queue's
stored words. No load or fanout limit is broken.
The same run's clocks check had given no verdict after 80 minutes and
was stopped to land, so sign-off's own skew and clock slew figures of
this layout are not known.

Not run
-------

No whole ``make signoff`` has run with this route, so the command's
other checks, the IR hot-spot ECO (whose route uses the same step), its
sign-off and the views were not made for this layout. The ECO's sessions
were not run again with the fix: the route started from their saved
database. A second round of the ECO's sessions ran on this route, in a folder of
its own, and chose its repairs on the wires that now stand: 37 leaf
changes of the clock balance, 818 cells added in func, whose setup
repair again stopped with GRT-0703 and left -56.5 ps at SS on its
estimate (from -87.9 ps), and 25 hold cells in shift. Its route has not
run, and a route of every net would again replace the wires that those
repairs were chosen on. The first
step's count with the wires destroyed but the ECO's incremental guides
kept, and its count with a route of every net globally, come from
runs of one thread count (8) on one machine. ``.ci/run`` did not run in
a clean clone; its flow branch (``make ci-flow``) passed there on
``4306024`` with the obstructions in the floorplan (check-floorplan 21
of 21, its negative run failing on its three targets, and the early
check).
