IR hot-spot ECO, trial on the second layout
===========================================

The virus map of the second sign-off run (commit ``9916ac9``) has seven
hot regions, 20 um regions whose static drop is over 1.92% of the supply,
which is 80% of the limit of 2.4%. All of them lie in the channels of
banks 0, 1 and 3, most of them at the channel mouths on the top edge of
the band. VSS reaches 2.33% and VDD 2.04%, both at
``clock_sram_buffer_1`` (104.1, 157.7 um).

``make ir-eco`` runs ``eco/ir_eco.tcl`` on a copy of the closed
database. The script adds the straps, lists the signal nets that they cut
and frees them. The flow's route ECO step routes them again and fails on
any violation, and ``eco/ir_eco_finish.tcl`` checks that step's count and
that every cut net has a wire before it writes the database for the gds
step. The second layout's route is the unrepaired first pass, so only
``make ir-eco-straps`` ran there. The gds step streamed the strapped
database (327.5 MB in 23 s) from an earlier form of the target, which
wrote the DEF before routing. Every drop below comes from one
``signoff run --only power,ir`` of the ECO's configuration on the
strapped database.

Cause
-----

A channel's cells hang on M1 and M2 rails about 8 um long. The core grid
feeds them from one M5 pair, 3 to 5 um from the rail ends, with short M6
stubs to one M7 pair, so the current of a whole channel row runs through
the rails and that single pair before it reaches the mesh above. The routed wiring takes this share of each
layer's tracks in the channels:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Channel
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - bank 0 (77.2 to 87.2 um)
     - 14%
     - 40%
     - 17%
     - 35%
     - 12%
     - 2%
   * - bank 1 (95.6 to 105.6 um)
     - 12%
     - 33%
     - 11%
     - 27%
     - 18%
     - 1%
   * - bank 2 (141.0 to 151.0 um)
     - 13%
     - 31%
     - 17%
     - 33%
     - 28%
     - 14%
   * - bank 3 (159.4 to 169.4 um)
     - 13%
     - 39%
     - 16%
     - 38%
     - 27%
     - 9%

Fix
---

Every channel under a hot region gets, over the rows of its hot regions
and 5 um around them, M5 pairs on both sides of the core pair, 2.7 um
apart as in the macro grid, with a stack down to every rail. The M6 stubs
run across the channel, and M7 pairs join them to the M8 bump straps.
Every new strap has the width of the grid's own, so the grid's vias are
reused. Wider variants were laid out by the same script and counted, not
mapped: straps through the whole channels cut 1,510 to 1,753 signal nets,
M6 and M7 alone 269, and the straps kept to the hot rows 650, so the
last is the one kept.

Of the 650 cut nets 47 are clock nets, and the first cut falls on M3 for
304 of them, M4 166, M5 88, M6 84 and M7 8. The clock buffers at the
channel mouths were not moved: the straps clear the hot spots, and a move
would change the clock tree, which the ECO's sign-off keeps frozen.

Results
-------

The seven hot regions of the second sign-off run, and the worst regions
after the ECO, from ``make ir-map`` on each run's ``ir`` folder (the map
lists the eight worst regions of each rail):

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 20

   * - Rail
     - Region (um)
     - Before (%)
     - After (%)
   * - VSS
     - 100 to 120, 140 to 160
     - 2.33
     - under 1.58
   * - VSS
     - 60 to 80, 140 to 160
     - 2.12
     - under 1.58
   * - VSS
     - 80 to 100, 140 to 160
     - 2.03
     - under 1.58
   * - VSS
     - 100 to 120, 80 to 100
     - 1.94
     - under 1.58
   * - VDD
     - 100 to 120, 140 to 160
     - 2.04
     - under 1.68
   * - VDD
     - 160 to 180, 100 to 120
     - 1.99
     - under 1.68
   * - VDD
     - 60 to 80, 140 to 160
     - 1.99
     - under 1.68
   * - VSS, worst after
     - 220 to 240, 100 to 120
     - 1.88
     - 1.88
   * - VDD, worst after
     - 60 to 80, 100 to 120
     - 1.86
     - 1.85

``signoff run --only power,ir`` of the ECO's configuration, pointed at
the strapped database (36 minutes)::

    PASS  power        4 of 4 items passed, 1675 s
    PASS  ir           2 of 2 items passed, 2118 s
    drop/VSS  1.8789 % (at most 2.4), 11.8 mV at clock_sram_buffer_12 (225.45, 115.02)
    drop/VDD  1.8532 % (at most 2.4), 11.7 mV at u_pairer/w2a_member[14]$_DFF_P_ (79.245, 104.49)
    figures: power_mw=193.11

The worst drop left is 1.88% on VSS in the channel of bank 5 (220 to 240,
100 to 120 um), which was not a hot region and did not change, and
1.85% on VDD at the west edge and in the middle of the channel of
bank 0. That is 0.04 points below the ECO's target of 1.92%. The map of
the closed database may differ, and ``ECO_REGIONS`` then gives the ECO
the table of its own run.

Toggle rates
------------

``make toggle-rates`` on the activity of the second sign-off run
(``build/signoff/l_power``) passes, and so does the check on the
activity of the power run above, with the same figures. The floor of each bus is 40% of its
bits changed a transfer, the testbench's floor for ``out_block``, at the
virus's rate of 2.5 words a cycle over seven banks each way and five
blocks a cycle over eight lanes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus (transitions a bit a cycle)
     - Mean
     - Lowest bit
     - Floor
   * - write data, each bank
     - 0.171 to 0.172
     - 0.142 to 0.145
     - 0.143
   * - read data, each bank
     - 0.473 to 0.486
     - 0.402 to 0.434
     - 0.143
   * - ``out_block`` payload
     - 0.407
     - 0.170
     - 0.250

The read data include the SRAM model's unknown output on write cycles,
which the activity counts as toggles. ``make toggle-rates-negative``
fails the check on a missing file, an unparsed line, a missing net and a
bank whose write data toggle at 0.080, as it must.

Not run or not shown
--------------------

- The cut nets were not rerouted, so no router violation count, routing
  check, DRC or LVS exists for the ECO. The route of the second layout is
  the unrepaired first pass, where the router could not finish clean.
  The finish script was seen to fail without a routed database, on a
  report of 5 violations and on 650 cut nets without wires.
- Timing after the ECO was not measured. The ECO's sign-off judges setup
  and hold in every mode and corner against the closed database.
- The slack goals of the ECO's configuration hold the second layout's
  figures until a sign-off run on the closed database gives its own.
- The frozen check did not run, because it needs the routed ECO.
- The drops rest on the SRAMs' Liberty and ``macro_mw``, and are
  estimates for that reason.
