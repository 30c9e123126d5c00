Runs
====

Each row is one run that decided something. Figures come from the run's
own reports. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 10 8 8 6 14 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis
     - ``dc29b0f``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 177,863 cells, 35,403 um2
     - 2026-12-24_synthesis_count.rst
   * - First placement
     - ``957f5b8``
     - global placement
     - -353
     - -1,720
     - -
     - -
     - -
     - 197,588 cells, die 356.4 x 237.6 um
     - 2026-12-24_placement.rst
   * - Bench through signoff
     - ``957f5b8``
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 items pass
     - this page
   * - Early check of the placed database
     - ``957f5b8``
     - global placement
     - -
     - -
     - -
     - -
     - -
     - lock, taps, sdc, constrained, exceptions pass
     - this page
   * - First mutants
     - ``957f5b8``
     - RTL mutants
     - -
     - -
     - -
     - -
     - -
     - 22 of 30, 12 of 20 caught
     - 2026-12-24_mutants.rst
   * - Second placement, queue heads ahead
     - ``065bbeb``
     - global placement
     - -428
     - -1,920
     - -
     - -
     - -
     - 190,395 cells, die 358.0 x 238.7 um
     - 2026-12-24_placement_queue_head.rst
   * - Third placement
     - ``ef1f35b``
     - global placement
     - -280
     - -1,321
     - -
     - -
     - -
     - 180,859 cells, die 353.2 x 235.4 um
     - 2026-12-24_placement_final.rst
   * - Second mutants
     - ``ef1f35b``
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 26 of 30, 18 of 20 caught
     - 2026-12-24_mutants.rst

   * - Third placement with repair
     - ``ef1f35b``
     - placement, repair (3_6)
     - -77
     - -424
     - +0.16
     - -
     - -
     - 181,607 cells, SLVT 19.7%
     - 2026-12-24_placement_repair.rst
   * - Placement after the RTL pass
     - ``02a3f49``
     - placement, repair (3_6)
     - -87.7
     - -4.27
     - +0.05
     - -
     - -
     - 165,902 cells at synthesis, 168,236 placed
     - 2026-12-24_placement_rtl_pass.rst
   * - Die for 2.8% growth
     - ``1a82920``
     - global placement
     - -138.8
     - -27.5
     - -
     - -
     - -
     - die 348.3 x 232.2 um, 47.38%, early check passes
     - 2026-12-24_placement_rtl_pass.rst
   * - Third mutants
     - ``6b5dac0``
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 29 of 30, 18 of 20 caught
     - this page
   * - Placement with the four-stage arbiter
     - ``8a61f02``
     - placement, repair (3_6)
     - -3.7
     - -0.004
     - met
     - -
     - -
     - 174,267 cells at synthesis, 176,262 placed, SLVT 18.4%
     - 2026-12-24_placement_arbiter.rst
   * - Fourth mutants
     - ``8a61f02``
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 27 of 30, 18 of 20 caught; 29 of 30, 20 of 20 with the new checks
     - this page
   * - First clock tree
     - ``490f5b2``
     - clock tree and repair
     - -40.8
     - -0.1
     - -92.3
     - -
     - -
     - 196,453 cells, skew 158.8 ps at SS
     - 2026-12-24_clock_tree.rst
   * - Routing trial
     - ``ef1f35b``
     - global route, 10% of detailed route
     - -785
     - -2,626
     - -330
     - 0
     - -
     - 207,494 cells, 24 GB in detailed route
     - 2026-12-24_route_trial.rst
   * - Global route of the first tree
     - ``6f089a6``
     - global route; detailed route stopped out of memory at 40%
     - -154.9
     - -35.1
     - -260.6
     - 0
     - 41,072 at 40% of the first pass
     - 196,453 cells, 2.75 m of wire, skew 365.1 ps at SS, 49 GB
     - 2026-12-24_global_route.rst
   * - First tree, detailed route in the flow's steps
     - ``eb8237d``
     - first detailed-route pass (14-cell windows), stopped after it
     - -
     - -
     - -
     - 0
     - 229,671
     - 38.4 GB peak, 2 h 35 min at 10 threads
     - 2026-12-24_global_route.rst
   * - Second tree and global route, density 0.50
     - ``2d99a16``
     - global route
     - -99.6
     - -26.0
     - -37.4
     - 0
     - -
     - 200,928 cells, 2.65 m of wire, skew 101.3 ps at SS
     - 2026-12-24_global_route.rst
   * - Placement at density 0.50
     - ``8a61f02`` netlist, ``PLACE_DENSITY=0.50``
     - placement and repair
     - +0.001
     - 0.0
     - met
     - -
     - -
     - 178,493 placed cells; placer's overflow 772 against 1,347
     - 2026-12-24_global_route.rst
   * - Second tree, detailed route, first pass with jemalloc
     - ``724f1d3``
     - detailed route, first pass (second run stopped after it)
     - -
     - -
     - -
     - 0
     - 196,094 router violations
     - 2.22 m of wire, 2.50 million vias, 36.4 GB peak, 1 h 22 min at 13 threads
     - 2026-12-25_detailed_route.rst
   * - First sign-off run, routed first pass
     - ``8dd385c``
     - final report, GDS, full sign-off run
     - -136.0
     - -35.6
     - -50.4 (func), -198.5 (shift)
     - 0
     - 20 rules beyond a stock block; LVS 2,925 shorts
     - 498,265 cells with fill, IR drop VDD 2.56%, VSS 2.32%
     - 2026-12-25_signoff_first.rst
   * - Size pass synthesis
     - ``982d0c6``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 157,177 cells, 140,360 with buffers and ties aside
     - 2026-12-25_size_pass.rst
   * - Size pass mutants
     - ``982d0c6``
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 29 of 30, 19 of 20 caught
     - 2026-12-25_size_pass.rst
   * - Size pass RTL, tree with port buffers and shift hold repair
     - ``2b77b74``, grid of ``0da4423``
     - clock tree and its repairs
     - -4.5
     - -0.0
     - 0 after the shift session (-25.8 at FF after func)
     - -
     - -
     - 187,063 cells (41,322 buffers), skew 80.2 ps at SS
     - 2026-12-25_second_layout.rst
   * - Size pass RTL, global route with repair
     - ``9916ac9``
     - global route
     - -28.7
     - -0.6
     - met
     - 0
     - -
     - 187,939 cells, 2.45 m of wire, skew 99.4 ps at SS
     - 2026-12-25_second_layout.rst
   * - Size pass RTL, detailed route, first pass
     - ``9916ac9``
     - detailed route, first pass (stopped after it), final report, GDS
     - -42.3
     - -2.7
     - met
     - 0
     - 188,704 router violations
     - 2.03 m of wire, 35.2 GB peak, 1 h 20 min at 14 threads
     - 2026-12-25_second_layout.rst
   * - Second sign-off run, routed first pass of the frozen RTL
     - ``9916ac9``
     - final report, GDS, full sign-off run
     - -42.3
     - -2.7
     - met in every mode
     - 0
     - 21 rules beyond a stock block; LVS 2,830 shorts
     - IR drop VDD 2.04%, VSS 2.33%; 193.1 mW
     - 2026-12-25_signoff_second.rst
   * - Third layout trial, placement at density 0.45
     - ``7518bf5``
     - placement repair (stopped)
     - -777.8
     - -478.3
     - -
     - -
     - -
     - 2.85 m of placed wire against 1.50 m at 0.50
     - 2026-12-25_third_layout.rst
   * - Third layout, tree with padding and the ungated buffers, hold margin 15 ps
     - ``7518bf5``
     - tree, timing repair (stopped before shift)
     - -6.1
     - -0.0
     - -14.8 SS, -27.5 FF
     - -
     - -
     - 14,135 hold buffers; skew 56.4 ps at SS
     - 2026-12-25_third_layout.rst
   * - Third layout, hold margin 5 ps
     - ``c22dea3``
     - tree, timing repair, shift hold repair
     - -6.1
     - -0.0
     - met at SS and FF, shift included
     - -
     - -
     - 179,179 cells, 6,023 hold buffers; skew 56.4 ps SS, 38.6 ps FF
     - 2026-12-25_third_layout.rst
   * - Third layout, global route with a quarter of M4 to M7 kept back
     - ``c22dea3``
     - global route (stopped in repair)
     - -348.5
     - -238.6
     - -33.0 SS
     - 0
     - -
     - skew 141.6 ps at SS, east ports 82 ps after west
     - 2026-12-25_third_layout.rst
   * - Third layout, global route with M6 at a tenth
     - ``5895675``
     - global route, repair; incremental route congested (GRT-0116)
     - -138.5 before repair
     - -40.2
     - -6.3 SS before repair
     - 0 before repair
     - -
     - 2.66 m of guides, skew 108.6 ps at SS
     - 2026-12-25_third_layout.rst
   * - Third layout, full reroute of the repaired global route
     - ``6aa0bd1``
     - global route, repair, full reroute
     - -63.0
     - -4.7
     - -0.6 SS, -21.6 FF
     - 0
     - -
     - skew 87.3 ps at SS, 66.3 ps at FF
     - 2026-12-25_third_layout.rst
   * - Fourth layout, RTL with the insertion token
     - ``b9ab686``
     - synthesis to global route with repair
     - -49.4 (-162.6 before repair)
     - -1.8
     - met
     - 0
     - -
     - 157,570 cells at synthesis; skew 88.7 ps after the tree, 119.3 at global route
     - 2026-12-25_fourth_layout.rst
   * - Review tests and the insertion token
     - ``b9ab686``
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - 5 of 5 review tests, bench 16 of 16, mutants 30 of 30 and 20 of 20
     - ../doc/design_review.rst
   * - Fourth layout, detailed route
     - ``9c71667``
     - first detailed-route pass; repair step 1 stopped at 20%
     - -
     - -
     - -
     - 0
     - -
     - 176,716 router violations after the first pass (1 h 12 min, 12 threads, 34.4 GB)
     - 2026-12-26_fourth_route.rst
   * - Clock balance, first version, on the fourth layout's tree
     - ``11b255d`` with sizing in place of buffer copies
     - global route, balance, repair in a new session
     - -22.6 (-177.9 before repair)
     - -0.9
     - met
     - 0
     - -
     - skew 56.0 ps at SS and 48.4 at FF; port registers 13.5 / 19.4 and 11.8 / 24.7 ps from their mean
     - 2026-12-26_clock_balance.rst
   * - Fourth layout, clock balance and repair at global route
     - ``11b255d``, repair at ``1f75037``
     - global route, balance, repair in a new session
     - -25.6 (-177.1 before repair)
     - -1.1
     - met
     - 0
     - -
     - 179,734 cells; skew 67.3 ps at SS and 47.1 at FF (119.3 and 85.6 before the balance); port registers within 21.6 and 16.4 ps of their mean
     - 2026-12-26_clock_balance.rst
   * - Balanced fourth layout, detailed route
     - ``de1ba01``
     - first detailed-route pass; resume stopped (DRT-1231)
     - -
     - -
     - -
     - 0
     - -
     - 137,396 router violations after the first pass (28.7 min, 12 threads, 33.9 GB); the resumed route stopped on DRT-1231 before its first repair step
     - 2026-12-26_fourth_route.rst
   * - Balanced fourth layout, route with fixed shapes at cost 8
     - ``af60fee``
     - detailed route, all 15 steps
     - -
     - -
     - -
     - 0
     - -
     - router violations after each step: 56,534, 1,825, 368, 52, 21, 15, 15, 12, 7, 7, then 3 (about 53 min, 12 threads, 34.5 GB); the 3 are the abutted side-data macros' lowest pin; cell area 40,270 um2
     - 2026-12-26_converged_route.rst
   * - Converged route, timing ECO sessions
     - ``53d1b18``
     - route ECO clock, func, shift; incremental route stopped
     - -17.8 (-79.2 before)
     - -0.036 (-4.44 before)
     - met at SS and FF
     - -
     - -
     - 641 cells added in func, 37 in shift, 17 clock delays; the incremental route met DRT-1231 on a new untouched flop in each of two rounds and was stopped in the third
     - 2026-12-26_converged_route.rst
   * - Fourth layout, converged route without the timing ECO
     - ``e44a692``
     - final report, GDS, sign-off drc and lvs
     - -79.2
     - -3.4
     - -4.1 ps at FF
     - -
     - pass
     - skew 68.1 ps at SS, 49.0 at FF, port registers within 22.5 and 17.3 ps (``make clock-skew`` passes); LVS passes; 326 pins over the slew limit at SS
     - 2026-12-26_converged_route.rst
   * - Raised macro stacks, place to route
     - ``3731b23`` to ``e44a692``
     - detailed route, final report without the ECO, GDS
     - -51.4 (-33.1 at global route)
     - -3.4 (-1.7 at global route)
     - -2.4 ps at FF
     - 0
     - pass
     - router violations after each step: 55,845, 2,047, 271, 41, 15, 13, 13, 10, 6, 6, 0 (about 62 min, 10 threads, 33.5 GB); skew 61.9 ps at SS, 48.6 at FF, port registers within 23.1 and 20.3 ps; 5,113 hold buffers after the tree; cell area 40,272 um2; sign-off routing, drc, lvs, grid, macros, structure, power (197.7 mW) and ir (VDD 2.29%, VSS 2.10%) pass
     - 2026-12-26_converged_route.rst
   * - Raised stacks, sign-off timing without the ECO
     - layout ``e44a692``, checks at ``60bb44a``
     - sign-off timing group (8 checks)
     - -51.4 (func and bist)
     - -3.405
     - -2.4 ps at FF, 8 endpoints
     - -
     - -
     - 251 pins over the slew limit at SS, 52 at TT, 62 at FF; clocks, sdc, constrained, exceptions, parasitics and corners pass
     - 2026-12-26_route_eco_raised.rst
   * - Raised stacks, route ECO
     - ``0d70be7``
     - clock, func, shift sessions; route of every net
     - -32.8 after func (-51.4 before)
     - -1.812 (-3.405 before)
     - met at SS and FF
     - -
     - -
     - setup repair stopped by GRT-0703 and kept; 378 cells added in func, 31 in shift, 7 clock delays; router violations after each step 69,413, 2,122, 267, 25, 9, 5, 5, 3, 1, 1, 0 (60.2 min, 12 threads, 34.5 GB), but one net without guides left unrouted, so no database
     - 2026-12-26_route_eco_raised.rst
   * - Raised stacks, route ECO route again
     - ``ce86e18``
     - route of every net; stopped before writing the database
     - -
     - -
     - -
     - -
     - -
     - the one net without guides got guides over its cells; router violations after each step 69,469, 1,970, 308, 59, 22, 22, 0 (about 61 min, 12 threads, 35.2 GB); the step then stopped on its missing log procedure (restored in ``70eec6a``)
     - 2026-12-26_route_eco_raised.rst
   * - Raised stacks, route ECO routed (best routed database)
     - sessions ``0d70be7``, route ``8213b53``
     - route of every net, final report, GDS, sign-off timing group (4 checks)
     - -29.95 (func and bist, SS)
     - -2.405
     - met in every mode and corner (2.7 ps at FF)
     - -
     - -
     - router violations after each step 69,469, 1,970, 308, 59, 22, 22, 0 (55.6 min, 12 threads, 35.2 GB); skew 60.4 ps at SS, 48.0 at FF, port registers within 21.8 and 19.8 ps; 140 pins over the slew limit at SS, 93 at TT, 112 at FF; cell area 40,310 um2 without fill
     - 2026-12-26_route_eco_closed.rst
   * - Raised stacks, route ECO with the scan flops sized up
     - ``1b22e6a``
     - func and shift sessions, route of every net, final report, GDS
     - -29.7 after func; -37.8 in the final report
     - -1.612 after func; -2.4 in the final report
     - met at SS and FF
     - -
     - -
     - 30 flops above SDFHx1 (6 before); router violations 69,746 after the first step, 0 after 11 steps (56.2 min); skew 60.9 ps at SS, 48.7 at FF; worse after the route than without the sizing, so the option is off by default (``bcf70bc``)
     - 2026-12-26_route_eco_closed.rst
   * - Raised stacks, route ECO with a scaled estimate for the slew repair
     - ``9e6f5cd``
     - func and shift sessions, route of every net, final report, GDS
     - -32.8 after func; -51.3 in the final report
     - -1.743 after func; -2.4 in the final report
     - met at SS and FF
     - -
     - -
     - slew repair on the signal wire RC scaled by 2.5 and 2.0, 10% under the limit: 228 nets, 475 buffers; 2 pins over 320 ps at SS in func (158 before); ``place29652`` deleted after GRT-0703; router violations 71,754 after the first step, 0 after 7 steps (66.4 min, 35.0 GB); skew 64.1 ps at SS, 51.2 at FF; setup lost on one u_pairer path through two of the slew buffers
     - 2026-12-27_route_eco_slew.rst
   * - Raised stacks, route ECO with the slew repair kept off near-critical nets
     - ``d48bfb0``
     - func and shift sessions, route of every net, final report, GDS
     - -32.8 after func; -90.9 in the final report
     - -1.820 after func; -2.6 in the final report
     - met at SS and FF
     - -
     - -
     - nets of 876 paths under 20 ps kept off the slew repair (4,825 nets); 222 nets, 462 buffers; 7 pins over 320 ps at SS in func; ``place29652`` deleted after GRT-0703, which leaves ``place29653`` driving the 231 um net to ``u_pairer/w2_valid_inverted[6]`` (541 ps, -90.9 ps); router violations 71,533 after the first step, 0 after 9 steps (66.5 min, 35.0 GB); skew 62.8 ps at SS, 49.8 at FF
     - 2026-12-27_route_eco_slew.rst
   * - Raised stacks, route ECO with the half-removed buffer put back (closed database)
     - ``5c6ca0a``; sign-off and own checks ``6195e17``
     - func and shift sessions, route of every net, final report, GDS, sign-off timing group (6 checks), own checks
     - -32.8 after func; -36.34 at sign-off (func and bist, SS, 262 endpoints)
     - -1.792 after func; -2.206 at sign-off
     - met in every mode and corner (2.7 ps at FF)
     - -
     - -
     - ``place29652`` put back on ``net29651`` and ``net29652`` (3 pins) after GRT-0703; router violations after each step 70,518, 1,965, 222, 32, 9, 8, 8, 5, 3, 3, 0 (74.3 min, 12 threads, 35.1 GB); slew over 320 ps at 3 pins at SS, 1 at TT and FF; structure passes; skew 60.6 ps at SS, 48.5 at FF, port registers within 22.5 and 20.1 ps; final floorplan check 22 of 22, scan shift 16 of 16 chains
     - 2026-12-27_route_eco_slew.rst, 2026-12-27_closed_rebuilt.rst
   * - Rebuilt closed database, sign-off power, ir, routing and logic checks
     - ``6195e17`` on ``qufu_fxrx_rtl3d``
     - sign-off power, ir, routing, gatesim, equiv, size, crossings, placement, macros, grid, antenna
     - -
     - -
     - -
     - -
     - -
     - 197.97 mW; VDD 2.29%, VSS 2.10%, the same five regions over 1.92%; 0 router violations; toggle rates over their floors; all pass; antenna has nothing to judge
     - 2026-12-27_closed_rebuilt.rst
   * - IR hot-spot ECO on the rebuilt closed database, incremental route
     - ``6195e17``
     - straps, incremental route (2 rounds)
     - -
     - -
     - -
     - -
     - -
     - 515 cut nets; DRT-1231 in the first round; 1,201 violations after the first step, 811 left after 14 repair steps (52.3 min, 10 threads, 36.3 GB); not used
     - 2026-12-27_closed_rebuilt.rst
   * - IR hot-spot ECO on the rebuilt closed database
     - ``6195e17``
     - straps, route of every net, GDS, views, ECO sign-off run (19 checks)
     - -32.79 (func and bist, SS)
     - -2.482
     - met in every mode and corner (2.7 ps at FF)
     - -
     - pass (drc, lvs, routing)
     - drop VDD 1.87%, VSS 1.83%, no region over 1.92%; 14,180 shapes, 1,699 vias, 515 cut nets; router violations after each step 66,912, 1,939, 288, 43, 15, 14, 13, 7, 2, 2, 0 (83.3 min, 10 threads, 36.9 GB); skew 60.9 ps at SS, 48.6 at FF; slew over at 3 pins at SS; structure passes; goals of losing no timing missed at 10 of 22 items by 0.06 to 3.3 ps (setup at TT, FF and in shift, hold at TT)
     - 2026-12-27_closed_rebuilt.rst
   * - Previous closed database, sign-off power, ir and logic checks
     - ``bcf70bc`` on the route ECO's database
     - sign-off power, ir, gatesim, equiv, size, structure, crossings, placement, macros, grid, antenna
     - -
     - -
     - -
     - -
     - -
     - 197.75 mW; VDD 2.29%, VSS 2.10%, five regions over 1.92%; toggle rates over their floors; all pass but structure (``place29652`` left unconnected by the interrupted setup repair); antenna has nothing to judge
     - 2026-12-26_ir_eco_closed.rst, 2026-12-26_route_eco_closed.rst
   * - IR hot-spot ECO on the previous closed database
     - ECO ``bcf70bc``, sign-off and views ``3e7e524``, skew ``6e9b171``
     - straps, route of every net, GDS, views, ECO sign-off run (19 checks)
     - -31.07 (func and bist, SS)
     - -2.541
     - met in every mode and corner (2.7 ps at FF)
     - -
     - pass (drc, lvs, routing)
     - drop VDD 1.87%, VSS 1.82%, no region over 1.92%; 14,180 shapes, 1,699 vias, 513 cut nets; router violations after each step 66,371, 1,845, 272, 32, 4, 4, 0 (51.2 min, 12 threads, 36.8 GB); skew 60.5 ps at SS, 47.5 at FF; slew over at 128 pins at SS; goals of losing no timing missed by 1.1 ps of setup at SS and up to 0.9 ps of hold
     - 2026-12-26_ir_eco_closed.rst
   * - IR hot-spot ECO trial on the raised stacks
     - ``6df6fd0``, database ``e44a692`` without the timing ECO
     - straps, sign-off power and ir checks
     - -
     - -
     - -
     - -
     - -
     - drop VDD 1.87%, VSS 1.82% (2.29, 2.10 before), no region over 1.92%; 505 cut nets not routed again
     - 2026-12-26_ir_eco_raised.rst
   * - IR hot-spot ECO trial on the second layout
     - ``9f99f47``
     - straps, sign-off power and ir checks
     - -
     - -
     - -
     - -
     - -
     - drop VSS 1.88%, VDD 1.85% (2.33, 2.04 before); reroute not run
     - 2026-12-25_ir_eco_trial.rst
   * - Read-side tests before the fix
     - ``e43346a`` tests on the RTL of ``412b292``
     - RTL directed tests
     - -
     - -
     - -
     - -
     - -
     - 0 of 5 pass (30-slot client 0.89 words a cycle, overflow; 4-slot client 6 overflows; load of 0 over-credits)
     - 2026-12-28_read_side.rst
   * - Pick by pace and credit load
     - ``0f53ff9``
     - RTL bench, coverage, mutants, directed tests
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16 (virus out 5.000), mutants 30 of 30 and 20 of 20, read-side 5 of 5, review 6 of 6
     - 2026-12-28_read_side.rst
   * - Synthesis and placement of the new RTL
     - ``0f53ff9``
     - placement, repair (3_6), early check
     - -94.0
     - -14.49
     - met
     - -
     - -
     - 161,048 cells, die 349.11 x 232.74 um, floorplan check 21 of 21, early check passes
     - 2026-12-28_read_side.rst
   * - Placement of the RTL of 412b292 on the same flow
     - ``412b292``
     - placement, repair (3_6)
     - -3.2
     - -0.003
     - met
     - -
     - -
     - the reference for the new RTL's -94.0 ps
     - 2026-12-28_read_side.rst
   * - Read control region, netlist of 0f53ff9
     - ``0f53ff9`` RTL, ``b41d60a`` flow
     - placement, repair (3_6)
     - -35.1
     - -0.307
     - met
     - -
     - -
     - 25 endpoints, all in R1b
     - 2026-12-28_read_control_region.rst
   * - Read control region, RTL of ca12271
     - ``b41d60a`` flow, ``ca12271`` RTL
     - clock tree and its repair (4_cts)
     - -89.2
     - -23.0
     - met
     - -
     - -
     - placement repair -90.0 ps at 73 endpoints, all in R1b
     - 2026-12-28_read_control_region.rst
   * - Region of the contexts alone (trial)
     - ``ca12271``
     - placement, repair (3_6)
     - -74.3
     - -0.738
     - met
     - -
     - -
     - 27 endpoints
     - 2026-12-28_read_control_region.rst
   * - Region 20% narrower (trial)
     - ``ca12271``
     - placement, repair (3_6)
     - -174.9
     - -88.4
     - met
     - -
     - -
     - 1,567 endpoints
     - 2026-12-28_read_control_region.rst
   * - Read control region, RTL of 25df26b
     - ``b41d60a`` flow, ``25df26b`` RTL
     - clock tree and its repair (4_cts)
     - -22.0
     - -0.5
     - met
     - -
     - -
     - placement repair -20.0 ps at 26 endpoints (TNS -0.245 ns), all in R1b's picks
     - 2026-12-28_read_burst_rescue.rst
   * - First placement of the burst rescue
     - ``5b31793``
     - placement, before repair (3_6 stopped)
     - -449.6
     - -141.8
     - -
     - -
     - -
     - 1,112 endpoints at the start of repair, worst at ``rescue_banks_q``
     - 2026-12-28_read_burst_rescue.rst
   * - Placement of the rescue path ranked side by side
     - ``637bf70``
     - placement, repair (3_6)
     - -2.0
     - -0.006
     - met
     - -
     - -
     - 4 endpoints, worst in the pairer; -147.0 ps at the start of repair
     - 2026-12-29_layout_rescue.rst
   * - Layout of the registered rescue, clock tree
     - ``2ac69d6``
     - clock tree and its repair (4_cts)
     - -37.2
     - -2.3
     - met
     - -
     - -
     - 161,058 cells at synthesis; placement repair -17.9 ps at 3 endpoints; 4,676 and 851 hold buffers
     - 2026-12-29_layout_rescue.rst
   * - Burst client on every client
     - ``6820c45`` bench, ``2ac69d6`` RTL
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - 17 of 240 pairs of client and phase fall behind their pace; mutants 29 of 30 and 20 of 20 with the extra bench
     - 2026-12-29_burst_every_client.rst
   * - Rescue streak, read-side sweep at 16 and 24 clients
     - ``364edbc``
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - 677 of 677 read-side runs pass, group 4.9957 to 5.0030 blocks a cycle; 161,256 cells at synthesis
     - 2026-12-29_rescue_streak.rst
   * - Rescue streak, placement
     - ``364edbc``
     - placement repair
     - 0.1
     - 0.0
     - met
     - -
     - -
     - -217.8 ps at 810 endpoints before repair; 584 hold buffers
     - 2026-12-29_rescue_streak.rst
   * - Rescue streak, clock tree
     - ``364edbc``
     - clock tree
     - -28.6
     - -0.2
     - met
     - -
     - -
     - tree built -670.8 ps, skew 75.4 ps; 5,353 and 393 hold buffers
     - 2026-12-29_rescue_streak.rst
   * - Rescue streak, stock global route
     - ``364edbc``
     - global route repair
     - -132.6
     - -
     - -
     - 0
     - -
     - -410.8 ps at global route; repair stopped with GRT-0228
     - 2026-12-29_resistance_aware_route.rst
   * - Rescue streak, resistance-aware global route
     - ``364edbc``, flow of ``cbb220c``
     - global route repair
     - -1.6
     - 0.0
     - met
     - 0
     - -
     - -31.2 ps at global route; skew 59.6 ps
     - 2026-12-29_resistance_aware_route.rst
   * - Rescue streak, detailed route
     - ``364edbc``, flow of ``cbb220c``
     - detailed route, step 7
     - -
     - -
     - -
     - 0
     - 39
     - ended after step 7; 62,359 after the first step
     - 2026-12-29_resistance_aware_route.rst
   * - Burst client from 6 to 60 slots in a row
     - ``364edbc``
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - client 9 on 19 slots and clients of 46 to 60 slots fall behind at their least limit; client 9 on 32 slots catches survivor 4
     - 2026-12-29_least_limit_probe.rst
   * - Lead, read-side tests
     - ``c8bc16f``
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - 696 of 696 read-side runs; bench, coverage and mutants pass (survivors 10, 95 and 109)
     - 2026-12-30_read_lead.rst
   * - Lead, placement
     - ``c8bc16f``
     - placement repair, stopped
     - -794.0
     - -450.2
     - -
     - -
     - -
     - 163,221 cells, 34,729 um2; 2,985 failing endpoints at the repair's start
     - 2026-12-30_read_lead.rst
   * - Registered lead pick, read-side tests
     - ``56acdae``
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - 697 of 697 read-side runs with the sweep; bench, coverage and mutants pass (survivors 10 and 108)
     - 2026-12-31_lead_pick.rst
   * - Registered lead pick, placement
     - ``56acdae``
     - placement repair
     - -55.2
     - -12.6
     - met, 468 buffers
     - -
     - -
     - 163,763 cells, 34,824 um2; 421 failing endpoints (692 at the repair's start, -225.9 ps)
     - 2026-12-31_lead_pick.rst
   * - Lead credit return, read-side and function tests
     - ``7eed9d7``
     - RTL tests
     - -
     - -
     - -
     - -
     - -
     - 697 of 697 read-side runs with the sweep; credit return to a stalled lead 11 cycles in 24 of 24 (23 of 24 at 12 on ``56acdae``); bench, coverage and mutants pass (survivors 10 and 108)
     - 2026-12-31_lead_credit_return.rst
   * - Lead credit return with epoch flags and a lead copy, placement
     - first form of ``7eed9d7``, not committed
     - global placement
     - -932.6
     - -718.1
     - -
     - -
     - -
     - repair stopped at its start (-842.6 ps, 3,491 endpoints); ``56acdae`` placed again on the same settings gave -222.86 ps
     - 2026-12-31_lead_credit_return.rst
   * - Lead credit return, placement
     - ``7eed9d7``
     - placement repair
     - -47.5
     - -12.8
     - met, 536 buffers
     - -
     - -
     - 164,651 cells; 71 failing endpoints (434 at the repair's start, -186.0 ps)
     - 2026-12-31_lead_credit_return.rst
   * - Ordered-set compare in the bist run
     - ``d610b87``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - the pairer with ``||`` for ``&&`` in ``lane_recent`` fails the bench (bist, 15 of 16); bench, coverage, mutants, read-side (111 of 111) and review tests pass on the RTL
     - 2027-01-01_signoff_route_stop.rst
   * - Clean clone of ``fb92145``, ``make gds`` on 8 threads
     - ``fb92145`` (RTL ``7eed9d7``)
     - route ECO, first step of its route (ended to land)
     - -41.6
     - -4.7
     - met at SS and FF
     - 0 after 17 extra iterations
     - 3 after the detailed route
     - clock tree -62.5 ps (112 endpoints); skew 96.3 ps at SS after the repair at global route; -83.0 ps (TNS -25.3 ns) on the extracted route before the ECO, -61.4 ps after its repairs; 90,361 violations after the first step of the ECO's route (65,524 before the ECO)
     - 2027-01-01_signoff_route_stop.rst
   * - Route ECO's route alone, incremental (``ROUTE_ECO_FIRST_MODE=INCR``), on the databases of that clone
     - ``12ab4e6`` (RTL ``7eed9d7``)
     - route ECO, second step of its route (ended by hand)
     - -
     - -
     - -
     - -
     - 19,496 after the first step
     - DRT-1231 on the SE and SI pins of two flops that the ECO did not add, resize or move
     - 2027-01-02_route_eco_convergence.rst
   * - Route ECO's route alone, wires destroyed first
     - working tree of ``12ab4e6`` (RTL ``7eed9d7``)
     - route ECO, its route's 15 steps
     - -
     - -
     - -
     - -
     - 689
     - 71,169 after the first step; all 689 in the band at banks 4 and 5, 478 on M6, under guides of the ECO's incremental routes
     - 2027-01-02_route_eco_convergence.rst
   * - Route ECO's route alone with a global route of every net, then ``make final`` and ``make gds``
     - ``4306024`` (RTL ``7eed9d7``)
     - GDS, sign-off routing (passes), slack and electrical
     - -87.9
     - -21.3
     - -1.8 ps at FF
     - 0
     - 0 after 10 steps
     - 191,565 cells (39,439 buffers), 41,712 um2 of cells and macros (52%); skew 100.3 ps at SS, 60.8 ps at FF; port registers within 24.0 ps; 630 pins over the slew limit at SS (sign-off electrical)
     - 2027-01-02_route_eco_convergence.rst

The fourth mutant run (``8a61f02``), on the four-stage read arbiter,
draws a new set and leaves 19 (below) and two new survivors in the full
set: 29, the ``active`` term of client 2's overflow flag stuck at 0, and
31, the epoch compare of the write queue's ``lane_current`` stuck at 0.
In the control set 95 and 109 survive again. Each of the four changes one
lane and one client (31: lane 5 and client 9, 95: lane 7 and client 4,
109: lane 6 and client 11), and no run put those clients on the upper
lanes. The testbench now packs three calendar rounds on lanes 3 to 7
during the virus run's warm-up, packs the stalled remote-fault client's
blocks there in the ppm run, and overflows client 2 in the fault run.
Each mutant, applied by hand with assertions off, fails its run (31: 1137
scoreboard errors, 109: 1235, 95: 20, 29: ``CLIENT_FAULTS[2]`` reads
0x00010000 for 0x00010001), and the mutant run on the same RTL then
catches 29 of 30 (96.7%) and 20 of 20 in control, with only 19 left.
Overflow is still checked on clients 2 and those of the earlier fault
steps only, so an overflow mutant drawn on another client could survive.

The third mutant run (``6b5dac0``) leaves three survivors: 19, a clock
inverted at a configuration clock gate, which moves a register write by
half a cycle that a zero-delay simulation cannot see; 95 and 109, in the
pairer's ``client_contributed`` logic, which are not analysed yet and
need a better test.

Bench figures of the virus run at ``957f5b8`` (``signoff run --only
lock,design,bench``)::

    bench_blocks_in_per_cycle=5 bench_blocks_out_per_cycle=5.001
    bench_out_toggle_pct=49.999 bench_virus_start_ns=42573 bench_virus_end_ns=45773
    bench_credit_to_pair_cycles=11 bench_one_client_blocks_out_per_cycle=5 bench_queue_peak=19

The four-state reset check (``make xcheck``) passes on the RTL and fails,
as it must, when both resets are left released from the start::

    [xcheck] negative run without resets, which must fail
    XCHECK FAIL: 400 cycles with an unknown control output

The early check (``signoff run --early`` on ``3_3_place_gp.odb``) judged
the constraints of all three modes at every corner, and the taps::

    PASS  placement    2 of 2 items passed, 25 s
    PASS  exceptions   3 of 3 items passed, 485 s
    PASS  constrained  26 of 26 items passed, 486 s
    PASS  sdc          30 of 30 items passed, 490 s
    figures: timed_endpoints=1.7692e+05 exceptions=11 excepted_endpoints=820 max_delays_ns=10.8

On the third placement (``ef1f35b``) the early check gives the same
verdict::

    PASS  placement    2 of 2 items passed, 33 s
    PASS  exceptions   3 of 3 items passed, 510 s
    PASS  constrained  26 of 26 items passed, 511 s
    PASS  sdc          30 of 30 items passed, 514 s
    figures: timed_endpoints=1.7808e+05 exceptions=11 excepted_endpoints=660 max_delays_ns=10.8
