Route crowding of the second layout and its fixes
=================================================

The first detailed-route pass of the second layout (commit ``9916ac9``)
left 188,704 router violations, and no repair step ran on it. This record
reads where they are and what lies under them, names the causes, and
gives the changes to placement, clock tree and global route that the
third layout carries. Figures come from the router's own report and log
of that pass, from the tree database of the same layout, and from global
routes of that database at other layer adjustments.

What the router left
--------------------

The router's log counts every violation by layer and type:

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
     - 31,146
     - 22,858
     - 0
     - 13,328
     - 3,859
     - 1,609
     - 1,551
   * - end-of-line keep-out
     - 31,104
     - 4,616
     - 0
     - 12,933
     - 257
     - 172
     - 10
   * - short
     - 8,097
     - 8,823
     - 351
     - 16,903
     - 1,631
     - 656
     - 332
   * - end-of-line spacing
     - 5,391
     - 2,121
     - 0
     - 1,306
     - 47
     - 97
     - 3
   * - cut spacing
     - 0
     - 0
     - 4,665
     - 0
     - 0
     - 0
     - 1,080
   * - recheck
     - 5,518
     - 4,075
     - 0
     - 2,953
     - 988
     - 177
     - 43

M2 holds 81,258 of them, M3 42,493 and M4 47,425, with four corner-spacing
markers besides the table. The report file lists
at most 10,000 markers of each type, 55,360 in all, so the map below is
a sample: the metal-spacing markers in it stop at x = 250 um, while the
other types cover the die.

.. image:: route_violations_second.png

The panels are, from the left, all layers, M2, M3, M4, V3 and M5 to M7,
each 20 um a pixel block, north up, brighter for more markers in a
region (``runs/route_violations_second.tsv``, written by
``scripts/analysis/route_violation_map.py``). The macros are the dark
columns of the bank band. The most markers lie in the strip north of the
band (y = 160 to 200 um, up to 959 in a region), in the west 40 um and in
the channels between the macros.

What lies under them
--------------------

* Supply shapes. 24,685 of the 55,360 listed markers name VDD or VSS,
  and 4,953 of the 5,070 listed M4 shorts do. The grid stacks vias from
  the M2 rails to every M5 strap (the platform's strategy, pitch 5.4 um),
  so each M5 strap carries a column of M3 and M4 pads every 0.54 um, and
  signal wires that the first pass laid across them are shorts or spacing
  markers.
* Cells with M2 shapes. 6,370 listed markers name a cell, most of them on
  M2. In ASAP7 the scan flops (SDFHx1 has four M2 shapes), the other
  flops, latches and clock gates reach M2, and in the register arrays of
  the write queue, the pairer and the configuration they stand side by
  side, so the end-of-line rules of their M2 shapes meet.
* Density. Over the 166 regions with free area, the count of markers
  follows the cell utilization of the tree database (correlation 0.83)
  and the pin density (0.82). The placer had put 0.45 to 0.56 in the
  north strip and left the east 40 um nearly empty, since timing-driven
  placement raised its target density from 0.50 to 0.53. The tree's
  3,650 clock gate clones and its 16,575 hold buffers (12,847 after the
  tree, 3,158 in shift, 570 at global route) then took the north strip to
  0.60 to 0.78.
* Global route adjustments. Global routing kept back 0.45 of M2, 0.30 of
  M3 and 0.10 of M4 to M7, so its guides filled 52% of M2, 45% of M3 and
  43% of M4 while the detailed router also needs room for the stacks and
  the cells' M2 shapes.

Changes
-------

Each change is in commit ``7518bf5`` or later, and all of them apply from
the detailed placement on, so the third layout starts from the second's
global placement.

* Padding. Every legalization keeps one site free on each side of the
  cells with M2 shapes (``flow/padding.tcl``, ``CELL_PAD_M2_SITES = 1``):
  114 masters of flops, latches, clock gates and four logic cells. Their
  area is about 2% of the core.
* Placement density. A lower target was tried and rejected: at 0.45 the
  placed wirelength nearly doubled (2.85 m against 1.50 m) and timing
  repair after placement started from -778 ps against -128 ps. The
  target stays at 0.50, and the growth after the tree is reduced instead.
* Hold margin. With 15 ps, the repair after the tree found 13,544
  endpoints to mend on the third layout's tree database, of which only
  1,535 had negative slack (815 scan inputs, 664 data inputs and 56 scan
  enables), and added 14,135 buffers. The margin is now 5 ps, and the
  timing ECO after detailed routing mends hold with extracted wires. At
  5 ps the same repair found 3,203 endpoints and added 5,345 buffers, and
  hold was then met at SS and FF with setup at -6.1 ps at SS.
* Clock balance. The ungated registers of each tree leaf move behind one
  buffer of their own, which stands for the clock gates' delay, and the
  SRAMs hang one level lower with them (``delay_ungated_registers`` in
  ``scripts/flow/clock_hang.tcl``). On the second layout's placement the
  mean arrivals at SS became 437.0 ps (gated), 440.0 ps (ungated) and
  448.8 ps (SRAMs), against 439.4, 412.8 and 421.5 ps. Building the tree
  without ``-no_insertion_delay`` instead made the gated registers 26 ps
  early and spread the flops over 135 ps, because the builder counts the
  subtrees behind the gates that the flow then removes.
* Global route adjustments. Global routing keeps back 0.50 of M2, 0.40 of
  M3, 0.25 of M4, M5 and M7 and 0.10 of M6. On the second layout's tree
  database, 0.25 on M4 to M7 routed without overflow in 14 minutes 46
  seconds (usage 56% on M2, 53% on M3, 50% on M4), while 0.50 on every
  layer still had overflow after 15 of 30 extra rounds and 110 minutes,
  when it was stopped. On the third layout, 0.25 on M6 also routed
  without overflow, but the clock trunks to the east, which cross the
  bank band on M6 between the macro grid's straps, came out long: skew
  at SS rose from 56.4 ps after the tree to 141.6 ps, the east port
  registers were clocked 82 ps after the west ones (17 ps on the second
  layout), and setup fell to -348.5 ps against -121.6 ps on the second
  layout. M6 went back to 0.10. With that, the third layout routed
  globally without overflow in 8 minutes, setup read -138.5 ps at SS
  before the repair at global route, and skew 108.6 ps at SS (86.7 at
  FF). Keeping only a tenth of M4 to M7 back (0.50 and 0.40 on M2 and
  M3) read 87.2 ps of skew on the same tree, with the latest flops at the
  bank registers inside the band and the port registers within 34.7 ps
  of their mean, so the clock wires pay for every track kept back on the
  upper layers.

The grid is left as it is: its stacks are the platform's own, and the
drop already uses most of its limit.
