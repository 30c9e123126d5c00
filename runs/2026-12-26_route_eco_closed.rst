Timing ECO routed on the raised-stack layout
============================================

The layout is the raised-stack route of the current RTL (``b9ab686``,
build ``qufu_fxrx_rtl3``), routed to 0 violations at ``e44a692``
(runs/2026-12-26_converged_route.rst). Its timing ECO had been stopped
twice before it wrote a routed database
(runs/2026-12-26_route_eco_raised.rst). Both runs below ran on the
15-core, 47 GB machine from clones of the commit named, with the route
step at 12 threads and ``make final`` and ``make gds`` at 12 threads.

Route of the first ECO
----------------------

The route step alone, on the saved database of the shift session of
``0d70be7`` (clock, func and shift sessions as recorded before), from a
clone of ``8213b53``, whose flow scripts are those of ``70eec6a``. It
gave ``u_pairer/net55962`` guides over its cells, routed every net in one
round without DRT-1231 in 55.6 minutes with a peak of 35.2 GB, and wrote
the database:

.. list-table::
   :header-rows: 1
   :widths: 12 20

   * - Step
     - Violations after
   * - 0 (every net)
     - 69,469
   * - 1, 2
     - 1,970, 308
   * - 3 to 5
     - 59, 22, 22
   * - 6
     - 0

``make final`` then skipped the ECO (``5_route.odb`` was already its
result) and wrote the final report, and ``make gds`` the GDS. Extracted,
from ``stage_summary.rpt``::

    == final, extracted
    cells 180123 (buffers 34166)
    slow  setup WNS    -30.0 ps  TNS       -2.4 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns
    slow  core_clk flops 26374: latency 414.8 to 475.2 ps, mean 441.3, skew 60.4 ps
    slow    port registers: 14.5 ps below and 21.8 ps above their mean of 451.4 ps
    fast  core_clk flops 26374: latency 242.4 to 290.4 ps, mean 260.3, skew 48.0 ps
    fast    port registers: 13.4 ps below and 19.8 ps above their mean of 270.6 ps

Hold is met at both corners after the route, as the sessions had
estimated, and setup ended 2.8 ps better than the func session's
estimate. The worst paths no longer share a cause. Five different pairs
lie within 1.2 ps of the worst (``u_lane_input/w1_client`` to the
pairer's delete flags, ``u_pairer/w2a_before`` to its bank select, the
write queue's read select to its epoch marks and stored data, and a
client's epoch to its low-fill flag). The miss is spread over many
paths of several units, not one long wire.

The own checks on this layout pass: the scan shift of all 16 chains
(and its negative run with chain 5 broken fails), the final floorplan
check (22 of 22) and ``make clock-skew SKEW_STAGE=6_final`` (60.4 ps at
SS, 48.0 ps at FF, port registers within 21.8 and 19.8 ps of their
mean).

Sign-off timing on this layout, ``signoff run --only
slack,electrical,parasitics,corners -j 3`` from a clone of ``1b22e6a``
(49 minutes, 5.0 GB at most in one job), ends SIGNOFF PARTIAL with
parasitics and corners passed and slack and electrical open:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - Before the ECO (``e44a692``)
     - After the ECO
   * - setup, SS, func and bist
     - -51.4 ps, 273 endpoints, TNS -3.405 ns
     - -29.95 ps, 252 of 58,161 endpoints, TNS -2.405 ns
       (``u_lane_input/w1_client[26]`` to
       ``u_pairer/w2a_delete_before[7]``)
   * - setup, TT and FF
     - met
     - met (147.8 ps at TT, 233.5 ps at FF)
   * - hold
     - -2.4 ps at FF, 8 endpoints
     - met in every mode and corner (2.7 ps at FF, 9.8 ps at TT,
       15.1 ps at SS)
   * - slew over 320 ps
     - 251 pins at SS, 52 at TT, 62 at FF
     - 140 pins at SS, 93 at TT, 112 at FF (worst 399.3 ps)

The slew misses are long nets whose extracted slew is well above the
estimate that the ECO's ``repair_design`` worked from. Two examples from
the database: ``net55897`` carries ``scan_en`` from one BUFx16f to 76
clock gate SE pins of the write queue over a box of 52 x 31 um (39 fF,
up to 392.7 ps), and ``u_pairer/w2_valid_inverted[6]``'s D is fed by a
placement buffer 231 um away (399.3 ps). The slew is the same at SS and
FF, so the wire dominates it. The repair estimated these nets from the
placement, found 81 violations, and left the rest under the limit on
that estimate. A slew margin for the ECO's repair, or an estimate from
the global route, is the next step; it has not run.

Scan flops sized up (``1b22e6a``)
---------------------------------

Every flop after scan replacement is an SDFHx1, because ``SDF*`` stays
out of synthesis and the repairs. On the route a weak flop starts many
of the failing paths (``u_config/g_client[12].last_row_q[1]``'s QN took
145 ps at 15 fF at SS before the ECO). ``ROUTE_ECO_SIZE_FLOPS`` lets the
func session's repair use SDFHx2 to SDFHx4, which have the same pins.
The whole ECO ran again with it (build ``qufu_fxrx_rtl3s``: clock
session reused, func and shift sessions at 4 threads, route at 12):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Without flop sizing
     - With flop sizing
   * - func session, setup at SS
     - -32.8 ps, TNS -1.812 ns
     - -29.7 ps, TNS -1.612 ns
   * - flops above SDFHx1
     - 6
     - 30
   * - route
     - 0 violations in 7 steps, 55.6 min
     - 0 violations in 11 steps (69,746 after the first), 56.2 min
   * - final, setup at SS
     - -30.0 ps, TNS -2.4 ns
     - -37.8 ps, TNS -2.4 ns
   * - final, hold
     - met at SS and FF
     - met at SS and FF
   * - skew, SS and FF
     - 60.4 and 48.0 ps
     - 60.9 and 48.7 ps

The gain at the session did not survive the route. Its estimate comes
from the placement for every changed net, and the route of every net
came out differently (11 steps instead of 7); which nets lost the 8 ps
was not traced. The option is kept, off by default (``bcf70bc``),
and the layout without it is the best routed database.

``make final`` of that build first ran global placement again: the
build folder had been laid with copies of only the databases that the
ECO reads, and the order-only prerequisites of ``5_route.odb`` reach
back to ``3_3_place_gp.odb``. It was stopped in global placement,
before any saved database of the route was touched, and run again after
the missing databases were copied in.

Setup: the three attempts
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Attempt
     - Setup at SS
     - Record
   * - Repair after global route, with the clock balance
     - -33.1 ps at global route, -51.4 ps extracted after the route
     - runs/2026-12-26_clock_balance.rst,
       runs/2026-12-26_converged_route.rst
   * - Timing ECO on the route with extracted parasitics, route of
       every net again
     - -29.95 ps (sign-off)
     - this record, runs/2026-12-26_route_eco_raised.rst
   * - The same with the scan flops sized up
     - -37.8 ps (final report)
     - this record

The miss is a wall of some 250 endpoints across the pairer, the write
queue, the read arbiter and the client contexts, each within a few
picoseconds of the worst, after every move that the repair has. The
repair's setup pass also ends on GRT-0703, whose cause is not known.
What is left to try lies before the route: a setup margin for the
repairs at placement and global route, so that the 18 ps that the route
costs (-33.1 ps at global route, -51.4 ps after it) is paid in advance.

A cell left by the stopped repair
---------------------------------

Sign-off on this layout (``signoff run --only
gatesim,equiv,size,structure,crossings,placement,macros,grid,antenna -j 2``
from a clone of ``bcf70bc``, 34 minutes) passes gatesim (24 of 24 items, memory BIST
included), equiv, size, crossings, placement, macros and grid; antenna
has nothing to judge, since the kit has no antenna rules. Structure
fails on one item::

    undriven fail 1 undriven nets and pins not listed under [[allow]] what = "undriven": place29652.A

``place29652`` is a BUFx12f of the placement repair. Before the ECO it
drove ``net29652`` from ``place29653``; after it, ``place29653`` drives
``net29652`` itself and ``place29652`` has no net on either pin. The
func session's setup repair was removing that buffer when GRT-0703 stopped
it, after the pins were disconnected and before the cell was deleted.
Since ``0802fea`` the session deletes every cell that has no signal net
left after a stopped repair. The loop, run alone on a copy of the closed
database, finds exactly ``place29652``::

    Route ECO: func: deleted place29652 (BUFx12f_ASAP7_75t_SL), left unconnected
    instances 1 fewer

The closed database was not rebuilt with it: the ECO's sessions and
route take about 90 minutes and the IR ECO another hour, more than was
left. The cell carries no signal, so it adds only its leakage and its
area; it stays as a pending item.
