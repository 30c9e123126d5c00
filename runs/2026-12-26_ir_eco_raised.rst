IR hot-spot ECO on the raised-stack layout
==========================================

The hot regions come from the sign-off ``power`` and ``ir`` run on the
raised-stack layout's route without the timing ECO (build
``qufu_fxrx_rtl3``, commit ``e44a692``; runs/2026-12-26_converged_route.rst,
"Sign-off parts on the raised-stack layout"). ``make ir-map`` on that
run's ``ir`` folder wrote runs/ir_virus_raised_regions.tsv and the maps
runs/ir_virus_raised_VDD.png and runs/ir_virus_raised_VSS.png. A region
is hot when its worst drop is over 1.92% of the supply, 80% of the limit
of 2.4%:

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Rail
     - Region (um)
     - Drop (%)
     - Where
   * - VDD
     - 100 to 120, 140 to 160
     - 2.29 (14.4 mV)
     - top mouth of the channel of bank 1, at ``clock_sram_buffer_1``
   * - VDD
     - 60 to 80, 80 to 100
     - 2.04
     - lower half of the channel of bank 0
   * - VDD
     - 160 to 180, 120 to 140
     - 1.94
     - channel of bank 3
   * - VSS
     - 60 to 80, 80 to 100
     - 2.10 (13.2 mV)
     - lower half of the channel of bank 0
   * - VSS
     - 100 to 120, 140 to 160
     - 2.04
     - top mouth of the channel of bank 1

Against the second layout (runs/2026-12-25_ir_eco_trial.rst) the hot
regions moved: the bank 0 channel is now hot at its lower half rather
than at the top, and VDD is the worse rail. The raised upper macros and
the balanced clock tree changed where the channel cells sit; the grid
itself is the same. The table of the second layout no longer names the
hot regions, so the ECO's default table is now this one (``eco/eco.mk``).

Straps on the pre-ECO database
------------------------------

``make ir-eco-straps`` with this table, on the final database without the
timing ECO (``qufu_fxrx_rtl3``, ``6_final.odb``), picked the channels of
banks 0, 1 and 3 (x = 77.2 to 87.2, 95.56 to 105.56 and 159.36 to 169.36
um) over the rows 75 to 105, 135 to 160.5 and 115 to 145 um, and laid:

- M5 pairs at x = 80.712 (bank 0), 96.912 and 102.288 (bank 1), 161.712
  and 167.088 um (bank 3), each with a stack to every rail;
- M7 pairs at x = 81.176 and 83.864 (bank 0), 97.4 and 102.776 (bank 1)
  and 162.2 um (bank 3), joined to the M6 stubs and the M8 bump straps;
- 14,180 shapes and 1,699 vias in all, every crossing with a via.

They cut 505 signal nets, 27 of them clock nets; the first cut of each
lies on M3 for 227, M4 118, M6 88, M5 59 and M7 13. The cut nets were
freed and not routed again in this trial: ``signoff run --only power,ir``
of the ECO's configuration (``signoff/qufu_fxrx_eco.toml``, 2 jobs, 32
minutes), pointed at the strapped database, reads:

.. list-table::
   :header-rows: 1
   :widths: 14 40 40

   * - Rail
     - Before (sign-off ``ir``, no straps)
     - With the straps
   * - VDD
     - 2.29%, 14.4 mV at ``clock_sram_buffer_1`` (104.0, 158.0 um)
     - 1.87%, 11.8 mV at ``clkbuf_leaf_211_core_clk`` (11.7, 68.9 um),
       the west edge, which had 1.87% before too
   * - VSS
     - 2.10%, 13.2 mV at (78.5, 94.5 um)
     - 1.82%, 11.5 mV at ``clock_sram_buffer_12`` (225.5, 114.5 um),
       the channel of bank 5, 1.82% before too

``make ir-map`` on the trial's ``ir`` folder lists no region over 1.92%
on either rail. Power under the virus is 197.4 mW (197.7 mW before; the
freed nets carry no wire load). The hot regions of the table all fall
under 1.80%; the worst regions left are those that were below the bound
and had no strap.

Not run
-------

- The ECO on the closed database (after the timing ECO), with the cut
  nets routed again, and its sign-off run with the slack, skew, router,
  DRC and LVS goals. The figures above are the trial's only.
