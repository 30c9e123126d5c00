Sign-off run on the second layout
=================================

The layout is the frozen RTL (commit ``982d0c6``) after the first pass
of detailed routing only, with its 188,704 router violations, taken
through ``make final`` and ``make gds`` at commit ``9916ac9``
(runs/2026-12-25_second_layout.rst). The whole of ``signoff run
signoff/qufu_fxrx.toml`` ran in five parts with ``--record``, each with
its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Checks
     - Jobs
     - Time
   * - lock, design, bench, coverage, mutants
     - 4
     - 12.6 minutes
   * - slack, clocks, electrical, parasitics, corners, sdc, constrained,
       exceptions
     - 4
     - 144 minutes, most of it in sign-off's per-endpoint audit of
       each mode (32 minutes a mode)
   * - drc, lvs
     - 3
     - 35 minutes
   * - power, ir
     - 2
     - 26 minutes
   * - gatesim, size, equiv, rtl, structure, crossings, routing, antenna,
       placement, macros, grid
     - 3
     - 61 minutes

The last four ran side by side on the routed database. The drc and lvs
part reports an error under ``record``, because neither check gives a
figure, and records nothing. The other parts wrote their figures to
runs/signoff.csv.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass
     - bench 16 of 16 (46 s of runs on a loaded machine, against 40 s);
       mutants pass with no survivor; lines and branches covered
   * - gatesim
     - pass
     - 24 of 24 items: every run on the synthesized and the final netlist,
       memory BIST included
   * - size, equiv, structure, placement, grid, macros
     - pass
     - equivalence with scan_en and test_mode at 0
   * - crossings
     - pass
     - no chain ends on a ring stop flop (commit ``0032b6f``); its only
       failure was the stale pending row, now removed
   * - power
     - pass
     - 193.1 mW on the virus workload at SS: internal 105.0, switching
       43.9, leakage 5.8, SRAMs 88.5 (Liberty and ``macro_mw``)
   * - ir
     - pass
     - VDD 2.04% (12.9 mV), VSS 2.33% (14.7 mV) against 2.4%, both at
       ``clock_sram_buffer_1`` (104.1, 157.7 um), at the top edge of the
       bank band; its only failure was the stale pending row, now removed
   * - slack
     - fail
     - setup -42.3 ps at SS in func and bist
       (``u_pairer/g_held[4].stored_payload[14]`` to
       ``u_pairer/w2a_delete[7]``, 234 of 58,236 endpoints, TNS -2.74 ns);
       hold, recovery and removal met in every mode and corner, shift
       included (64 of 66 items pass)
   * - electrical
     - fail
     - slew up to 0.78 ns at SS on 769 pins (521 at TT, 553 at FF), at the
       SE pins of the calendar's clock gates on one scan_en buffer; every
       scan and test port has its buffer
   * - parasitics, corners
     - pass
     - one set of RC rules for the slow and the fast corner
   * - drc
     - fail
     - 21 rules in the 168 of 840 windows that the deck drew, all of them
       signal wiring of the first pass (M4 may not bend 8,481, M4 vertical
       spacing 6,800, V3 corner spacing 880, M5 may not bend 909); no M8
       or M9 rule fails on the 2.0 um straps
   * - lvs
     - fail
     - 2,830 shorts between nets, VDD to VSS among them
   * - clocks
     - pass
     - a built tree to 26,493 clock pins; clock pin slew 29.7 ps at TT
       (limit 60); port registers of core_clk within 27.6 ps of their mean
       at SS (limit 40 ps, 5% of the period) and 18.0 ps at FF; its only
       failure was the stale pending row, now removed
   * - sdc, constrained, exceptions
     - pass
     - 206,958 timed endpoints, 11 exceptions covering 684 endpoints
   * - rtl
     - pass
     - 6 of 6 items
   * - routing
     - fail
     - 37 of 41 items, all of them the router's own rules on the first
       pass (21,108 shorts, M2 end-of-line keep-out 31,002, M3 spacing
       18,884, M4 shorts 16,785); no open net, every wire on M2 to M7

Drop under the virus
--------------------

``make ir-map IR_FOLDER=build/signoff/l_power/ir`` gives
runs/ir_virus_second_VDD.png, _VSS.png and the worst 20 um regions
(runs/ir_virus_second_regions.tsv)::

    rail  region x (um)  region y (um)  worst drop (mV)  % of supply
    VDD   100 to 120     140 to 160     12.87            2.04
    VDD   160 to 180     100 to 120     12.54            1.99
    VSS   100 to 120     140 to 160     14.67            2.33
    VSS   60 to 80       140 to 160     13.38            2.12
    VSS   100 to 120     80 to 100      12.19            1.94

The rows above the band are no longer the worst (16.1 mV on VDD
before): the grid now reaches the first rail there. The worst points
now lie in the bank channels, where the SRAMs draw 88.5 mW, and VSS
has 0.07 points of margin left. Power fell from 199.1 to 193.1 mW on
the same terms. The first run's record gave 160.6 mW, the sum of its
power/instances.tsv, which leaves out the 38.5 mW that ``macro_mw`` adds
for the fourteen SRAMs (154.6 mW here by that sum).

Not run or not judged
---------------------

- The route was not repaired, so routing, DRC, LVS and part of the
  timing reflect the first pass, not the design.
- No timing repair ran after detailed routing.
- The deck drew 168 of the die's 840 windows.
- The power and drop figures rest on the SRAMs' Liberty and
  ``macro_mw``, and are estimates for that reason.
