Converged detailed route of the fourth layout
=============================================

The balanced, repaired global route of the current RTL (``b9ab686``,
build folder ``qufu_fxrx_rtl2c``: global route at ``11b255d``, repair at
``1f75037``; setup -25.6 ps at SS, hold met, skew 67.3 ps at SS,
records 2026-12-26_clock_balance.rst and 2026-12-26_fourth_route.rst)
was routed again at commit ``af60fee``, whose router steps give fixed
shapes a cost of 8 (``flow/route_steps.tcl``; the finding is in
2026-12-26_fourth_route.rst, "Fixed shapes without cost"). The run was
``make route FLOW_THREADS=12`` with jemalloc, on the 15-core, 47 GB
machine, and it ran every step of the table in one session.

Route
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 16

   * - Step
     - Windows (global-route cells), rip-up
     - Wall time
     - Violations after
   * - 0
     - 14 at offset 0, every net
     - 24 min 54 s
     - 56,534
   * - 1
     - 14 at -7, at violations
     - 15 min 1 s
     - 1,825
   * - 2
     - 14 at -3
     - 4 min 26 s
     - 368
   * - 3
     - 7 at 0
     - 1 min 17 s
     - 52
   * - 4
     - 7 at -2
     - 47 s
     - 21
   * - 5 to 9
     - 7 at -4, -6; 5 at -2 (near violations); 7 at 0, -3, marker cost 64
     - under 15 s each
     - 15, 15, 12, 7, 7
   * - 10 to 14
     - 7 at -5; 5 at -1; 7 at 0, -3, -5 off the guides, marker cost 128
     - 1 min 22 s, then under 35 s each
     - 3 after each

The whole route took about 53 minutes (pin access and loading included)
with a peak of 34.5 GB; before the fix, the first repair step alone was
on course for over three hours. No antenna violation and no unrouted
net. Cell area 40,270 um2 (52% of the core).

The three markers left
----------------------

The three are one and the same, once in each of the stacks of two
side-data macros (banks 0 and 1, 2 and 3, 4 and 5): M4 metal spacing
between the wire on ``rd_out[0]`` of the upper macro (``side_read[0]`` of
banks 0, 2 and 4) and the lower macro, at x = 87.2, 151.0 and 214.8 um,
y = 115.44 um. The two macros of a stack abutted. The upper one's lowest
pin lies 0.048 um above its foot, the lower one's M4 blockage covers it
up to its top, and the platform's M4 rule asks 0.072 um next to a shape
wider than 0.025 um. No route can meet that, so the floorplan was at
fault: the upper macro of each stack now stands 0.096 um (two M4
pitches) higher (``flow/macro_placement.tcl``, commit ``3731b23``). The
floorplan check passes on the new placement (21 of 21; the band spans y
= 73.44 to 157.536 um, every pin on an M4 track), and that layout
(``qufu_fxrx_rtl3``) is being built again from its synthesis.

Timing ECO on the converged route
---------------------------------

``make final`` on that route (``qufu_fxrx_rtl2c``, 8 threads) runs the
route ECO first: a clock balance session, then func and shift, each on
its own extraction, then the incremental route of the changed nets. Two
faults stopped it and were fixed on the way:

* The clock session stopped on a cell that was not made: its new cells
  were numbered from 1 again, and the balance after global routing had
  already used those names. New cells now number on from the highest
  one in the database (commit ``2fe3c40``).
* The func session's repair_design stopped with RSZ-0074: it built each
  net's tree from the saved global-route guides, and one guide reached 7
  of its net's 8 pins. The repair now estimates the nets it changes from
  placement (commit ``53d1b18``); the extracted SPEF still times every
  routed net.

Figures of the sessions (``5_4_route_eco.rpt``, commit ``53d1b18``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Session
     - Before
     - After
   * - clock
     - setup -79.2 ps at SS (TNS -3.39 ns), hold -4.1 ps at FF; flops
       clocked 420.8 to 488.9 ps at SS (68.1 ps), port registers 435.2 to
       480.2 ps
     - 17 early leaves delayed, 25 leaves left outside the 60 ps window;
       setup -79.2 ps (TNS -4.44 ns), hold -5.8 ps at SS and -4.5 ps at FF
   * - func
     - as above
     - repair_design 78 s, setup 378 s (worst tenth of 303 endpoints),
       hold 115 s; 641 cells added, 587 resized, 7 removed; setup -17.8
       ps at SS (TNS -0.036 ns, 4 endpoints at ``u_pairer/w2a_delete``),
       hold met at SS and FF
   * - shift
     - met
     - 37 hold buffers; setup and hold met at SS and FF

The route lost 53.6 ps of setup between the repaired global route
(-25.6 ps) and the extracted detailed route (-79.2 ps); the worst paths
after the route end at ``u_pairer/w2a_delete`` and at the banks' BIST
fail flags.

The incremental route did not finish. Its first step (every routed net
kept, windows of 14 cells) took about 14 minutes and left 8,622
violations; in the first repair step the router stopped with DRT-1231 on
``u_config/g_client[9].high_q[5]`` D, a flop that the ECO did not touch,
with its neighbours one site away. The step destroyed that net's wires
and routed again: 11,839 violations after the first step, then DRT-1231
on ``u_config/g_client[11].rows_q[4]`` SE, another untouched flop. The
third round was stopped, since each round of 15 to 20 minutes met a new
pin and the full route had met none. The route ECO now routes every net
again in its first step (commit ``e44a692``; ``ROUTE_ECO_FIRST_MODE=INCR``
keeps the old way, which the IR ECO still uses). That route has not run
yet.

Layout with the raised macros
-----------------------------

The same synthesis (RTL ``b9ab686``) went through the flow again with
the upper side-data macros raised: ``make grt FLOW_THREADS=6`` from a
clone at ``3731b23``, brought to ``2fe3c40`` before global routing, then
``make route FLOW_THREADS=10`` at ``e44a692`` (build ``qufu_fxrx_rtl3``).
The commits in between change only the clock balance's numbering of new
cells (no earlier cells to number on from at that stage), the route ECO,
and the route's resume path.

* Floorplan check on the placed database: 21 of 21 pass, utilization
  47.47%, SLVT 17.6%, 16 chains of 1,655 to 1,656 flops, the band from
  y = 73.44 to 157.536 um, every macro pin on an M4 track.
* Clock tree: 5,113 hold buffers at 2,906 endpoints; shift hold met.
* Global route: the balance took the flops from 412.6 to 498.0 ps
  (85.4 ps) to 425.0 to 490.6 ps (65.5 ps) at SS. After the repair
  session (setup at SS from -210.2 ps, TNS -30.7 ns, to -33.1 ps, TNS -1.7
  ns; hold met at SS and FF), the full reroute left skew at 78.9 ps at SS
  and 61.0 ps at FF, and the east port registers 33.8 ps above the mean
  at SS (limit 30 after routing): the repair's reroute undid part of the
  balance on this placement, where on the fourth layout it had not
  (67.3 ps). 179,713 cells.
* Detailed route at 10 threads: 55,845 violations after the first pass.
* Detailed route at 10 threads (``make route`` at ``e44a692``): every
  step of the table in one session, about 62 minutes, peak 33.5 GB:

  .. list-table::
     :header-rows: 1
     :widths: 12 20 20

     * - Step
       - Wall time
       - Violations after
     * - 0
       - 30 min 2 s
       - 55,845
     * - 1
       - 20 min 23 s
       - 2,047
     * - 2
       - 5 min 7 s
       - 271
     * - 3
       - 1 min 4 s
       - 41
     * - 4 to 9
       - 7 to 15 s each
       - 15, 13, 13, 10, 6, 6
     * - 10
       - 1 min 28 s
       - 0

  No router violation, no antenna violation, no unrouted net; cell
  area 40,272 um2. The first pass's classes match the fourth layout's
  (M2 end-of-line keep-out 20,250, recheck 13,881, M3 metal spacing
  2,992).
* Final report without the timing ECO (``make final ROUTE_ECO=0`` and
  ``make gds`` at ``e44a692``, extracted at SS and FF): setup -51.4 ps at
  SS (TNS -3.4 ns), hold -2.4 ps at FF; flops clocked 414.4 to 476.3 ps at
  SS (skew 61.9 ps) and 242.2 to 290.8 ps at FF (48.6 ps); port registers
  within 23.1 ps of their mean at SS and 20.3 ps at FF.

Fourth layout without the timing ECO
------------------------------------

The converged route with its three markers (``qufu_fxrx_rtl2c``) went
through ``make final ROUTE_ECO=0`` and ``make gds`` at ``e44a692`` (4
threads), as a reference for the checks that do not need the ECO:

* Flow report, extracted: setup -79.2 ps at SS (TNS -3.4 ns), hold -4.1
  ps at FF; 326 pins over Liberty's 320 ps slew limit at SS, up to 442.6
  ps, 70 of them SE pins of the write queue's clock gates on scan_en.
* ``make clock-skew SKEW_STAGE=6_final``: passes at both corners, 68.1 ps
  at SS and 49.0 ps at FF against 80, port registers within 22.5 and 17.3
  ps of their mean against 30. No routed layout had met these before.
* ``signoff run --only drc,lvs -j 2`` (53 minutes): both pass on every
  item but one, the pending rows ``qufu_fxrx:drc`` and ``qufu_fxrx:lvs``,
  which nothing failed under any more and which are removed. DRC ran on
  the 168 of the die's 840 windows that the deck draws; 151,104 markers
  in 17 rules that stock blocks break too are not judged. LVS traced the
  GDS's metal and vias to the cells' pins (the platform has no LVS
  deck), with the SRAMs as their LEF pins.
* Layout picture from its GDS, M3 to M6: runs/layout_routed_fourth.png.

Sign-off parts on the raised-stack layout
-----------------------------------------

From a clean clone of ``e44a692`` whose ``build/qufu_fxrx`` points at
``qufu_fxrx_rtl3`` (its final database without the timing ECO), four
``signoff run --only`` parts ran side by side, each with its own
``--out``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Checks, jobs
     - Time
     - Result
   * - routing, antenna, macros, grid, structure; 2 jobs
     - 44 min
     - routing 6 of 7 items, the seventh being the stale pending row
       ``qufu_fxrx:routing`` (removed); wire length 2.07 m; macros 11 of
       11, grid 7 of 7, structure 6 of 6; antenna not applicable (the kit
       has no antenna rules)
   * - drc, lvs; 2 jobs
     - 50 min
     - lvs 7 of 7 items pass; drc 3 of 3 items pass on the 168 of the
       die's 840 windows that the deck draws (151,807 markers in 17 rules
       that stock blocks break too are not judged)
   * - power, ir; 1 job
     - 43 min
     - power 4 of 4 items, 197.7 mW under the virus at SS (SRAMs 88.3 mW,
       their Liberty and per-macro figures, so an estimate); ir passes:
       VDD 2.29% (14.4 mV at ``clock_sram_buffer_1``, 104.0, 158.0 um),
       VSS 2.10% (13.2 mV at 78.5, 94.5 um), against 2.4%. Both rails
       have regions over the 1.92% hot-spot bound, which the IR ECO is to
       clear.
   * - clocks; 1 job
     - over 57 min
     - had not finished when the work landed, so it has no result

Own checks on the same final layout, from ``/work/main`` at ``e44a692``:
``make clock-skew SKEW_STAGE=6_final`` passes at SS and FF (figures
above), ``make check-floorplan-final`` passes 22 of 22, and ``make
scan-sim`` shifts all 16 chains of the final netlist and fails on the
broken chain 5, as it must.

Not run on this layout: the timing ECO, the sign-off timing checks
(slack, electrical, corners, parasitics, sdc, constrained, exceptions),
gatesim, equiv, size, crossings, placement, the RTL checks, the views and
the IR ECO.
