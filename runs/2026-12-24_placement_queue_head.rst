Second placement: write queue with heads found a cycle ahead
============================================================

Run: ``make synth floorplan place`` at commit ``065bbeb``, which carries
the shortened lookup, pacer, configuration read, pairer clear and
context paths, and a write queue that finds each bank's head a cycle
ahead. Timing was read as for the first placement.

Unit-level synthesis had shown the queue's worst arrival falling from 760
to 670 ps. After placement it was the other way round:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Unit
     - First placement (``957f5b8``)
     - This run (``065bbeb``)
   * - ``u_write_queue``
     - -353 ps, 9,743 endpoints
     - -428 ps, 8,901 endpoints
   * - ``u_pairer``
     - -212 ps, 2,340 endpoints
     - -187 ps, 2,317 endpoints
   * - ``u_read_arbiter``
     - -152 ps, 336 endpoints
     - -187 ps, 350 endpoints
   * - ``u_client_context``
     - -126 ps, 196 endpoints
     - -71 ps, 155 endpoints
   * - ``u_lane_input``, ``u_pacer``, ``u_config``
     - -331, -216, -185 ps
     - met
   * - Whole design
     - WNS -353 ps, TNS -1,720 ns
     - WNS -428 ps, TNS -1,920 ns

The new worst path starts at a context's epoch register, crosses to the
write queue over a long wire (148 ps on one gate), and runs through the
new older-entry flags::

    u_client_context/g_client[11].epoch_q[1] -> place71058 (BUFx6f) -> place71057 (BUFx10)
      -> u_write_queue/_095572_ (XNOR2, 147.6 ps) -> ... 17 cells ... -> entry_older_any[33]
    slack -427.9 (VIOLATED)

The shorter paths of the other units held up after placement: the lane
input, pacer and configuration read no longer fail, and the context
gained 55 ps. The queue change was taken back (commit after ``8c979d5``),
and the queue keeps its previous pick until it is restructured. The
epoch compare must not sit at the start of a deep queue path: the next
version registers the epochs at the queue's inputs.
