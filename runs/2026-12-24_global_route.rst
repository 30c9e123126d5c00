Global route of the first clock tree
====================================

Global route of the first tree's database (``4_cts.odb``: netlist of
commit ``8a61f02``, tree of commit ``490f5b2``), with the layer
adjustments of commit ``6f089a6``: ``make grt``, 8 threads.

Cause
-----

The earlier global route of this database kept a fifth of M4 to M7 (and
0.45 of M2, 0.30 of M3) for the detailed router. After 30 rounds of
rip-up it still had 678 congested spots, nearly all horizontal inside the
bank band (x = 60 to 225 um, y = 75 to 160 um), and it was stopped after
95 minutes in a second series of rounds. Inside the band M2 and M4 are
blocked by the macros, so M6, between the macro grid's straps, is the
only horizontal layer, and the congestion report names read data of
banks 2 and 3 and nets of the write queue, the pairer and the read
arbiter there (the placement has the pairer in the west region and in
both strips, and the client contexts and the read arbiter in both
strips, so their nets cross the band).

Fix
---

M4 to M7 reach no cell pin (the macros' M4 pins lie at the channel
edges), so the router now keeps a tenth of them instead of a fifth. M2
and M3, where the cells' pins are, keep 0.45 and 0.30.

Result
------

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1290519        604326           46.83%             0 /  0 /  0
    M3             2255610       1025502           45.46%             0 /  0 /  0
    M4             2116484        919621           43.45%             0 /  0 /  0
    M5             2186467        717855           32.83%             0 /  0 /  0
    M6             1739971        589049           33.85%             0 /  0 /  0
    M7             1740868        248847           14.29%             0 /  0 /  0
    Total         11329919       4105200           36.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2747320 um

Congested spots by round: 2,356 after 5 and 156 after 10 (10,067 and
2,009 before the change), none at the end. Global routing took 17
minutes and the stage 29.6 minutes, in 7.5 GB.

Timing with global-route parasitics (the stage's own report, no repair
at this stage):

::

    slow  setup WNS   -154.9 ps  TNS      -35.1 ns   hold WNS  -260.6 ps  TNS    -22.5 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS  -229.0 ps  TNS    -37.8 ns
    slow  core_clk flops 26186: latency 398.1 to 763.2 ps, mean 483.7, skew 365.1 ps
    slow    port registers: 63.0 ps below and 72.8 ps above their mean of 469.4 ps

After placement the tree's skew read 158.8 ps with clock wires estimated
on M5. With the routed clock wires most flops lie between 425 and 550
ps, and a tail of about 240 flops runs from 575 to 763 ps. The latest
are registers of write queue entries 42 and 43: the clone
``u_write_queue/g_entry[42].u_clock_gate/u_icg_clone9`` drives ten
registers spread over a long wire (58 fF), with 600 ps of slew and 179
ps of wire delay at the register. The worst hold paths (-260.6 ps) are
scan paths out of those late registers, and the worst setup paths
(-154.9 ps) end at the lane input's ``w1_client`` registers, which are
clocked early. Commit ``23bd8cd`` splits the clock gates also by the
spread of their registers (at most 20 um, width plus height); it takes
effect at the next tree.

Detailed routing was started on this database with 10 threads, as the
first full pass that the sign-off run needs, with these timing misses
known (``make route``). Pin access took about 8 minutes and left the
router at 6.8 GB. The first pass then grew to 25.6 GB at 10%, 42.1 GB at
20% and 43.5 GB at 40% (41,072 violations), and the kernel stopped it
after 43.8 minutes at a peak of 49 GB, on a machine of 48 GB whose other
runs had been stopped for it::

    Completing 40% with 41072 violations.
    elapsed time = 00:27:32, memory = 43477.22 (MB).
    Command terminated by signal 9
    Elapsed time: 43:50.93[h:]min:sec. CPU time: user 24787.21 sys 368.75 (956%). Peak memory: 48993944KB.

The trial on the ``ef1f35b`` netlist had shown 24 GB at 10% with 6
threads, so the thread count is not the cause. The router's shape
queries hold 4.2 million M1 shapes and 7.2 million V1 cuts, nearly all
of them the grid's M1 to M2 connections along every row.

Detailed route in steps of the flow's own
-----------------------------------------

The stock step was run a second time without its maze log (the flow's
own script, 8 threads): it held 25.1 GB at 10% again, so the log is not
the cause, and it was stopped. The router keeps the nets of every window
of a batch until the batch ends, so the memory follows the number of
window edges that nets cross. A first pass alone in windows of 14 cells
(6 threads, stopped at about 22%) held 14.9 GB at 10% and 23.2 GB at 20%,
against 25.1 and 42.1 GB in windows of 7.

``flow/detail_route.tcl`` (commits ``6f38d83`` to ``eb8237d``) routes in
the router's single steps: one pass that reroutes every net in windows of
14 cells, then repair passes in the stock windows of 7 and 5 with rising
marker costs, until no violation is left; a stop file ends the run after
its current step and keeps the routing so far. On the platform's gcd
example it ends with no violation after six steps (100, 64, 6, 3, 3, 0).

On the first tree's database (``make route``, 10 threads), the wide pass:

.. list-table::
   :header-rows: 1

   * - Progress
     - Minutes
     - Memory (GB)
     - Violations
   * - 10%
     - 8.0
     - 17.3
     - 0
   * - 30%
     - 23.4
     - 29.3
     - 55,606
   * - 50%
     - 47.9
     - 31.8
     - 55,606
   * - 60%
     - 63.6
     - 33.7
     - 109,486
   * - 70%
     - 89.4
     - 34.3
     - 109,486
   * - 80%
     - 101.0
     - 36.2
     - 161,531

   * - 90%
     - 131.6
     - 36.3
     - 161,531
   * - 100%
     - 155.1
     - 38.4 (peak)
     - 229,671

The stop file was set during the pass so that the run ended after it::

    Route step 0: 229671 violations
    Route: 5_2_route.stop found, ending after step 0
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 25:07:01, elapsed time = 02:35:05, memory = 34476.94 (MB), peak = 38400.02 (MB)

The wide pass fits in the machine's memory (38.4 GB peak against 49 GB
at 40% of the stock pass) but takes 2 h 35 min at 10 threads, and it
leaves 229,671 violations for the repair passes, which have not run. The
routed database with filler cells (``5_route.odb``) was written; the
final report, extraction and GDS have not run on it. The next run should
start from the second tree's global route, whose timing and clocks are
far better, and continue with the repair passes.

Trial: clock gates one level up the tree
----------------------------------------

On the tree before repair (``4_1_cts.odb``), each clock gate was moved
from its leaf net to the net driving its leaf buffer, so that the gate
stands in for that buffer's delay (1,422 gates moved, 179 leaf buffers
left without loads removed). The skew check at SS, placement estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Global skew (ps)
     - Gated flops, median (ps)
     - Ungated flops, 90th percentile (ps)
   * - As built
     - 158.8
     - 443
     - 420
   * - Gates one level up
     - 137.8
     - 440
     - 433

The gated registers came only 3 ps earlier at the median, and the
parent nets, now loaded with the gates, made the ungated ones later, so
the change was not taken into the flow.

Trial: placement density 0.50
-----------------------------

The placement of commit ``8a61f02`` fills the north strip and the west
region to 55 to 79% in 20 um bins and leaves the south-east corner and
the east edge nearly empty, because the placer's target density (0.62,
raised to 0.65 by its timing mode) lets it pack. A placement of the same
netlist at ``PLACE_DENSITY = 0.50`` (6 threads):

.. list-table::
   :header-rows: 1

   * - Figure (global placement, the placer's estimate)
     - Density 0.62
     - Density 0.50
   * - Total routing overflow
     - 1,439 to 1,347
     - 924 to 772
   * - Overflowed tiles
     - 7.05% to 6.62%
     - 5.05% to 4.60%
   * - Top 5% congestion
     - 1.106 to 1.101
     - 1.072 to 1.062
   * - Setup WNS before repair, SS
     - -84.9 ps (at global placement)
     - -154.5 ps (at the start of repair)
   * - Setup WNS after repair, SS
     - -3.7 ps
     - +0.001 ps, 747 hold buffers

The picture ``runs/layout_placed_density50.png`` (``make
placement-image`` on this placement's global placement) shows the cells
spread over the south-east corner and the east edge, which the placement
at 0.62 had left nearly empty.

Second tree: density 0.50 and clock gates split by spread
-----------------------------------------------------------

The tree of that placement, with the flow of commit ``23bd8cd`` (clock
gates split to at most 16 registers within 20 um, width plus height).
The placement itself ran with the flow of commit ``aa59e61`` and
``PLACE_DENSITY=0.50`` on the command line, before commit ``0032b6f``
moved core_clk flops to the chain ends, so two of its chains still end
on ring stop flops:
``make cts``, 6 threads. 323 gates became 3,654 (3,331 clones, against
1,410 gates in the first tree); 9,829 buffers that the builder grew
behind 2,850 gates were removed; 3,047 leaf nets. The tree took 6.5
minutes, the setup repair 22.3 and the hold repair 11.7 (49 and 15 for
the first tree).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named, placement parasitics)
     - First tree
     - Second tree
   * - Setup WNS / TNS after the tree
     - -228.4 ps / -105.5 ns
     - -642.0 ps / -390.1 ns
   * - Setup WNS / TNS after repair
     - -40.8 ps / -0.1 ns
     - -23.3 ps / -0.1 ns
   * - Hold WNS / TNS after repair
     - -92.3 ps / -11.4 ns
     - -30.8 ps / -0.1 ns
   * - Hold WNS / TNS after repair, FF
     - -69.9 ps / -14.3 ns
     - -24.7 ps / -0.6 ns
   * - Flop latency, global skew
     - 366.9 to 525.8 ps, 158.8 ps
     - 386.5 to 472.1 ps, 85.7 ps
   * - Global skew at FF
     - 100.0 ps
     - 52.4 ps
   * - Port registers from their mean
     - 37.7 ps
     - 19.1 ps (limit 30)
   * - Cells, hold buffers
     - 196,453, 14,078
     - 200,928, 12,917

By group at SS (skew check, tree before repair): gated flops 400 to 472
ps (median 441), ungated 386 to 440 ps (median 414); the gated registers
still come about 27 ps after the others at the median.

Global route of the second tree (``make grt``, 4 threads, adjustments of
commit ``6f089a6``): no overflow, 10 congested spots after 5 rounds
(2,356 for the first tree), global routing 7.5 minutes (17), 2.65 m of
wire (2.75)::

    M2             1288252        686309           53.27%             0 /  0 /  0
    M3             2255610       1061897           47.08%             0 /  0 /  0
    M4             2116484        955928           45.17%             0 /  0 /  0
    M5             2186467        491253           22.47%             0 /  0 /  0
    M6             1739971        574946           33.04%             0 /  0 /  0
    M7             1740868        104097            5.98%             0 /  0 /  0
    Total         11327652       3874430           34.20%             0 /  0 /  0
    slow  setup WNS    -99.6 ps  TNS      -26.0 ns   hold WNS   -37.4 ps  TNS     -0.2 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS   -33.5 ps  TNS     -1.1 ns
    slow  core_clk flops 26186: latency 408.1 to 509.4 ps, mean 460.6, skew 101.3 ps
    slow    port registers: 31.7 ps below and 34.5 ps above their mean of 455.8 ps
    fast  core_clk flops 26186: latency 242.9 to 319.7 ps, mean 277.1, skew 76.8 ps
    fast    port registers: 24.4 ps below and 31.0 ps above their mean of 277.1 ps

Against the first tree at the same stage: setup -99.6 ps against -154.9,
hold -37.4 ps against -260.6, skew 101.3 ps against 365.1, port
registers 34.5 ps from their mean against 72.8 (limit 30). Commit
``2d99a16`` makes 0.50 the flow's placement density.

Dry sign-off run on the tree's database
---------------------------------------

``signoff run`` with a copy of the configuration whose ``odb`` is the
tree's database (``--only gatesim,equiv,structure,crossings,placement,macros,grid``,
4 jobs) showed three faults before any routing:

- grid: 29,528 supply pins on no net, all of cells added by the repairs
  after the tree. The final report's own ``global_connect`` ties them in
  the final database; commit ``23bd8cd`` also ties them after the repair.
- crossings: scan chains 7 and 12 ended on ring stop flops, so a
  ``ring_clk`` signal reached a scan output that the constraints time on
  ``core_clk``. Commit ``0032b6f`` ends every chain on a ``core_clk``
  flop; it takes effect at the next placement, so the routed database of
  this pass still has the two chain ends.
- gatesim: every run from random and all-ones states failed with a
  stray output pair at the first clock edge (0.4 ns), before the core
  had seen a reset; the rest of each run matched. Commit ``9ea6c9f``
  makes the bench read the outputs only after the core's reset, as the
  interface guide now states.

Placement, structure, equivalence and macros passed on that database.

Open
----

- Detailed routing: the flow's wide first pass fits in memory (38.4 GB)
  but leaves 229,671 violations after 2 h 35 min; the repair passes, the
  final report, the GDS and the sign-off run have not run.
- Clock tree: the routed clock wires show the tail of late registers
  behind spread clock gates, and the port registers spread by up to
  72.8 ps from their mean at SS.
- Global skew of the second tree is 85.7 ps against 80 after the tree
  and 101.3 ps with the global route's clock wires, most of it the 27 ps
  by which gated registers follow ungated ones; the port registers' 34.5
  ps from their mean at global route misses 30, and there are no
  balanced trunks for them yet.
- Setup at global route (-99.6 ps) is not repaired at that stage.
