Placement after the timing pass on the RTL
==========================================

The write queue, the pairer and the client context were reworked for
timing (commits ``0b22d2c``, ``ec0384f`` and ``02a3f49``). Each unit was
first synthesized and timed alone at SS and 800 ps, then the whole design
was synthesized, placed and repaired with the flow's resize, detailed
placement and post-placement repair steps (ORFS 3_4 to 3_6), at 8 threads.

Changes and their effect on the unit alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Slack alone before
     - Slack alone after
   * - Write queue
     - bank position in each entry instead of the age matrix, registered
       bank heads, fill a cycle after the choice, selects in four copies
     - +3 ps
     - +300 ps
   * - Pairer
     - context inputs registered, W2a decisions registered, held half-word
       stored once
     - +140 ps
     - +207 ps
   * - Client context
     - fill split at bit 2, thresholds compared from registers, readable
       run found in place
     - +194 ps
     - +270 ps

The testbench found a fault in the readable window on the way: a
next-lap word in a column already read needed two written laps, so the
readable count could fall by more than the reads it absorbed. It was
fixed in ``4434eb6`` and a credit flood from every read column is now
part of the ``one_client`` run.

Whole design at ``02a3f49`` (die 352.4 x 234.9 um, sized for the old 6%
placement growth), SS, ideal clock, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement (``ef1f35b``), after repair
     - ``02a3f49``, global placement
     - ``02a3f49``, after repair
   * - Cells at synthesis
     - 170,700
     - 165,902
     - 165,902
   * - WNS (ps)
     - -77.0
     - -316.7
     - -87.7
   * - TNS (ns)
     - -424
     - -71.5
     - -4.27
   * - Failing endpoints
     - 11,015
     - 629
     - 108
   * - SLVT share
     - 19.7%
     - -
     - 19.6% of 168,236 cells

::

    final |  41 | 3163 | 248 | 26 | 397 | +0.1% | -87.669 | -10321.6 | -4272.2 | 108 | u_read_arbiter/candidate_bank_q[22]
    [INFO RSZ-0051] Resized 3163 instances: 974 up, 0 up match, 0 down, 2189 VT
    [INFO RSZ-0032] Inserted 665 hold buffers.

By unit after repair: read arbiter -90.6 ps (135 endpoints, client
context ``readable_q`` to ``candidate_bank_q``), client context -40.1 ps
(13, arbiter ``grant_epoch`` to ``readable_q``), pairer -4.6 ps (15),
write queue -1.0 ps (5). The repair step took 60 minutes.

The die was then sized for the growth that this placement showed (2.8%
instead of 6.4%, commit ``1a82920``): 348.3 x 232.2 um, 47.38%
utilization, floorplan check 21 of 21, SLVT 18.6% at global placement,
WNS -138.8 ps and TNS -27.5 ns before repair, and ``signoff run --early``
passes placement, exceptions, constrained and sdc. The repair step was not
run on this die.

The read arbiter is the remaining unit. A four-stage version (picks from
registered availability flags, counts from the fresh contexts, grants in
R2) reaches +212 ps alone and passes the twelve bench runs once its rescue
skips a client granted in the two previous cycles, but it was not placed
in this pass and is not committed. Not run: the clock tree, routing and
the other modes on this netlist.
