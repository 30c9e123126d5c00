IR hot-spot ECO on the closed database
======================================

The closed database is the best routed one: the raised-stack layout with
the timing ECO (build ``qufu_fxrx_rtl3``, runs/2026-12-26_route_eco_closed.rst),
which misses setup by 29.95 ps at SS and the slew limit at 140 pins. The
ECO ran on a copy of its ``6_final.odb`` with ``make ir-eco
ECO_THREADS=12`` from a clone of ``bcf70bc``, in 53 min 55 s and a peak of
37.7 GB.

Hot regions
-----------

Sign-off ``power`` and ``ir`` on the closed database (``signoff run
--only power,ir -j 1`` from a clone of ``bcf70bc``, 42 minutes): 197.75 mW under the virus at SS
(SRAMs 88.3 mW), VDD 2.29% (14.4 mV at ``clock_sram_buffer_1``) and VSS
2.10% (13.2 mV at 78.5, 94.5 um). ``make ir-map`` on that run wrote
runs/ir_virus_closed_regions.tsv and the maps runs/ir_virus_closed_VDD.png
and runs/ir_virus_closed_VSS.png. Five regions are over the 1.92% bound,
the same five as before the timing ECO
(runs/2026-12-26_ir_eco_raised.rst), within 0.03 mV:

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Rail
     - Region (um)
     - Drop (%)
     - Where
   * - VDD
     - 100 to 120, 140 to 160
     - 2.29
     - top mouth of the channel of bank 1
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
     - 2.10
     - lower half of the channel of bank 0
   * - VSS
     - 100 to 120, 140 to 160
     - 2.04
     - top mouth of the channel of bank 1

The run read its regions from the table of the raised-stack route before
the timing ECO, the default at ``bcf70bc``. The closed database's own
table, the default since ``3e7e524``, selects the same five regions, so
the straps are the same.

Straps and the tracks they took
-------------------------------

The hot regions lie in the channels between the macro stacks, where the
SRAM clock buffers and the bank registers hang on rails about 8 um long
that the core grid feeds from one M5 pair. The choice of layers is that
of ``eco/ir_eco.tcl``: on the second layout, setting the resistance of
M5 and M6 to nothing took the worst VSS drop from 2.33% to 1.29%, while
M6 and M7 pairs alone in the channels took it only to 2.30%. So the ECO
adds M5 pairs beside the core pair with a stack to every rail, runs the
M6 stubs across the channel, and adds M7 pairs up to the M8 bump straps.
In the channels M7 carries 1% to 14% of its tracks in signal wiring,
against 27% to 38% on M5 and 30% to 40% on M3, so the straps stay within
the hot rows and 5 um around them, to spare M3 to M5 elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Channel
     - Rows (um)
     - M5 pairs at x (um)
     - M7 pairs at x (um)
   * - bank 0, 77.2 to 87.2 um
     - 75 to 105
     - 80.712
     - 81.176, 83.864
   * - bank 1, 95.56 to 105.56 um
     - 135 to 160.5
     - 96.912, 102.288
     - 97.4, 102.776
   * - bank 3, 159.36 to 169.36 um
     - 115 to 145
     - 161.712, 167.088
     - 162.2

In all 14,180 shapes and 1,699 vias, every crossing with a via. They cut
513 signal nets, 27 of them clock nets; the first cut of each lies on M3
for 235, M4 114, M6 91, M5 60 and M7 13 (the M3 and M4 cuts are the via
stacks down to the rails). The cut nets lost their wires, and the flow's
route step routed every net again from the global route (``ALL``):

.. list-table::
   :header-rows: 1
   :widths: 12 20

   * - Step
     - Violations after
   * - 0 (every net)
     - 66,371
   * - 1, 2
     - 1,845, 272
   * - 3 to 5
     - 32, 4, 4
   * - 6
     - 0

51.2 minutes at 12 threads, peak 36.8 GB. The finishing step found 0
router violations and all 513 cut nets routed, and wrote
``build/eco/ir_eco.odb``; ``do-gds`` streamed its GDS.

Drop before and after
---------------------

Sign-off ``ir`` of the ECO configuration (``signoff/qufu_fxrx_eco.toml``)
on ``build/eco/ir_eco.odb``, against sign-off ``ir`` on the closed
database, both at the virus power at SS. The maps and the table of the
worst regions after the ECO are runs/ir_virus_eco_VDD.png,
runs/ir_virus_eco_VSS.png and runs/ir_virus_eco_regions.tsv, written by
``make views``:

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Rail
     - Region (um)
     - Closed database
     - After the ECO
   * - VDD
     - worst anywhere
     - 2.29% (14.4 mV at ``clock_sram_buffer_1``)
     - 1.87% (11.8 mV, region 0 to 20, 60 to 80, the west edge, 1.87%
       before too)
   * - VDD
     - 100 to 120, 140 to 160
     - 2.29%
     - 1.62%
   * - VDD
     - 60 to 80, 80 to 100
     - 2.04%
     - 1.42%
   * - VDD
     - 160 to 180, 120 to 140
     - 1.94%
     - 1.53%
   * - VSS
     - worst anywhere
     - 2.10% (13.2 mV at 78.5, 94.5 um)
     - 1.82% (11.5 mV, region 220 to 240, 100 to 120, the channel of
       bank 5, 1.82% before too)
   * - VSS
     - 60 to 80, 80 to 100
     - 2.10%
     - 1.41%
   * - VSS
     - 100 to 120, 140 to 160
     - 2.04%
     - 1.36%

No region of either rail is over 1.92% after the ECO, so the goal
``ir_drop_pct`` of at most 1.92 holds (1.87). The worst regions left had
no strap and were under the bound before. The figures per region were
read from sign-off's voltage files of each run, in the same 20 um bins
as the maps.

The SRAM power in the drop analysis is Liberty's figure plus the
specification's per-macro figure (4.0 mW per 256x128 and 1.5 mW per
256x32, each accessed every cycle), so the drop near the banks is an
estimate, and on the pessimistic side.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/qufu_fxrx_eco.toml --only
lock,frozen,power,ir,slack,electrical,parasitics,corners,routing,antenna,placement,grid,macros,structure,equiv,gatesim,drc,lvs,goals
-j 4`` from a clone of ``3e7e524``, in 102 minutes beside the views and a
CI run, ends SIGNOFF FAIL: 14 checks pass, antenna has nothing to judge,
and structure, slack, electrical and goals fail.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Closed database
     - After the ECO
   * - setup at SS, func and bist
     - -29.95 ps, 252 endpoints, TNS -2.405 ns
     - -31.07 ps, 268 endpoints, TNS -2.541 ns
   * - setup in shift, SS
     - 1,585.2 ps
     - 1,580.6 ps
   * - hold at SS, TT, FF
     - 15.1, 9.8, 2.72 ps
     - 14.2, 9.1, 2.70 ps
   * - slew over 320 ps, SS, TT, FF
     - 140, 93, 112 pins
     - 128, 73, 96 pins (worst 399.7 ps)
   * - skew, SS and FF (own script)
     - 60.4, 48.0 ps
     - 60.5, 47.5 ps (``make eco-skew``, on the views' SS extraction)
   * - port registers from their mean
     - 21.8, 19.8 ps
     - 21.7, 19.7 ps
   * - router violations
     - 0
     - 0; sign-off routing passes (0 opens, shorts or rule violations)
   * - DRC, LVS
     - not run on this database
     - pass (drc on the deck's windows, 258 rules; lvs 7 of 7)
   * - power under the virus at SS
     - 197.75 mW
     - 197.76 mW

``frozen`` passes 10 of 10 items: ports, pins, outline, netlist, logic,
clock tree, placement and the base layers are as in the closed database,
and M9 keeps every shape. Gatesim passes 24 of 24 items, so memory BIST
passes in the gate-level simulation of the final netlist after the ECO.

The ECO misses its own goal of losing no timing, by 1.1 ps of setup at
SS in func and bist, 4.5 to 4.6 ps of setup in shift (with 1.58 ns to
spare) and up to 0.9 ps of hold. The straps cut 513 nets, but the route
step routes every net again from the global route, so every wire of
the block changed, not only those of the cut nets. That is the likely
cause of the small losses; which wires cost them was not traced. An incremental
route of the cut nets alone (``ECO_ROUTE_MODE=INCR``) would keep the
other wires, but it met DRT-1231 on untouched flops on the fourth
layout, and was not tried here. The two throughput goals of the
configuration had no figure, since the bench was left out of this run.
Structure fails on the closed database's unconnected buffer, which a
metal-only ECO keeps.

Not run
-------

- The ECO configuration's design, bench, coverage, mutants, size, rtl,
  crossings, clocks, sdc, constrained and exceptions checks. The
  constraints, the netlist and the RTL are those of the closed database,
  whose own runs of these passed (crossings and size on the closed
  database; the others on the layout before the timing ECO or on the
  RTL).
- A whole ``make signoff`` from a clean checkout.
