Slew repair in the timing ECO
=============================

The closed database, the raised-stack route with the timing ECO
(runs/2026-12-26_route_eco_closed.rst, build ``qufu_fxrx_rtl3``), fails
sign-off electrical with slew over Liberty's 320 ps at 140 pins at SS,
93 at TT and 112 at FF, and structure on one cell that the ECO's stopped
setup repair left unconnected. This record is about the ECO's
``repair_design``: why it leaves those pins, two changes to it and one
to the setup repair after it, each run on the saved route before the ECO
(``5_route_pre_eco.odb``) with the saved clock session reused, func and
shift sessions and the route step at 12 threads, and ``make final`` and
``make gds`` at 12 threads, on the 15-core, 47 GB machine.

Why the repair leaves slew misses
---------------------------------

A probe session on the closed database (its own script, not committed;
``5_4_route_eco.odb`` with the final SPEF read into each corner, and
then with the placement estimate instead, ``scan_en`` and ``test_mode``
free) counted the pins over a limit set with ``set_max_transition``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Limit
     - Pins over it, extraction
     - Pins over it, placement estimate
   * - 320 ps
     - 158
     - 2
   * - 288 ps
     - 622
     - 19
   * - 256 ps
     - 1,519
     - 84
   * - 240 ps
     - 2,435
     - 167

145 of the 158 pins over 320 ps on the extraction read under 200 ps on
the estimate. 111 of them are SE pins of clock gates in the write queue
and the calendar, on the ``scan_en`` tree; the rest are inputs in the
read crossbar and the banks and two pairer flops. For five of the nets
the probe read both parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Net
     - Wire cap, extraction
     - Wire cap, estimate
     - Note
   * - ``net55898`` (``scan_en``, 84 SE pins)
     - 35.8 fF
     - 34.3 fF
     - wire delay to ``u_write_queue/g_entry[34].u_clock_gate/u_icg/SE``
       128.2 ps against 53.2 ps, slew 384.9 against 164.7 ps
   * - ``net55897`` (``scan_en``, 76 SE pins)
     - 39.1 fF
     - 35.6 fF
     - 
   * - ``u_read_crossbar/net37550`` (1 load)
     - 45.2 fF
     - 19.9 fF
     - 
   * - ``g_bank[0].u_bank/net40976`` (1 load)
     - 41.3 fF
     - 21.5 fF
     - 
   * - ``g_bank[4].u_bank/_0132_`` (2 loads)
     - 24.6 fF
     - 9.2 fF
     - 

On the ``scan_en`` trees the capacitance agrees and the resistance is
about twice the estimate; the point-to-point nets at the banks and the
crossbar carry 2.1 to 2.7 times the estimated capacitance, a route
around the macros that the Steiner estimate crosses. The ECO's
``repair_design`` finds its violations on the extraction, but builds each
repaired net on the estimate (54 buffers in 81 nets), so the nets come
back over the limit after the route.

Third attempt: a scaled estimate and a margin (``9e6f5cd``)
------------------------------------------------------------

While ``repair_design`` runs, the platform's signal wire RC is scaled by
2.5 (resistance) and 2.0 (capacitance) and the repair aims 10% under the
limit; the nets that it built are then estimated again at the platform's
RC before the setup repair (build ``qufu_fxrx_rtl3b``, from a clone of
``9e6f5cd``). Without that last step the func session ended at -39.3 ps
on its estimate (``4ca63da``, stopped after the func session).

::

    func: repair_design with the signal wire RC scaled by 2.5 and 2.0, slew margin 10%, load margin 0%
    func: 2665 nets of repair_design estimated again at the platform's RC
    func: the setup repair stopped with GRT-0703; its changes so far are kept
    func: deleted place29652 (BUFx12f_ASAP7_75t_SL), left unconnected
    func: 794 cells added, 98 resized, 7 removed, 1300 rewired
    func after    slow  setup WNS    -32.8 ps  TNS     -1.743 ns   hold WNS     0.0 ps
    route: 1 rounds in 66.4 min, 0 more nets rerouted for DRT-1231, 0 violations

``repair_design`` found 228 slew violations (81 before) and put 475
buffers into them. The setup repair again stopped with GRT-0703, and the
ECO deleted the cell that it left unconnected, the same ``place29652``
that sign-off's structure check found on the closed database. The route
of every net took 7 steps (71,754, 2,032, 306, 61, 19, 19, 0
violations), 66.4 minutes at a peak of 35.0 GB, beside a CI run in a
clean clone for its first 40 minutes. The final report, extracted::

    == final, extracted
    cells 180543 (buffers 34586)
    slow  setup WNS    -51.3 ps  TNS       -2.4 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns
    slow  core_clk flops 26374: latency 414.8 to 478.9 ps, mean 442.8, skew 64.1 ps
    slow    port registers: 16.6 ps below and 24.3 ps above their mean of 453.1 ps
    fast  core_clk flops 26374: latency 241.8 to 293.0 ps, mean 261.2, skew 51.2 ps
    fast    port registers: 14.5 ps below and 21.4 ps above their mean of 271.6 ps

Its slew report at SS in func lists 2 pins over 320 ps, against 158 on
the closed database's: the D pins of ``u_pairer/w2_valid_inverted[6]``
(429.6 ps, 399.3 before) and ``[4]`` (340.7 ps), on the long net from a
placement buffer that the repair did not rebuild. Setup fell to -51.3 ps
(TNS -2.4 ns as before) on one path: ``u_pairer/w2a_before[51]`` to
``w2_bank_inverted[19]``, where two BUFx16f that the slew repair put on
the net from ``place28629`` took 107.3 and 48.5 ps, and the next path is
at -36.0 ps. The session had estimated those nets at the platform's RC
and saw -32.8 ps. Sign-off was not run on this database; the figures
above are the flow's final report only.

Fourth attempt: near-critical nets kept as they are (``d48bfb0``)
-----------------------------------------------------------------

The same, with ``repair_design`` kept off the nets of every path whose
setup slack is under 20 ps at a corner (``ROUTE_ECO_DESIGN_KEEP_SLACK``),
set ``dont_touch`` while it runs (build ``qufu_fxrx_rtl3c``, from a clone
of ``d48bfb0``).

::

    func: repair_design keeps off 4825 nets of 876 paths under 20 ps
    func: 2535 nets of repair_design estimated again at the platform's RC
    func: the setup repair stopped with GRT-0703; its changes so far are kept
    func: deleted place29652 (BUFx12f_ASAP7_75t_SL), left unconnected
    func: 780 cells added, 100 resized, 7 removed, 1263 rewired
    func after    slow  setup WNS    -32.8 ps  TNS     -1.820 ns   hold WNS     0.0 ps
    route: 1 rounds in 66.5 min, 0 more nets rerouted for DRT-1231, 0 violations

``repair_design`` found 222 slew violations and put 462 buffers into
them. The route took 9 steps (71,533, 2,239, 336, 68, 14, 6, 6, 3, 0
violations), 66.5 minutes at a peak of 35.0 GB. The final report,
extracted::

    == final, extracted
    cells 180528 (buffers 34571)
    slow  setup WNS    -90.9 ps  TNS       -2.6 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns
    slow  core_clk flops 26374: latency 416.4 to 479.1 ps, mean 443.2, skew 62.8 ps
    slow    port registers: 15.4 ps below and 23.4 ps above their mean of 453.9 ps
    fast  core_clk flops 26374: latency 242.8 to 292.6 ps, mean 261.2, skew 49.8 ps
    fast    port registers: 14.1 ps below and 20.8 ps above their mean of 271.9 ps

Seven pins are over 320 ps at SS in func, and the worst path is the one
that the deletion of ``place29652`` leaves: ``place29653`` (BUFx6f)
drives the 231 um net to ``u_pairer/w2_valid_inverted[6]`` alone, 50.6
fF, 181 ps of wire and 541 ps of slew at the D pin, which costs -90.9 ps
on the path from ``u_client_context/g_client[8].epoch_q[0]``; the next
path is at -35.7 ps. The same net carried 399 ps on the closed database
and 430 ps in the third attempt, so the deletion that clears sign-off's
structure check leaves the electrical fault that the stopped repair
made: GRT-0703 came after the repair had moved the buffer's load onto
its input net. The near-critical nets kept the slew repair off them,
and that net with them. Sign-off was not run on this database.

Fifth attempt: the cell put back on its nets (``5c6ca0a``)
----------------------------------------------------------

After a setup repair stopped by GRT-0703, a cell left without signal
nets is now put back: its pins go back on the nets that it had before
the setup repair, and each pin that was on one of those nets and now
sits on another of them moves back (build ``qufu_fxrx_rtl3d``, from a
clone of ``5c6ca0a``, otherwise as the fourth attempt). The func
session::

    func: repair_design keeps off 4825 nets of 876 paths under 20 ps
    func: the setup repair stopped with GRT-0703; its changes so far are kept
    func: put back place29652 (BUFx12f_ASAP7_75t_SL), left unconnected: 3 pins moved back onto net29652, net29651
    func: 780 cells added, 100 resized, 6 removed, 1262 rewired
    func after    slow  setup WNS    -32.8 ps  TNS     -1.792 ns   hold WNS     0.0 ps

The three pins are the buffer's own two and the D pin of
``u_pairer/w2_valid_inverted[6]``, so the buffer drives the long net
again as before the ECO. The route of every net, run again from the
saved func and shift sessions in the next session, took 10 steps
(70,518, 1,965, 222, 32, 9, 8, 8, 5, 3, 3, 0 violations), 74.3 minutes
at a peak of 35.1 GB, beside a CI run in a clean clone for its first 48
minutes. The final report, extracted::

    == final, extracted
    cells 180529 (buffers 34572)
    slow  setup WNS    -36.3 ps  TNS       -2.2 ns   hold WNS     0.0 ps  TNS      0.0 ns
    fast  setup WNS      0.0 ps  TNS        0.0 ns   hold WNS     0.0 ps  TNS      0.0 ns
    slow  core_clk flops 26374: latency 416.7 to 477.3 ps, mean 443.1, skew 60.6 ps
    slow    port registers: 15.2 ps below and 22.5 ps above their mean of 453.3 ps
    fast  core_clk flops 26374: latency 243.2 to 291.7 ps, mean 261.2, skew 48.5 ps
    fast    port registers: 13.9 ps below and 20.1 ps above their mean of 271.5 ps

Three pins are over 320 ps at SS in func: the D pin of
``u_pairer/w2_valid_inverted[4]`` (419.8 ps), ``u_read_crossbar/wire56116/A``
(338.5 ps) and ``g_bank[6].u_bank/_0736_/Y`` (326.9 ps). The worst setup
path is ``u_client_context/g_client[11].epoch_q[1]`` to
``fill_low_q`` (-36.3 ps), where the capture clock arrives 64.7 ps
before the launch clock and a NAND3x1 drives 13.7 fF at 162 ps of slew;
the next paths are at -31.7 and -31.0 ps. Sign-off ran on this database
(runs/2026-12-27_closed_rebuilt.rst) and it became the closed database.

Where this leaves slew and structure
------------------------------------

The fifth attempt (build ``qufu_fxrx_rtl3d``) replaces
``qufu_fxrx_rtl3`` as the closed database. Sign-off on it
(runs/2026-12-27_closed_rebuilt.rst): structure passes, slew is over 320
ps at 3 pins at SS and 1 at TT and FF (worst 419.8 ps at the D of
``u_pairer/w2_valid_inverted[4]``), against 140, 93 and 112 pins on the
old closed database, and setup is -36.34 ps at SS (262 endpoints, TNS
-2.206 ns) against -29.95 ps (252 endpoints, TNS -2.405 ns). The
scaled estimate clears nearly every slew miss; the one that is left is
again a D pin of the pairer's ``w2_valid_inverted`` register. Sign-off
did not run on the third and fourth attempts.
