Detailed route of the second tree
=================================

The second tree (placement at density 0.50, clock gates split by spread,
global route of commit ``6f089a6``'s adjustments) was routed with the
flow's own steps (``make route``, flow/detail_route.tcl). Its netlist is
that of commit ``8a61f02``; its scan chains 7 and 12 still end on ring
stop flops, because the placement predates commit ``0032b6f``.

First pass with jemalloc
------------------------

The router ran with jemalloc preloaded (commit ``724f1d3``). With the C
library's allocator the first tree's first pass had grown steadily to 36
GB, and kept 34 GB after the pass. With jemalloc the memory falls back
between the batches of windows:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - First pass, 14-cell windows
     - first tree, C allocator, 10 threads
     - second tree, jemalloc, 12 threads
     - second tree, jemalloc, 13 threads
   * - Memory at 30%
     - 29.3 GB
     - 13.6 GB
     - 13.9 GB
   * - Peak
     - 38.4 GB
     - 35.7 GB
     - 36.4 GB
   * - After the pass
     - 34.5 GB
     - 6.1 GB
     - 6.1 GB
   * - Time
     - 2 h 35 min
     - 1 h 43 min
     - 1 h 22 min
   * - Violations
     - 229,671
     - 196,094
     - 196,094

The two runs of the second tree gave exactly the same routing, with 2.22
m of wire and 2.50 million vias. The violations after the pass::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   4936      0   1027      0    145      0     16      0
    EOL                  0      0   5527      0   2308      0   1377      0     65      0     81      0      9
    Metal Spacing     2049      0  28902      0  24389      0  14063      0   3791      0   1478      0     67
    Recheck             25      0   6022      0   4322      0   3266      0   1245      0    284      0     23
    Short                0      1   8089    127   9440    397  18021     86   1881     91    604     40     18
    eolKeepOut           0      0  32607      0   4876      0  13902      0    330      0    148      0     15

Repair in 7-cell windows
------------------------

The first run went on into the first repair step, in the stock windows
of 7 cells with eight maze iterations. Violations lie nearly everywhere
after the first pass, so that step opens almost every window. It reached
10% after 19 minutes 47 seconds, with 34.2 GB at 10% and 44.7 GB a minute
later, on a machine of 47 GB. At that pace the step alone would have
taken over three hours, and the memory would have run into swap. The run
was stopped. Nothing of it was saved, because the router writes its
database only when its last step ends.

Restartable route
-----------------

A database that the router has written can be routed further. A step in
rip-up mode ALL on it reroutes every net from the guides, and a repair
step finds no violation, because the router's violation list starts
empty. A step in mode INCR keeps every routed net and finds the
violations. On the platform's gcd example, a run of one step saved 100
violations. Resumed from that database, the INCR step found 103, and two
repair steps in 14-cell windows left 1. A second resume found 5 and
ended with none. Commit ``06c981a`` builds this into the flow:
``make route-resume`` loads 5_2_route.odb, runs the INCR step and goes on
with the repair steps (ROUTE_FIRST_STEP and ROUTE_STEPS choose them). The
first two repair steps now use 14-cell windows.

The second run of the second tree (13 threads) ran the first pass alone
(ROUTE_STEPS=1) and saved it, so that the final report, the GDS and the
sign-off run could start from it. Its 196,094 violations stay in the
layout of that run.

Open
----

- The repair steps have not run on this design. From the saved
  database, ``make route-resume`` starts them.
- The first repair steps in 14-cell windows are untested at this size;
  their time and memory are not known.
