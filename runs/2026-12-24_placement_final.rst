Third placement: the version that lands
=======================================

Run: ``make synth floorplan place`` at commit ``ef1f35b`` (the shortened
lookup, pacer, configuration read, pairer clear and context paths, with
the write queue's previous pick), eight threads, then ``make bumps``,
``make check-floorplan``, ``make placement-image`` and ``signoff run
--early`` on ``3_3_place_gp.odb``. Timing was read as for the first
placement.

Synthesis gave 170,700 cells (34,798 um2 with macros), and the die came
out at 353.2 x 235.4 um. Global placement took 17.7 minutes. The floorplan
check passes all 21 items, among them::

    PASS  utilization                        47.73% against 48% +/- 1
    PASS  SLVT share of cells                31663 of 180859 cells, 17.5% against 28%
    PASS  band centred on a bump row         band middle at y = 117.600 um, 0.120 um from a bump row
    PASS  scan chains                        16 chains of 1529 to 1530 cells hold all 24469 scan flops
    PASS  bump feed points current           qufu_fxrx.bumps.toml matches the grid

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - First placement (``957f5b8``)
     - Second (``065bbeb``)
     - This run (``ef1f35b``)
   * - ``u_write_queue``
     - -353 ps, 9,743
     - -428 ps, 8,901
     - -280 ps, 9,546
   * - ``u_pairer``
     - -212 ps, 2,340
     - -187 ps, 2,317
     - -171 ps, 2,325
   * - ``u_read_arbiter``
     - -152 ps, 336
     - -187 ps, 350
     - -238 ps, 345
   * - ``u_client_context``
     - -126 ps, 196
     - -71 ps, 155
     - -87 ps, 116
   * - ``u_lane_input``, ``u_pacer``, ``u_config``
     - -331, -216, -185 ps
     - met
     - met
   * - Whole design
     - WNS -353 ps, TNS -1,720 ns
     - WNS -428 ps, TNS -1,920 ns
     - WNS -280 ps, TNS -1,321 ns

Each cell gives the worst slack and the failing endpoints. Placement
moves the arbiter's and the context's paths by several tens of
picoseconds from run to run with no change in their RTL, so their
figures are noise within that range. The write queue and the pairer hold
most of the failing endpoints and stay the first work of the next pass.
The target of this stage, WNS no worse than -40 ps, is missed.
