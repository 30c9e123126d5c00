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
--only power,ir -j 1``, 42 minutes): 197.75 mW under the virus at SS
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
