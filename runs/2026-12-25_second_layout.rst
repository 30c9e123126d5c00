Second layout: the size-pass RTL to detailed route
=================================================

The RTL after the size pass (commit ``982d0c6``, frozen since) was placed
from its own synthesis and floorplan (die 347.49 x 231.66 um) and taken
through the clock tree, global routing and the first pass of detailed
routing, with the flow of commits ``97dee90`` to ``1c1aaa4`` and its fix
``9916ac9``. Every stage ran on 8 to 14 threads (10 for global routing,
14 for detailed routing). The chains were stitched with commit
``0032b6f``, so no chain ends on a ring stop flop.

Placement
---------

Global placement took 10.2 minutes. The scan stitch moved the last cell
of chains 6 and 7, which were ring stop flops, inside their chains::

    Scan chain 7: u_ring_stop/ring_out_data\[5\]$_DFF_P_ is not on core_clk; u_client_context/g_client\[1\].ahead_q\[14\]$_SDFF_PP0_ moves to the end
    Scan stitch: 26472 flops in 16 chains of 1654 to 1655

Timing repair after placement took setup at SS from -128.0 ps to +0.08
ps (ideal clocks) and added 666 hold buffers. The floorplan check of the
same netlist in the clean-clone CI run gives 47.37% utilization and an
SLVT share of 17.8%.

Clock tree and its repairs
--------------------------

387 clock gates, 309 of them split into 3,650 clones. The stage
summaries (placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Step
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Skew SS (ps)
     - Cells (buffers)
   * - Tree built, before repair
     - -462.7
     - -55.7
     - -53.9
     - 80.2
     - 170,368 (24,627)
   * - After slew and setup repair
     - -0.6
     - -46.7
     - -53.9
     - 80.2
     - 171,058 (25,317)
   * - After hold repair, func
     - -4.5
     - -13.5
     - -25.8
     - 80.2
     - 183,905 (38,164)
   * - After hold repair, shift
     - 0.0
     - 0.0
     - 0.0
     - (shift view)
     - 187,063 (41,322)

The tree's slew repair now runs with scan_en and test_mode free, after
a buffer is put on each of the 34 scan and test ports (commit
``97dee90``). Before it the worst slews were 2.46 ns at clock gate
clone ENA pins, and repair_design fixed 105 nets on the first tree's
database in 92 s. The hold repair with scan_en free worked on 12,505
endpoints (mostly scan paths between neighbours in a chain) and added
12,847 buffers in 650 s. The shift-mode session (``4_3_shift_hold``,
commit ``2b77b74``) then read -188.3 ps at SS and -115.4 ps at FF into
the ring stop's scan inputs, and repaired them to 0 in 136 s with 3,158
more buffers.

Port registers at SS were 15.3 ps below and 19.8 ps above their mean
after the tree.

Power grid
----------

The grid of this layout was rebuilt on the tree's database by ``make
regrid`` (commit ``0da4423``): 2.0 um bump straps on M8 and M9, and the
macro grid's halo at 0.5 um above and below the SRAMs. The placement was
made with the old grid, which changes no cell position, because the
grid touches M1, M2 and M5 and above only along the rows and straps. A
clean rebuild builds the new grid with the floorplan. ``make bumps
BUMPS_STAGE=4_cts`` rewrote the feed points, and the clean-clone floorplan
check finds them equal to the new grid::

    PASS  bump feed points current           qufu_fxrx.bumps.toml matches the grid

Global route
------------

Pin access took 7.8 minutes and global routing 8.2 minutes, with no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1233207        636478           51.61%             0 /  0 /  0
    M3             2169053        976534           45.02%             0 /  0 /  0
    M4             2036458        885445           43.48%             0 /  0 /  0
    M5             2107116        450510           21.38%             0 /  0 /  0
    M6             1684136        543235           32.26%             0 /  0 /  0
    M7             1683359         72552            4.31%             0 /  0 /  0
    Total         10913329       3564754           32.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2451477 um

The repair in the hook after it (commit ``1c1aaa4``) fixed 116 slew
violations, repaired setup on the worst tenth of 1,142 failing endpoints
(1,141 s; 1,182 of its 1,355 resized cells were Vt swaps) and hold on 570
endpoints (620 s). The stage took 53 minutes in all::

    == global route
    slow  setup WNS   -121.6 ps  TNS      -24.7 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS    -6.1 ps  TNS     -0.0 ns
    slow  core_clk flops 26362: latency 395.8 to 495.3 ps, mean 439.4, skew 99.4 ps
    slow    port registers: 18.4 ps below and 32.2 ps above their mean of 433.7 ps
    == global route, after repair
    cells 187939 (buffers 42197)
    slow  setup WNS    -28.7 ps  TNS       -0.6 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns

The worst setup path left ends at ``u_read_arbiter/grant_read_count[6]``.
With routed clock wires the east port registers (420.1 to 466.0 ps at SS)
lie up to 32.2 ps after the mean, against the target of 30 ps, and the
global skew is 99.4 ps at SS against 80.

An earlier start of this stage ran the stock repair after global routing
instead, because the rewrite of the settings in commit ``2b77b74`` had
dropped ``SKIP_INCREMENTAL_REPAIR``; it was stopped in its slew repair and
the setting restored (commit ``9916ac9``).

Detailed route
--------------

``make route`` at 14 threads with jemalloc ran the first pass (windows of
14 cells) and stopped there through the stop file, as planned, so that
the sign-off run could start in the same session. It took 1 h 20 min
(17 h 42 min of CPU), with a peak of 35.2 GB, and left 188,704
violations (196,094 on the second tree), 2.03 m of wire::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4665      0    818      0    195      0     67      0
    EOL                  0   5391      0   2121      0   1306      0     47      0     97      0      3
    Metal Spacing     1490  31146      0  22858      0  13328      0   3859      0   1609      0     61
    Short                0   8097    139   8823    351  16903     90   1631     60    656      6     37
    eolKeepOut           0  31104      0   4616      0  12933      0    257      0    172      0     10

No repair step has run on this route (``make route-resume`` continues
it).

Flow view of the routed layout
------------------------------

``make final`` (6 min 46 s) and ``make gds``. The final report, with the
extracted SPEF read into each corner::

    == final, extracted
    cells 187939 (buffers 42197)
    slow  setup WNS    -42.3 ps  TNS       -2.7 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns
    slow  core_clk flops 26362: latency 366.3 to 461.5 ps, mean 407.0, skew 95.2 ps
    slow    port registers: 16.9 ps below and 25.7 ps above their mean of 396.3 ps
    fast  core_clk flops 26362: latency 218.1 to 285.2 ps, mean 244.1, skew 67.1 ps
    fast    port registers: 13.2 ps below and 21.4 ps above their mean of 240.7 ps

Against the first routed layout, hold is met at both corners (-35.2 and
-31.3 ps before), setup at SS is -42.3 ps (-136.0 before), and skew at SS
is 95.2 ps (97.8 before). Setup lost 13.6 ps from global route to the
extracted view.

A resumed route
---------------

``make route-resume`` was started on a copy of the routed database at 10
threads, beside the sign-off run, and stopped after 10 minutes to leave
memory to it. Pin access took 5.6 minutes again, and the INCR step that
finds the saved route's violations runs over every window like the
first pass: 10% in 4.5 minutes at 21.1 GB. So a resumed route costs a
pass about as long as the first before its repair steps begin. The
router also reported two pins without an access point at the start of
that step::

    [ERROR DRT-1231] Pin u_client_context/g_client\[13\].ahead_q\[50\]$_SDFF_PP0_/SI does not have access point
    [ERROR DRT-1231] Pin u_write_queue/g_entry\[34\].stored_word\[53\]$_DFF_P_/D does not have access point

Going straight on from the first pass in one run (``make route`` without
the stop file) saves that pass.
