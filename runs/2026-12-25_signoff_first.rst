First sign-off run on a routed layout
=====================================

The layout is the second tree after the first pass of detailed routing
only (runs/2026-12-25_detailed_route.rst), with its 196,094 router
violations, taken through ``make final`` and ``make gds`` at commit
``8dd385c``. Its netlist is that of commit ``8a61f02``. The whole of
``signoff run signoff/qufu_fxrx.toml`` ran in two parts with
``--record``: the RTL checks (``--only lock,design,bench,coverage,mutants``,
8 jobs, 13 minutes) and every other check (10 jobs). The second part had
given a verdict on every check but routing and clocks after 95 minutes,
and was still auditing the shift mode's endpoints one at a time when the
session had to land, so those two checks have no result, its report.json
was not written and its figures are not in runs/signoff.csv. The figures
below are the lines that it printed.

Flow view of the layout
-----------------------

The final report, with the extracted SPEF read into each corner::

    slow  setup WNS   -136.0 ps  TNS      -35.7 ns   hold WNS   -35.2 ps  TNS     -0.2 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS   -31.3 ps  TNS     -0.9 ns
    slow  core_clk flops 26186: latency 383.2 to 481.1 ps, mean 430.7, skew 97.8 ps
    slow    port registers: 20.4 ps below and 23.7 ps above their mean of 420.5 ps
    fast  core_clk flops 26186: latency 232.0 to 301.6 ps, mean 263.0, skew 69.5 ps
    fast    port registers: 17.2 ps below and 22.6 ps above their mean of 260.1 ps

``make clock-skew SKEW_STAGE=6_final`` fails at SS (97.8 ps against 80)
and passes at FF; the port registers pass at both corners.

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
     - bench 16 of 16 in 42 s; one mutant survives (an inverted clock at a
       clock gate)
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist, memory BIST
       included
   * - equiv, rtl, structure, macros, placement, grid, antenna
     - pass
     - equivalence with scan_en and test_mode at 0
   * - power
     - pass
     - 160.6 mW on the virus workload at SS, summed from power/instances.tsv
       (internal 107.7, switching 46.9, leakage 6.0; SRAMs 51.9)
   * - sdc, constrained, exceptions
     - pass
     - 192,360 timed endpoints, 11 exceptions
   * - size
     - fail
     - 154,210 cells against 150,000 (netlist of ``8a61f02``)
   * - crossings
     - fail
     - scan chains 7 and 12 end on ring stop flops; this placement
       predates commit ``0032b6f``
   * - slack
     - fail
     - setup -136.0 ps at SS in func and bist (SRAM read data to the BIST
       compare flops, 1,422 endpoints); hold -50.4 ps in func, -198.5 ps
       in shift at SS; removal -190.0 ps of ring_rst_n in shift
   * - electrical
     - fail
     - slew up to 2.79 ns on 2,343 to 2,896 pins, worst at clock gate SE
       pins on scan_en, which has no buffer tree; 18 scan ports without
       a buffer
   * - ir
     - fail
     - VDD 2.56% (16.1 mV) against 2.4%, VSS passes at 2.32%
   * - drc, lvs
     - fail
     - the unrepaired route: 20 DRC rules beyond a stock block's, 2,925
       shorts in LVS; the routing check had not finished
   * - routing, clocks
     - no result
     - not finished when the session landed; the flow's extracted view
       above gives the clock figures

Drop under the virus
--------------------

``scripts/flow/ir_map.py`` draws the worst drop in 1 um bins on the M1
rails from sign-off's node voltages (runs/ir_virus_first_pass_VDD.png
and _VSS.png) and lists the worst 20 um regions
(runs/ir_virus_first_pass_regions.tsv)::

    rail  region x (um)  region y (um)  worst drop (mV)  % of supply
    VDD   120 to 140     160 to 180     16.12            2.56
    VDD   100 to 120     160 to 180     15.23            2.42
    VDD   140 to 160     160 to 180     14.78            2.35
    VSS   140 to 160     100 to 120     14.62            2.32
    VSS   200 to 220     100 to 120     14.29            2.27

The drop is least at the bumps, 50 um apart, and most in the bank band:
in the channels between the macros and in the rows just above the band
(y 158 to 180 um). The channels hold each bank's access logic, which
switches every cycle under the virus, and the macros block the lower
straps beside them. This reading of the map has not been checked
against the grid's currents (ir/VDD.current.csv). Denser straps in the
channels and above the band are the first remedies to try; the static
drop is linear in current, so 2.56% has to fall by about a sixteenth to
pass.

Not run or not judged
---------------------

- The route was not repaired, so routing, DRC, LVS and part of the
  timing reflect the first pass, not the design.
- No timing repair ran after global route, and none after detailed
  route.
- The power and drop figures rest on the SRAMs' Liberty and
  ``macro_mw``, and are estimates for that reason.
