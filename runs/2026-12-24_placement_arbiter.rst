Placement with the four-stage read arbiter
==========================================

After the RTL timing pass the read arbiter was the one unit beyond -40 ps
(-90.6 ps, from the client context's ``readable_q`` to
``candidate_bank_q``). Its first stage read the contexts, subtracted the
grants in flight, counted each client's words and picked four clients in
one cycle. The new arbiter splits that work into R1a (flags for every grant
count), R1b (pick from the registered flags), R1c (counts from the
contexts of its own cycle) and R2 (grants), as the specification's section
on the read arbiter describes. The rescue now skips a client that was
granted in either of the two previous cycles, and ``read_reserve`` is
registered twice so that the write queue sees it in the right SRAM cycle.

The whole design was synthesized, placed and repaired at 8 threads
(ORFS 3_1 to 3_6, SS, ideal clock, placement parasitics). The first
resizing now also buffers ``scan_en`` (1,260 buffers in 5 nets), which
the functional constraints hold constant and the repair left as one net
of 24,800 pins before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``02a3f49``, after repair
     - Four-stage arbiter, global placement
     - Four-stage arbiter, after repair
   * - Cells at synthesis
     - 165,902
     - 174,267
     - 174,267
   * - Logic cells (buffers and ties aside)
     - 146,534
     - 154,210
     - 154,210
   * - WNS (ps)
     - -87.7
     - -84.9
     - -3.7
   * - TNS (ns)
     - -4.27
     - -11.5
     - -0.004
   * - Failing endpoints
     - 108
     - 412
     - 34
   * - Hold WNS, slow and fast (ps)
     - +0.05
     - -9.3 (fast)
     - met
   * - SLVT share
     - 19.6%
     - 18.4%
     - 18.4% of 176,262 cells

::

       0* | ... |  -87.520 |   -15144.7 |   -11230.2 |    410 | u_write_queue/entry_current\[42\]$_DFF_P_/D
    final | ... |    0.008 |   -10000.0 |        0.0 |      0 | u_pairer/w2_bank\[10\]$_DFF_P_/D
    final |       0 |     588 |            0 |    +0.2% |   0.083 |   0.000 | g_bank[5].u_bank/u_payload/u_macro/wd_in[2]

The repair's own last figure is +0.008 ps. Timed again from the saved
database with placement parasitics, 34 endpoints miss by up to 3.7 ps:
read arbiter -3.7 ps (8 endpoints), pairer -3.7 ps (10), lane input
-3.6 ps (4), write queue -1.9 ps (2), client context -1.9 ps (9), config
-0.3 ps (1). The repair step took 9 minutes, against 60 before.

Cells by unit at synthesis: write queue 44,883, pairer 44,871, client
context 24,281, read arbiter 18,495 (was 10.0k), calendar 10,267, config
7,530, read crossbar 4,781. The arbiter's growth puts the design 2.8% over
the size ceiling (154,210 logic cells against 150,000), which stays open.

The die grew with the cell count to 353.16 x 235.44 um. The floorplan
check passes 21 of 21 after the bump feed points were written again
(47.36% utilization, 16 chains of 1,643 to 1,644 flops), and
``signoff run --early`` on the global placement passes lock, placement,
exceptions, constrained and sdc. The bench passes 16 of 16 items.

Not run on this netlist: the clock tree, routing and the other modes.
Note that the ideal clock hides the clock gates' enable paths, which lose
the gated subtree's insertion delay once the tree is built.
