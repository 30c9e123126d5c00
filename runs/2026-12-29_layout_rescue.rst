Layout of the rescue RTL
========================

This record covers the layout of the RTL of ``2ac69d6``, whose read
arbiter rescues a client at the start of a burst of pace
(runs/2026-12-28_read_burst_rescue.rst). The machine was new, so every
stage was built again from an empty build folder: synthesis, floorplan,
placement with the read control region, and placement repair, each in a
clone of its commit with ``make place-repair FLOW_THREADS=7``, two clones
side by side.

Placement
---------

Synthesis gives 161,058 cells (34,520 um2) in 7 minutes 46 seconds, and
the floorplan is the same as for ``0f53ff9`` (die 349.11 x 232.74 um,
48% utilization). Both RTLs of the rescue path were placed again. Their
figures equal those of the earlier machine to the last digit, at 7
threads in place of 8.

.. list-table::
   :header-rows: 1

   * - RTL
     - Repair start, SS, placement parasitics
     - After setup repair
     - Hold buffers
   * - ``637bf70``
     - -147.0 ps at 460 endpoints (``u_write_queue/entry_current``)
     - -2.0 ps at 4 endpoints (``u_pairer/w2a_delete``), earlier machine
     - 621
   * - ``2ac69d6``
     - -334.7 ps at 1,044 endpoints (``u_read_arbiter/rescue_client_q``)
     - -17.9 ps at 3 endpoints (EnTNS -20.6 ps, ``u_config/calendar_word``)
     - 644

The worst path of ``2ac69d6`` before repair runs from the pacer's
``pace_add`` through the start test and the prefix of the start case to
``rescue``, which a placement buffer then carries to all 16 bits of
``rescue_client_q`` (a net of fanout 16 with 43 ps of wire). Repair
takes it out of the worst paths, and the read arbiter holds none of the
three misses left. The layout goes on with ``2ac69d6``, the RTL on which
the tests ran, since the two differ by 16 ps at 3 endpoints after repair
and the clock tree repairs again.

Clock tree
----------

``make cts FLOW_THREADS=13`` from that placement, at SS and FF with
placement parasitics (log ``cts.log`` of the clone):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Setup at FF
     - Hold at SS and FF
   * - Tree built, before repair
     - -618.9 ps, TNS -569.8 ns
     - -329.0 ps
     - -77.4 and -55.2 ps
   * - After setup repair (start -124.7 ps, after ``repair_design``)
     - -37.2 ps, TNS -2.3 ns, 268 endpoints
     - met
     - -65.6 and -55.3 ps
   * - After hold repair (4,676 buffers)
     - -37.2 ps, TNS -2.3 ns
     - met
     - met
   * - Shift mode, after its hold repair (851 buffers, from -150.5 ps)
     - met
     - met
     - met

The worst endpoint after setup repair is R1b's pointer
``u_read_arbiter/behind_mask_q[10]``. The tree's skew over the 26,495
flops is 87.3 ps at SS and 60.3 ps at FF on placement parasitics, and the
port registers lie 23.8 ps below and 29.6 ps above their mean at SS.
The clock balance after global routing acts on both.

Global route
------------

``make grt FLOW_THREADS=13`` from the clock tree. The router needed 23 of
its 30 extra iterations to clear the overflow (601, 111 and then 26
overflowing edges in the reports after 5, 10 and 15 iterations, then 0).
The overflow of the early iterations lay at the south edge of the bank
band, at x = 203 to 235 um and y = 73 to 75 um, on the banks' read data
and the read arbiter's nets, and at y = 108 um in the channel of bank 1.
Global routing took 37 minutes, and the repair session routes every net
again before it repairs.

.. list-table::
   :header-rows: 1

   * - Step, SS, global-route parasitics
     - Setup
     - Hold at SS and FF
     - Skew of the flops at SS
   * - Global route
     - -420.4 ps, TNS -261.4 ns
     - -146.0 and -162.2 ps
     - 255.4 ps
   * - After two rounds of clock balance
     - -420.4 ps, TNS -257.9 ns
     - -12.6 and -19.0 ps
     - 83.5 ps
   * - Repair session, after the second full route
     - -338.4 ps, TNS -246.0 ns
     - -94.5 and -102.1 ps
     - 
   * - After its slew repair (497 buffers on 332 nets)
     - -270.3 ps at 3,397 endpoints, TNS -187.0 ns
     - 
     - 
   * - After its setup and hold repair
     - -218.2 ps, TNS -46.7 ns
     - -17.8 and -68.5 ps
     - 151.7 ps

The clock tree's repair had ended at -37.2 ps on placement parasitics,
and the earlier layouts without the read control region read -177.1 ps
at this point. So the region, judged here at global route for the first
time, costs far more than its placement figures showed. The worst paths
(``placement_density_rescue.png`` shows the placement, with the read
control region packed south of the band and the south-east corner
nearly empty):

* R2's grants (``grant_row``, ``granted_read_hot_q``, ``last_end_bank_q``,
  -340 to -359 ps) start at ``u_write_queue/write_mask``, placed at x =
  322 um on the east side of the band. One wire takes its value about
  95 um west to the read arbiter (54.6 fF, 247 ps), and the launch clock
  arrives 99 ps after the capture clock at R2.
* BIST compare (``g_bank[3].u_bank/bist_fail``, -225 ps): the macro's
  read data drive 78.4 fF to an OR tree in the channel at x = 228 um, 388
  ps on one wire, and the flop sits 60 um further east.
* ``u_pairer/w2_valid_inverted`` (-420 ps): a placement buffer drives
  65 fF of wire (236 ps) to the flop, the same net whose slew missed on
  the closed database of the previous RTL.

The setup repair on the worst 10% of the failing endpoints stayed at
-196.3 ps from about iteration 900 to its end at iteration 3,054. The
session then reported, on global-route parasitics:

.. code-block:: text

   == global route, after repair
   cells 186168 (buffers 37154)
   slow  setup WNS   -218.2 ps  TNS      -46.7 ns   hold WNS   -17.8 ps  TNS     -0.2 ns
   fast  setup WNS    -72.6 ps  TNS       -0.1 ns   hold WNS   -68.5 ps  TNS     -2.0 ns
   slow  core_clk flops 26495: latency 421.6 to 573.3 ps, mean 452.4, skew 151.7 ps

The skew of 151.7 ps is that of the tree after the repair session's
second full route, against 83.5 ps after the balance, so the balance does
not hold once every net is routed again. Detailed routing was not
started, since timing at global route is far from met and the RTL must
change again for the read side (run record of the burst client on every
client). The next layout
needs a copy of ``write_mask`` for R2 beside the read arbiter, or the
write queue's mask registers held near the band's centre, a lower
density in the read control region, and the BIST compare placed with its
bank's read data.
