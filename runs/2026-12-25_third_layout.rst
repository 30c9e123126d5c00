Third layout: the flow's route fixes on the size-pass RTL
=========================================================

The third layout tries the changes of the route-crowding record on the
RTL of the second layout (commit ``982d0c6``), so that each change can be
judged against the second layout's figures. It starts from the second
layout's global placement, with the grid rebuilt from the current
``flow/pdn.tcl``, and runs the flow of commits ``7518bf5`` to ``5895675``
(padding, clock balance, hold margin 5 ps, global-route adjustments) on 8
threads. The RTL has changed since (commit ``b9ab686``, one insertion a
cycle), so this layout is a trial of the flow, and the closing layout
will be built again from the new RTL.

Placement
---------

Detailed placement with one site of padding on each side of the 114
masters with M2 shapes moved cells by 0.3 um on average (19.6 um at
most) and added 1% to the wirelength. Timing repair after placement
then met setup at SS with ideal clocks, as on the second layout.

A trial at a placement density of 0.45, from a new global placement,
gave 2.85 m of wirelength against 1.50 m at 0.50, and timing repair
started from -777.8 ps (6,673 endpoints) against -128.0 ps (527
endpoints). It was stopped, and the density stays at 0.50.

Clock tree
----------

The tree split the 387 clock gates into 3,665 clones, removed 9,953
subtree buffers behind 2,904 gates, and moved the ungated registers of
each leaf behind 2,064 buffers of their own. The stage summaries
(placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - Step
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Hold buffers
   * - tree built
     - -479.1
     - -73.6
     - -51.9
     - 172,477
     - -
   * - after setup repair
     - -6.1
     - -64.9
     - -50.4
     - 173,156
     - -
   * - after hold repair, margin 15 ps (stopped)
     - -6.1
     - -14.8
     - -27.5
     - 187,291
     - 14,135
   * - after hold repair, margin 5 ps
     - -6.1
     - 0.0
     - 0.0
     - 178,501
     - 5,345
   * - after shift hold repair
     - 0.0 (shift)
     - 0.0
     - 0.0
     - 179,179
     - 678

Skew after the tree and its repairs, from the stage report at the same
estimate:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Layout
     - Skew SS (ps)
     - Skew FF (ps)
     - Port registers SS (ps)
     - Port registers FF (ps)
   * - second (``9916ac9``)
     - 80.2
     - 55.4
     - 19.8
     - 14.2
   * - third
     - 56.4
     - 38.6
     - 20.6
     - 15.8

Against the second layout the tree ends with 7,884 fewer cells, and the
hold buffers of the tree and shift repairs fell from 16,005 to 6,023.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - Adjustments (M2, M3, M4 to M7)
     - Overflow
     - Time
     - Setup SS (ps)
     - Skew SS (ps)
     - East minus west ports (ps)
   * - 0.45, 0.30, 0.10 (second layout)
     - 0
     - 8.2 min
     - -121.6
     - 99.4
     - 16.8
   * - 0.50, 0.40, 0.25
     - 0
     - 14.7 min
     - -348.5
     - 141.6
     - 81.9
   * - 0.50, 0.40, 0.25 with 0.10 on M6
     - 0
     - 8.2 min
     - -138.5
     - 108.6
     - 28.9
   * - 0.50, 0.40, 0.10 (trial, no repair)
     - 0
     - 6.8 min
     - -
     - 87.2
     - 24.3

The second row routed the clock trunks to the east the long way across
the bank band, where M6 is the only horizontal layer between the macro
grid's straps. The third row is the flow's setting.

The repair at global route (slew with ``scan_en`` free, setup on the
worst tenth of the failing endpoints, then hold) took setup at SS from
-138.5 to -22.1 ps (TNS -1.4 ns) and added 590 hold buffers; hold read
-12.3 ps at SS and -26.0 ps at FF after it, and skew 85.3 ps at SS and
64.3 ps at FF, with the port registers 36.1 ps above their mean. The
stage took 34 minutes.

The incremental route that follows the repair runs no extra rounds. In
the first run of the stage it stopped with GRT-0116 (congestion) and the
stage was lost. With congestion allowed, the second run ended with
GRT-0115 and wrote no report of where, so the check that the stage then
had (commit ``0a8ca76``) saw none and went on. The stage now catches the
incremental route's error and only then routes every net again with the
full congestion rounds; that path has not run yet. ``make grt-reroute`` routes a saved database again in full.

``make grt-reroute`` routed the third layout's repaired database again
with the full rounds, without overflow (the route fails on any), in 11
minutes. Setup at SS then read -63.0 ps (TNS -4.7 ns), because the
repair had been judged on the incremental routes, hold -0.6 ps at SS and
-21.6 ps at FF, and skew 87.3 ps at SS and 66.3 ps at FF, with the port
registers 36.9 ps above their mean. Detailed routing was not started on
it: the setup and skew are not nearly met, and the RTL has changed since.
