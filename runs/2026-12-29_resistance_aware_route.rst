Global route on the layers of least resistance
==============================================

The layout of ``364edbc`` went on from its clock tree
(runs/2026-12-29_rescue_streak.rst, setup -28.6 ps at SS after repair).
The committed RTL of ``364edbc`` synthesizes to the same netlist as the
scratch copy that was placed (``1_2_yosys.v`` byte for byte), so the
layout is that of the commit.

Cause
-----

The stock global route read -410.8 ps at SS, against -28.6 ps after the
tree on placement parasitics. Paths read from the routed database
(``estimate_parasitics -global_routing``) against the same paths on the
tree's database showed where the time went:

.. list-table::
   :header-rows: 1

   * - Net
     - Span
     - Placement estimate
     - Global route
   * - ``place32084`` to ``u_pairer/w2_bank_inverted[11]``
     - 216 um, west pairer to the east write queue
     - 108 ps
     - 373 ps
   * - ``place33716`` to ``place33715`` (``w2_valid_inverted[0]``)
     - 109 um
     - 31 ps
     - 144 ps

The router left such long nets on M2 to M4 with detours around the
band, where the resistance is two to four times that of M5 to M7, and
M7 carried only 11% of its capacity. Unit by unit, the pairer's ``w2_*``
registers, the write queue and R2's ``write_mask`` paths all failed on
the same kind of net.

Fix
---

``global_route -resistance_aware`` routes the timing-critical nets on
the layers of least resistance. ``ENABLE_RESISTANCE_AWARE = 1`` gives the
flag to the stage's own route, and ``flow/global_route.tcl`` gives it to
every later session that routes (the repair, the reroute and the route
ECO). The clock balance's incremental routes of the run below did not
take it.

Results
-------

``make grt`` from the same clock tree database, SS and FF with global
route parasitics (``report_stage``):

.. list-table::
   :header-rows: 1

   * - Step
     - Stock route
     - Resistance aware
   * - Global route, setup at SS
     - -410.8 ps, TNS -273.2 ns
     - -31.2 ps, TNS -2.5 ns
   * - Hold at SS and FF
     - -54.2 and -65.3 ps
     - met and -6.0 ps
   * - Skew of the flops at SS
     - 125.0 ps
     - 70.1 ps
   * - After the clock balance
     - -372.2 ps, skew 99.4 ps
     - -34.4 ps, skew 59.7 ps
   * - Repair session, after its full route
     - -378.8 ps
     - -28.8 ps
   * - After the repair
     - stopped (below)
     - -1.6 ps, TNS 0.0 ns, hold met at SS and FF
   * - Wire length, layer use M5, M6, M7
     - 2.78 m, 38%, 41%, 11%
     - 2.69 m, 32%, 46%, 15%
   * - Route time (stage, 15 extra rounds both)
     - 20 min
     - 32 min

After the repair the flops' skew is 59.6 ps at SS and the port
registers lie 12.5 ps below and 25.8 ps above their mean. The repair
added 302 buffers on 208 nets for slew, resized 591 cells (519 of them
to a faster threshold) and added 49 buffers for setup, and 110 hold
buffers. The stage took 43 minutes and the repair session 60 minutes,
at 4 threads.

The stock route's repair session reached -133.6 ps after its slew
repair, stayed at -132.6 ps (``u_read_arbiter/candidate_next_row_q[6]``)
from about iteration 1,200, and stopped at iteration 1,730 with
GRT-0228 (an edge's usage read as 65535) in the incremental route, after
GRT-0304 on a restored net. A second resistance-aware run with
``-critical_nets_percentage 10`` gave the same figures to the last digit.

Detailed route
--------------

``make route FLOW_THREADS=10`` from the repaired global route, in the
flow's own steps (flow/route_steps.tcl):

.. code-block:: text

   Route step 0: 62359 violations
   Route step 2: 343 violations
   Route step 3: 70 violations
   Route step 4: 51 violations
   Route step 5: 50 violations
   Route step 6: 50 violations
   Route step 7: 39 violations
   Route: 5_2_route.stop found, ending after step 7

The steps after the third made little progress, so the run was ended
after step 7 (2 hours 14 minutes), with 39 violations left, 2.22 m of
wire and 0 antenna violations. ``5_2_route.odb`` and ``5_route.odb`` are
saved, and ``make route-resume`` goes on from them. Where the 39
violations lie was not read.

Not run yet: the rest of the route repair, the route ECO, extraction
and sign-off of this layout.
