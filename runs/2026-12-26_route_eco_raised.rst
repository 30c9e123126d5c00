Timing ECO and sign-off timing on the raised-stack layout
=========================================================

The layout is the raised-stack route of the current RTL (``b9ab686``,
build ``qufu_fxrx_rtl3``): 0 router violations after ``make route`` at
``e44a692`` (runs/2026-12-26_converged_route.rst). Every run below ran
from a clone of the commit named, on the 15-core, 47 GB machine, with
``make final FLOW_WORK=... FLOW_THREADS=12``, which runs the route ECO
(``make route-eco``) before the final report.

Sign-off timing before the ECO
------------------------------

``signoff run --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions -j 3``
on the final database without the ECO (``make final ROUTE_ECO=0`` at
``e44a692``; a copy of its ``6_final`` files, so that the ECO run could
write its own), from a clone of ``60bb44a``. The run ends SIGNOFF
PARTIAL with slack and electrical open under their pending rows and the
other six checks passed:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Time
     - Result
   * - slack
     - 48 min
     - 61 of 66 items pass. Setup -51.4 ps at SS in func and bist,
       ``u_config/g_client[12].last_row_q[1]`` to
       ``u_pairer/w2_row_inverted[27]``, 273 of 58,161 endpoints, TNS
       -3.405 ns. Hold -2.4 ps at FF in func, shift and bist, 8
       endpoints, ``u_bist/bist_row[2]`` to the address pins of bank 5's
       side macro. TT and the other corners pass.
   * - electrical
     - 48 min
     - 10 of 19 items pass. Slew over Liberty's 320 ps at 251 pins at SS
       (worst 398.1 ps, a bank's read data gate), 52 at TT and 62 at FF
       (worst 350.2 and 359.9 ps, the SE pins of the write queue's
       clock gate clones on ``scan_en``), in each mode. Fanout is not
       limited by Liberty or the SDC.
   * - parasitics
     - 48 min
     - 3 of 3 items pass
   * - corners
     - 48 min
     - 14 of 14 items pass; one set of RC rules serves SS and FF
   * - clocks, sdc, constrained, exceptions
     - 167 min
     - all pass: clocks 21 of 21, sdc 30 of 30, constrained 26 of 26,
       exceptions 3 of 3 items; 206,650 timed endpoints, 11 exceptions
       covering 676 endpoints

The func session's setup repair and GRT-0703
--------------------------------------------

The ECO's func session stopped in six runs, each time with GRT-0703 (no
route segment was found that connects to a pin position), raised inside
``repair_timing -setup`` after its main loop. The main loop's passes were
the same in every run:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Setup repair
     - Where it stopped
   * - ``5a1127e``
     - as on the fourth layout (worst tenth of the violating endpoints)
     - past pass 130 (WNS -34.2 ps, TNS -1.96 ns of the endpoints)
   * - ``703d3d1``
     - the check for a routed design held false, so that the repair
       keeps the placement estimate
     - the same; the design had not counted as routed anyway (the clock
       session leaves 23 nets without wires), so nothing changed, and
       the change was taken back
   * - ``adc9e0b``
     - main loop held to 100 passes
     - 11 passes after the loop's end
   * - ``1035b3f``
     - last gasp left out
     - past pass 130
   * - ``3270072``
     - main loop held to 120 passes, last gasp left out
     - 11 passes after the loop's end
   * - ``60bb44a``
     - also the swap of critical cells to faster thresholds left out
     - 11 passes after the loop's end

The cause inside the repair is not known. Since ``0d70be7`` the session
logs a GRT-0703 of the setup repair and goes on with the changes made so
far (main loop held to 120 passes, last gasp and critical swap left
out); any other error still stops it.

Route ECO at ``0d70be7``
------------------------

Session figures (``5_4_route_eco.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Session
     - Before
     - After
   * - clock
     - setup -51.4 ps at SS (TNS -3.405 ns), hold -2.4 ps at FF
     - 7 leaves delayed; hold -4.5 ps at FF, setup unchanged
   * - func
     - as above
     - repair_design: 81 slew violations, 54 buffers, 6 resized (74 s);
       setup repair 109 s, stopped with GRT-0703 and kept; hold 81 s.
       378 cells added, 85 resized, 6 removed. Setup -32.8 ps at SS
       (TNS -1.812 ns), hold met at SS and FF
   * - shift
     - met
     - 31 hold buffers; setup and hold met at SS and FF

2,869 nets were left without wires for the route, which routes every
net again from the global route (ALL).

The detailed route of every net, in one round without DRT-1231, took
60.2 minutes at 12 threads with a peak of 34.5 GB, beside a 3-job
sign-off run and a CI run:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20

   * - Step
     - Wall time
     - Violations after
   * - 0
     - about 45 min
     - 69,413
   * - 1
     - 14 min 29 s
     - 2,122
   * - 2
     - 5 min 23 s
     - 267
   * - 3 to 9
     - 4 to 57 s each
     - 25, 9, 5, 5, 3, 1, 1
   * - 10
     - 21 s
     - 0

No antenna violation. The step then failed on its check for unrouted
nets, before writing the database: one net, ``u_pairer/net55962`` (8
pins over 16.8 x 16.5 um, driven by ``u_pairer/rebuffer55963``), had
neither wires nor guides, so the router had left it alone. It is a net
of the setup repair's pass that GRT-0703 stopped: the incremental global
route after the session never routed it. On the saved database of the
shift session, the incremental global route with the net marked (a pin
taken off and put back) gave it no guide either. Since ``ce86e18`` the
route step gives such a net a guide on every signal layer over the
bounding box of its cells before routing, and writes the database of a
route with unrouted nets before failing, naming them.

Route again at ``ce86e18``
--------------------------

The route step alone, on the saved database of the shift session, with
12 threads (``RUN_SCRIPT=flow/route_eco_route.tcl`` through ORFS, from a
clone of ``ce86e18``). It gave ``u_pairer/net55962`` guides over its
cells and routed every net in one round without DRT-1231, with a peak of
35.2 GB:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20

   * - Step
     - Wall time
     - Violations after
   * - 0
     - 31 min 6 s
     - 69,469
   * - 1
     - 20 min 15 s
     - 1,970
   * - 2
     - 4 min 44 s
     - 308
   * - 3 to 5
     - 12 s to 1 min 19 s each
     - 59, 22, 22
   * - 6
     - 2 min 32 s
     - 0

The step then stopped before writing the database, on a call to its log
procedure: ``ce86e18`` had taken that procedure out with the text that it
replaced. The procedure is back (commit ``70eec6a``), and the step
was run whole on the platform's gcd example, with one net (``_018_``, 3
pins) stripped of its wires and guides beforehand: the net got guides
over its cells, the route ended with 0 violations after two steps, the
check for unrouted nets passed and the database was written. The
full-size route was not run again before the work landed, so no routed
database carries the timing ECO, and the final report, skew, the GDS and
the sign-off checks after the ECO have not run.
