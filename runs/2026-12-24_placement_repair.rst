Placement with timing repair
============================

The third placement (commit ``ef1f35b``, global placement only) was carried
through the flow's resize, detailed placement and post-placement timing repair
steps (ORFS 3_4, 3_5 and 3_6) at 8 threads, with the func constraints at SS and
FF. Clocks are still ideal and parasitics come from placement.

Repair reached -77 ps and then stopped with RSZ-0062 ("Unable to repair all
setup violations"). Most of the gain came from Vt swaps:

::

       Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   | Viol
         0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -277.572 | 12291
      final |      10 |    5646 |       67 |     11 | 116 | +0.1% |  -77.004 | 11015
    [INFO RSZ-0051] Resized 5646 instances: 1133 up, 0 up match, 0 down, 4513 VT
    [INFO RSZ-0032] Inserted 673 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair
   * - WNS at SS (ps)
     - -280
     - -84 (worst unit, read afresh)
   * - TNS at SS (ns)
     - -1,321
     - -424
   * - Cells (without taps and macros)
     - 180,859
     - 181,607
   * - SLVT share
     - 17.5%
     - 19.7%
   * - Worst hold (ps)
     - -
     - +0.16

Worst slack by unit after repair, from a fresh timing session on the repaired
database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
     - Worst path
   * - pairer
     - 1,964
     - -83.6
     - ``u_lane_input/w1_client`` to ``w2a_client_delete``
   * - write queue
     - 8,799
     - -81.1
     - ``stored_bank`` to ``write_mask``
   * - read arbiter
     - 286
     - -79.4
     - client context ``state_q`` to ``candidate_bank_q``
   * - client context
     - 128
     - -73.9
     - write queue ``mark_valid`` to ``readable_q``

The repair step took 57 minutes (peak 2.5 GB), so it is kept out of CI, which
stops at global placement. The remaining paths are logic depth in the four
units above, each crossing a unit boundary at its start, so they are fixed in
the RTL. Not checked here: the clock tree, routing and the other modes.
