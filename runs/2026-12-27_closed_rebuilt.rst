The rebuilt timing ECO as the closed database
=============================================

The fifth attempt at the timing ECO's slew repair
(runs/2026-12-27_route_eco_slew.rst, build ``qufu_fxrx_rtl3d``: the
sessions of commit ``5c6ca0a`` on the saved route of the raised-stack
layout, every net routed again, ``make final`` and ``make gds``) was
judged by sign-off and the own checks, became the closed database, and
the IR hot-spot ECO, its sign-off and the views were run again on it.
Every run below was made from a clone of commit ``6195e17`` with
``build/qufu_fxrx`` linked to that build, on the 15-core, 47 GB machine.

Sign-off of the closed database
-------------------------------

``signoff run signoff/qufu_fxrx.toml --only
lock,slack,electrical,parasitics,corners,structure -j 2`` (61.7 minutes,
peak 5.0 GB, beside the IR ECO), against the same checks on the old
closed database (build ``qufu_fxrx_rtl3``,
runs/2026-12-26_route_eco_closed.rst):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Old closed database (``qufu_fxrx_rtl3``)
     - Rebuilt (``qufu_fxrx_rtl3d``)
   * - setup at SS, func and bist
     - -29.95 ps, 252 of 58,161 endpoints, TNS -2.405 ns
     - -36.34 ps, 262 of 58,161 endpoints, TNS -2.206 ns
   * - setup at TT, FF; shift at SS
     - 147.8, 233.5 ps; 1,585.2 ps
     - 143.4, 234.3 ps; 1,597.0 ps
   * - hold at SS, TT, FF (every mode)
     - 15.1, 9.8, 2.7 ps
     - 16.1, 9.1, 2.7 ps
   * - slew over 320 ps at SS, TT, FF (every mode)
     - 140, 93, 112 pins, worst 399.3 ps
     - 3, 1, 1 pins, worst 419.8 ps
   * - structure
     - fails: ``place29652`` unconnected
     - passes (the pending row is now stale, which the check reports)
   * - parasitics, corners
     - pass
     - pass

The worst setup path is ``u_client_context/g_client[11].epoch_q[1]`` to
``fill_low_q``. In the flow's final report of the same path its capture
clock arrives 64.7 ps before its launch clock (11.5 ps of it given back
as reconvergence pessimism), and a NAND3x1 drives 13.7 fF at 162 ps of
slew on it. 262 endpoints miss against 252 on the old database; the two
lists of endpoints were not compared.

The three slew pins, read in the routed database with a probe session
(its own script, not committed):

- the D pin of ``u_pairer/w2_valid_inverted[4]`` (419.8 ps at SS, 403.5
  at TT, 395.3 at FF): one load on ``net30217``, driven by the placement
  buffer ``place30218`` (BUFx6f) at 142.1, 88.8 um, while the flop sits
  at 291.2, 175.0 um, 235 um away. The slew repair did not rebuild the
  net. In the third attempt, without the fourth attempt's rule that
  keeps the repair off the nets of paths under 20 ps of setup slack
  (``ROUTE_ECO_DESIGN_KEEP_SLACK``), the pin read 340.7 ps, so that rule
  is the likely cause; the session's log names no kept net, so it was
  not confirmed.
- ``u_read_crossbar/wire56116/A`` (338.5 ps) and
  ``g_bank[6].u_bank/_0736_/Y`` (326.9 ps): both ends of
  ``capture_payload[829]``, where an INVx1 at 269.9, 89.6 um in bank 6
  drives a BUFx4f that sits 18 um west and 18 um south of it.

The next change to judge is to let ``repair_design`` work on a kept net
whose own slew is over the limit. It was not run.

Own checks on the closed database, from the same clone:

- ``make clock-skew SKEW_STAGE=6_final``: skew 60.6 ps at SS and 48.5 ps
  at FF (limit 80), port registers within 22.5 and 20.1 ps of their mean
  (limit 30); pass.
- ``make check-floorplan-final``: 22 of 22 pass (utilization 51.38% of
  the core, SLVT 17.4%, 16 chains of 1,655 to 1,656 flops, signal wire
  on M2 to M7 only).
- ``make scan-sim``: all 16 chains shift on the final netlist, and the
  copy with chain 5 broken fails as it must. The first try failed because
  the build lacked the chain file that the scan stitch writes at
  placement (the rebuild had linked only the databases); the file was
  copied from the build whose placement it shares.

Sign-off power, ir and routing on the closed database (``signoff run
--only lock,power,ir,routing -j 2``, 78.4 minutes, beside the IR ECO):
197.97 mW under the virus at SS (SRAMs 88.3 mW, an estimate from their
Liberty and per-macro figures), VDD 2.29% (14.4 mV) and VSS 2.10% (13.2
mV), both under 2.4%; routing passes (0 router violations, 6 of 6
items). ``make toggle-rates`` on that run passes: write data 0.159 to
0.161, read data 0.469 to 0.472 and ``out_block`` 0.392 transitions a
bit a cycle (means), each over its floor. ``make ir-map`` on it wrote
runs/ir_virus_closed_regions.tsv and the maps
runs/ir_virus_closed_VDD.png and runs/ir_virus_closed_VSS.png, which
replace those of the old closed database: every region is within 0.02
mV of the old figure, and the same five regions are over 1.92% (VDD
2.29, 2.04 and 1.94%; VSS 2.10 and 2.04%).

Sign-off logic and layout checks on the closed database (``signoff run
--only lock,gatesim,equiv,size,crossings,placement,macros,grid,antenna
-j 2``, 43.8 minutes, peak 3.4 GB): gatesim 24 of 24 (memory BIST
included, on the synthesized and the final netlist), equiv 6 of 6 (with
``scan_en`` and ``test_mode`` at 0), size, crossings 11 of 11,
placement, macros 11 of 11 and grid 7 of 7 pass; antenna has nothing to
judge (the kit has no antenna rules).

IR hot-spot ECO on the rebuilt database
---------------------------------------

``eco/ir_eco.tcl`` read its hot regions from
runs/ir_virus_closed_regions.tsv as it was at ``6195e17``, the map of the
old closed database; the new map selects the same five regions, so the
straps do not change with it. The ECO put the same straps into the same channels as before
(runs/2026-12-26_ir_eco_closed.rst): 14,180 shapes and 1,699 vias, which
cut 515 signal nets, 27 of them clock nets (first cut on M3 234, M4 118,
M6 91, M5 60, M7 12).

Incremental route first (``ROUTE_ECO_ROUNDS=2 make ir-eco
ECO_ROUTE_MODE=INCR ECO_THREADS=10``, 52.3 minutes, peak 36.3 GB): the
first round stopped on DRT-1231 at the SE pin of
``u_pairer/g_held[13].stored_payload[33]`` with 1,201 violations; the
second, with ``net46770`` rerouted as well, came to 1,113, 841, 812 and
then 811 violations, which eleven more repair steps left as they were
(330 recheck markers, 134 end-of-line keep-out, 132 shorts, 69 metal
spacing, 64 cut shorts, 63 cut spacing, 19 end-of-line spacing). With
every other net fixed, the router cannot move the wires around the new
straps, so the incremental route is not the ECO's route.

Then the ECO's own route of every net from its global route (``make
ir-eco ECO_THREADS=10``, the default ``ALL``; 87.0 minutes in all, peak
36.9 GB, beside the closed database's sign-off logic and power checks):

.. list-table::
   :header-rows: 1
   :widths: 12 20

   * - Step
     - Violations after
   * - 0 (every net)
     - 66,912
   * - 1, 2
     - 1,939, 288
   * - 3 to 6
     - 43, 15, 14, 13
   * - 7 to 9
     - 7, 2, 2
   * - 10
     - 0

83.3 minutes at 10 threads. The finishing step found 0 router
violations and all 515 cut nets routed, and wrote
``build/eco/ir_eco.odb``; ``do-gds`` streamed its GDS.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/qufu_fxrx_eco.toml --only
lock,frozen,power,ir,slack,electrical,parasitics,corners,routing,antenna,placement,grid,macros,structure,equiv,gatesim,drc,lvs,goals
-j 6`` on ``build/eco/ir_eco.odb``, with the goals of losing no timing
renewed to the closed database's sign-off figures above:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Closed database
     - After the IR ECO
   * - setup at SS, func and bist
     - -36.34 ps, 262 endpoints, TNS -2.206 ns
     - -32.79 ps, 283 endpoints, TNS -2.482 ns
       (``u_lane_input/w1_client[26]`` to
       ``u_pairer/w2a_delete_before[7]``)
   * - slew over 320 ps at SS, TT, FF
     - 3, 1, 1 pins, worst 419.8 ps
     - 3, 1, 1 pins, worst 425.1 ps (the same D pin)
   * - drop under the virus at SS, VDD
     - 2.29% (14.4 mV), three regions over 1.92%
     - 1.87% (11.8 mV, region 0 to 20, 60 to 80 um, the west edge)
   * - drop under the virus at SS, VSS
     - 2.10% (13.2 mV), two regions over 1.92%
     - 1.83% (11.5 mV, region 220 to 240, 100 to 120 um)

Lock, frozen (10 of 10: ports, pins, outline, netlist, logic, clock
tree, placement and the base layers as in the closed database), equiv,
placement, gatesim (24 of 24, memory BIST included, on the final
netlist), drc (3 of 3 on the deck's 168 of 840 windows; 152,910 markers
in the 17 rules that stock blocks break too, not judged), power, lvs (7
of 7), grid, parasitics and corners pass; antenna has nothing to judge.
Structure passes, so the pending row that the old ECO database needed is
removed.

No 20 um region of either rail is over 1.92% after the ECO, so the drop
goal holds. The five regions that were hot are no longer among the
eight worst of their rail, so each is under 1.69% (VDD) or 1.65% (VSS).
``make ir-map`` on the run's ``ir`` folder wrote
runs/ir_virus_eco_regions.tsv, runs/ir_virus_eco_VDD.png and
runs/ir_virus_eco_VSS.png, which replace those of the ECO on the old
closed database. The SRAM power in the drop analysis is Liberty's
figure plus the specification's per-macro figure, so the drop near the
banks is an estimate, on the pessimistic side.

Routing passes (0 opens, shorts or rule violations, 6 of 6 items).
The run took 130.6 minutes at a peak of 20.5 GB, beside the views.
Power is 197.98 mW, as on the closed database.

The goals of losing no timing pass at SS in every mode for setup (3.5
ps better in func and bist) and at SS and FF for hold, but 10 of them
miss by small amounts, all after the route of every net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Closed database
     - After the IR ECO
   * - setup at TT, func and bist
     - 143.4 ps
     - 141.4 ps
   * - setup at FF, func and bist
     - 234.27 ps
     - 234.07 ps
   * - setup in shift at SS, TT, FF
     - 1,597.0, 2,399.2, 2,853.4 ps
     - 1,594.7, 2,395.9, 2,851.2 ps
   * - hold at TT, every mode
     - 9.115 ps
     - 9.058 ps

The two throughput goals have no figure in a run without the bench.
The route of every net moves wires that the straps did not touch, and
the incremental route that would keep them could not close around the
straps, so the ECO keeps within about 3 ps of the closed database's
slack but not at or above it.

Views and skew
--------------

``make views-sdc views-layout views-gds views-corners views-check
views-check-negative views-bist VIEWS_DB=build/eco/ir_eco.odb`` ran
beside the ECO's sign-off (42.7 minutes, peak 3.8 GB; each corner's
extraction and model 13 to 14.5 minutes in a session of its own). At
each of SS, TT and FF the Liberty model agrees with the flat block
within 2 ps at every port: 28 figures of the raw model and 3,571 of the
derated one. The negative check, the FF models against the SS block,
fails as it must (3,569 of 3,571 figures beyond 2 ps or missing). The
drop maps and the manifest (``make views-ir views-manifest``) were
written after the ECO's sign-off, from its ``ir`` folder.

``make eco-skew`` on the ECO database with the views' SS extraction:
skew 60.9 ps at SS and 48.6 ps at FF, port registers within 22.6 and
20.3 ps of their mean (60.6, 48.5, 22.5 and 20.1 ps on the closed
database); pass.

What is open
------------

- Setup at SS: -36.34 ps on the closed database and -32.79 ps after the
  IR ECO, a wall of some 260 to 280 endpoints; three attempts are on
  record (runs/2026-12-26_route_eco_closed.rst), and this rebuild, made
  for slew and structure, moved the worst path but not the wall.
- Slew: 3 pins at SS and 1 at TT and FF on both databases. The worst
  is a near-critical net that the slew repair keeps off; the change to
  judge next is to let the repair work on a kept net whose own slew is
  over the limit, then the route, sign-off and the IR ECO again (about
  five hours of runs).
- Not run on these databases: the sign-off clocks, sdc, constrained and
  exceptions checks (they passed on the same layout before the timing
  ECO with the same constraints, and the early check in CI runs the
  last three on the placed database), and drc and lvs on the closed
  database itself (they pass on the ECO's).
- No whole ``make signoff`` from a clean checkout has run, and release
  1.0 is not made.
