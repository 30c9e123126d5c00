Fourth layout: first detailed-route pass
========================================

The fourth layout (RTL ``b9ab686``, flow as at ``8d0e8c8``, record
2026-12-25_fourth_layout.rst) went into detailed routing from its
repaired global route: setup -49.4 ps at SS, hold met, no overflow, skew
119.3 ps at SS. The run was ``make route`` at commit ``9c71667`` with
``FLOW_THREADS=12`` and jemalloc, on the 15-core, 47 GB machine, with
the steps of ``flow/detail_route.tcl``. It is the first route of a
layout that carries the crowding fixes of
2026-12-25_route_crowding.rst (padding of the cells with M2 shapes, hold
margin 5 ps, the global route's larger layer adjustments).

First pass
----------

Step 0 (windows of 14 global-route cells, every net rerouted) took
1 h 12 min of wall time (13 h 58 min of CPU) with a peak of 34.4 GB, and
left 176,716 router violations. The second layout's first pass, without
the fixes, left 188,704, so the fixes took 6% off. The router's own count
by layer and type:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Type
     - M2
     - M3
     - V3
     - M4
     - M5
     - M6
     - other
   * - metal spacing
     - 29,609
     - 20,692
     - 0
     - 12,038
     - 4,770
     - 2,261
     - 1,589
   * - end-of-line keep-out
     - 28,389
     - 3,812
     - 0
     - 12,426
     - 311
     - 186
     - 16
   * - short
     - 6,760
     - 7,754
     - 349
     - 14,617
     - 2,244
     - 923
     - 301
   * - end-of-line spacing
     - 4,743
     - 1,723
     - 0
     - 1,261
     - 57
     - 102
     - 5
   * - cut spacing
     - 0
     - 0
     - 4,416
     - 0
     - 0
     - 0
     - 1,222
   * - recheck
     - 5,482
     - 4,276
     - 0
     - 2,894
     - 1,160
     - 280
     - 45

The "other" column holds M1, V2, V4 to V6 and M7, and three corner
spacing markers are left out of the table.

The wires of the pass are 2.08 m long: 0.31 m on M2, 0.52 m on M3, 0.49
m on M4, 0.31 m on M5, 0.38 m on M6 and 0.07 m on M7, with 2.33 million
vias. Over the core less the fourteen macros (about 65,700 um2), that is
about 21% of the M2 tracks, 28% of M3 and 36% of M4. The layers are not
full: the markers come from pin access among the padded cells, the M2
end-of-line rules, and the supply via stacks under the M5 straps, as on
the second layout, not from a lack of tracks.

First repair step
-----------------

Step 1 (windows of 14 cells at offset -7, rip-up at violations, 8 maze
rounds) reached 20% after 39 min at 31.6 GB. At that rate the step alone
would take over three hours, and the session could not have finished
the route, so the run was ended by hand after about 45 minutes of the
step. The route writes its database and marker report only when it
ends, so neither exists for this pass, and the map by region of
2026-12-25_route_crowding.rst could not be drawn again.

What this says
--------------

* A route of this block is a run of many hours: the first pass takes
  over an hour at 12 threads, and each repair step that opens windows
  nearly everywhere takes hours while the count is this high. It needs a
  session of its own from start to end, started from a global route that
  has closed timing and skew, since nothing after the route can move
  the clock tree much.
* The fixes of the second layout's record did not change the count
  much. What remains is local: the cells with M2 shapes, the via stacks
  and the M2 end-of-line rules (on the second layout the markers
  crowded the strip north of the bank band; this pass has no map).
* The global route that the next route starts from now carries the
  clock balance of 2026-12-26_clock_balance.rst.

First pass of the balanced layout
---------------------------------

The balanced and repaired global route of the same RTL (setup -25.6 ps
at SS, hold met, skew 67.3 ps at SS, record
2026-12-26_clock_balance.rst), whose repair session takes the tree
builder's non-default rules (double spacing) off the 2,898 clock nets,
went through the first pass at commit ``de1ba01``: ``make route
FLOW_WORK=build/qufu_fxrx_rtl2c FLOW_THREADS=12``, with the stop file set
so that the run ends after step 0 and writes its database and report.
The pass took 28 min 43 s (5 h 23 min of CPU) with a peak of 33.9 GB,
against 1 h 12 min before, and left 137,396 violations, 22% fewer:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Type
     - M2
     - M3
     - V3
     - M4
     - M5
     - M6
     - other
   * - metal spacing
     - 2,154
     - 17,334
     - 0
     - 11,127
     - 4,438
     - 2,036
     - 1,556
   * - end-of-line keep-out
     - 26,502
     - 3,355
     - 0
     - 11,717
     - 210
     - 197
     - 5
   * - short
     - 5,462
     - 6,911
     - 322
     - 14,560
     - 2,022
     - 786
     - 241
   * - end-of-line spacing
     - 4,578
     - 1,771
     - 0
     - 1,147
     - 36
     - 109
     - 3
   * - cut spacing
     - 0
     - 0
     - 4,040
     - 0
     - 0
     - 0
     - 1,037
   * - recheck
     - 5,392
     - 4,065
     - 0
     - 2,879
     - 1,135
     - 220
     - 47

Two corner-spacing markers on M2 are left out of the table. M2 metal
spacing fell from 29,609 to 2,154; the M2 end-of-line keep-out
(26,502) and the M4 shorts (14,560) stay. Which of the two changes
(the balance's cells or the clock nets without double spacing) made the
difference was not separated.

.. image:: route_violations_fourth.png

The panels are, from the left, all layers, M2, M3, M4, V3 and M5 to M7,
20 um a block, north up, brighter for more markers
(``runs/route_violations_fourth.tsv``, written by
``scripts/analysis/route_violation_map.py`` from the router's report,
which lists at most 10,000 markers of each type: 53,248 of them). The
west 60 um of the die hold 31% of the listed markers and the strip
north of the bank band (y of 160 um and more) 37%; the worst region,
x = 20 to 40 um and y = 20 to 40 um, has 829. The east 60 um are nearly
clean.

The route was then resumed from its saved first pass (``make
route-resume ROUTE_FIRST_STEP=1``, 12 threads). Its first step, which
keeps every routed net and only finds the violations, stopped after
2 min 45 s of pin access and 20% of the step with DRT-1231 (a pin
without an access point) on three flop pins (``ahead_q[48]`` of client
0's context, ``rows_q[5]`` of client 3's configuration, ``group_before[47]``
of the write queue), so the resumed route never reached a repair step.
The route ECO's incremental route meets the same error by destroying the
named nets' wires and routing again; the resume does not do that yet.
Since the first pass now takes half an hour, the next route starts with
``make route`` from the global route.

Fixed shapes without cost
-------------------------

The marker report of that pass names the supply nets in 27,140 of its
53,248 markers, nearly all the M3 metal spacing, the M4 shorts, end-of-line
keep-outs and spacing, and the V3 cut spacing. Their x positions fall
2.4 to 2.8 um past each multiple of 5.4 um from the core edge: they sit
at the M2-to-M5 via stacks under each pair of M5 straps, where every M4
wire crosses a column of M3 and M4 landing pads.

The grid is the platform's own pattern (M5 straps at a pitch of 5.4 um,
joined to the M2 rails), so the stacks alone do not explain it. The
cause was in the flow's own router steps (``flow/detail_route.tcl``):
every step gave fixed shapes (rails, straps, their via stacks, pins)
a cost of 0, so the maze search did not steer clear of them. On the
platform's gcd example, routed in one thread from the same global route
(``-droute_end_iter 1`` against a single step), the stock first
iteration leaves 63 violations, and a single step with a fixed-shape cost
of 8 gives exactly 63, while costs of 0, 4, 16 and 32 give 115, 83, 65
and 73. The steps now give fixed shapes a cost of 8, in one table that
the route and the route ECO share (``flow/route_steps.tcl``, commit
``af60fee``).

The same global route (``build/qufu_fxrx_rtl2c``) went through the first
pass again at ``af60fee`` (``make route FLOW_THREADS=12``, jemalloc): 24
min 54 s, peak 34.0 GB, and 56,534 violations instead of 137,396:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Type
     - M2
     - M3
     - V3
     - M4
     - M5
     - M6
     - other
   * - metal spacing
     - 893
     - 3,087
     - 0
     - 854
     - 46
     - 51
     - 1,484
   * - end-of-line keep-out
     - 20,175
     - 1,292
     - 0
     - 3,377
     - 285
     - 33
     - 3
   * - short
     - 2,472
     - 770
     - 35
     - 1,365
     - 197
     - 319
     - 209
   * - end-of-line spacing
     - 3,151
     - 395
     - 0
     - 615
     - 44
     - 6
     - 0
   * - cut spacing
     - 0
     - 0
     - 444
     - 0
     - 0
     - 0
     - 447
   * - recheck
     - 5,677
     - 4,405
     - 0
     - 3,015
     - 1,100
     - 229
     - 59

The M3 metal spacing fell from 17,334 to 3,087, the M4 shorts from
14,560 to 1,365 and the M4 end-of-line keep-out from 11,717 to 3,377.
The M2 end-of-line keep-out at the cells' pins (20,175) is now the
largest class. The "other" column holds M1 (1,484 metal spacing), V2, V4 to V6 and M7.

The first repair step (windows of 14 cells at offset -7) then ran at
about 1 min 40 s for each tenth, against 39 minutes for two tenths on
the fourth layout's first pass with cost 0.
