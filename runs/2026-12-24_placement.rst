First placement at 0.8 ns
=========================

Run: ``make place`` at commit ``957f5b8`` (hierarchical synthesis, die
from the synthesis area, macro band, pins, power grid, scan swap, global
placement with timing and routability, scan stitching), eight threads.
Timing was then read from ``3_3_place_gp.odb`` with the func SDC,
``estimate_parasitics -placement`` and ideal clocks at the slow corner.

Floorplan
---------

The synthesized area (23,363 um2 of cells, 1,771 um2 of scan growth for
24,293 flops, 12,289 um2 of macros) gives a die of 356.4 x 237.6 um at
48% utilization. The flow's own check on the placed database passes all
21 items::

    PASS  utilization                        48.77% against 48% +/- 1
    PASS  SLVT share of cells                32080 of 197588 cells, 16.2% against 28%
    PASS  band centred on a bump row         band middle at y = 119.760 um, 0.960 um from a bump row
    PASS  bank channels                      7 channels of 10.00 10.00 10.00 10.00 10.00 10.00 10.00 um, each faced by its bank's two macros
    PASS  scan chains                        16 chains of 1518 to 1519 cells hold all 24303 scan flops
    PASS  no unconstrained endpoint          check_setup finds none

The picture (``runs/layout_placed.png``) shows cell density, the macro
band and the bump pads (VDD red, VSS blue). The write strip north of the
band is the densest region, as the write queue and pairers sit there.

Global placement took 19.7 minutes and ended with a weighted congestion
of 1.145 and 29% of added area (17% routability inflation, 12% timing
repair)::

    [INFO GPL-1012] Total routability artificial inflation: 4484.22 (+16.88%)
    [INFO GPL-1013] Total timing-driven delta area: 3274.91 (+12.33%)

Global routing was not run, so overflow is not known yet.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``u_write_queue``
     - 9,743
     - -353
   * - ``u_pairer``
     - 2,340
     - -212
   * - ``u_read_arbiter``
     - 336
     - -152
   * - ``u_client_context``
     - 196
     - -126
   * - ``u_lane_input``
     - 56
     - -331
   * - ``u_pacer``
     - 48
     - -216
   * - ``u_config``
     - 18
     - -185

The whole design reads WNS -353 ps and TNS -1,720 ns. The worst path is
the write queue's pick, from ``entry_picked`` through the bank heads and
the four-of-seven choice to ``write_mask`` (1,105 ps of arrival against
752 ps required), with high-fanout buffers on the picked flags. The lane
input and pacer paths run through the calendars' 80-entry lookups. The
unit-level trials had met 0.8 ns with an ideal clock and no wires, so
wire delay and fanout buffering cost 300 to 400 ps on these paths.

What follows
------------

The target of this stage (WNS no worse than -40 ps) is missed by a wide
margin. The next RTL pass must cut logic depth in the write queue's pick
(precompute each bank's head a cycle ahead) and enqueue, in the pairer's
first-half selection, and in the calendar lookups (register the looked-up
entries a cycle earlier, which the slot-drop count already allows), and
must reduce the write queue and pairer in size, which also shortens
their wires.
