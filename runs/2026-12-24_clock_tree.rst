First clock tree
================

The tree was built on the placement of commit ``8a61f02`` (after its
timing repair) with the flow of commit ``490f5b2``: ``make cts``, 8
threads, SS and FF, placement parasitics with clock wires on M5.

Cause
-----

A first tree with the stock builder (on the ``ef1f35b`` netlist, see the
record of the routing trial) clocked the clock gates far ahead of their
registers. The builder puts the gates on a macro tree of their own and
balances it against the register tree by the subtree delay behind each
gate. With 150 registers behind a write queue entry gate, that subtree
had two or three levels, and the gate's clock pin came about 300 ps
ahead of the register that drives its enable::

    686.52 ^ clkbuf_leaf_570_core_clk_regs/Y         launch register
    1197.72 ^ u_write_queue/g_entry[40]...u_icg_clone1/CLK   (800 ps later edge)
    -158.80   library setup time
    -792.06   slack (VIOLATED)

Trials on that netlist, each judged right after the tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew at SS (ps)
     - Setup WNS at SS (ps)
   * - Stock builder
     - 128
     - -521
   * - Gates split to 24 registers
     - 164
     - -758
   * - Gates split to 16 and taken off the tree, hung on the nearest leaf
       nets after it
     - 314 to 506
     - -696 to -1015
   * - Gates split to 16, ``-no_insertion_delay``
     - 273 (the port register taps came 200 ps late)
     - -694

Hanging the gates on the register tree failed because the write queue,
whose registers are all gated, has few leaf nets near it.

Fix
---

Every clock gate is split into gates of at most 16 registers (ICGx4,
LVT), each at the middle of its own registers; 323 gates become 1,410.
The builder runs with ``-no_insertion_delay``, so it clocks the gates
about when it clocks the registers, and the 5,095 buffers that it still
grows behind the gates are removed, so each gate drives its registers
itself. The port register taps are left out. The SRAM clocks are hung on
the register tree. Timing is repaired in a session of its own, because
``repair_design`` stopped with ORD-2018 in the tree's session on the
cells that the hooks had added. Hold is repaired with ``scan_en`` free,
so that the shift paths into the scan inputs are repaired too.

Result on the ``8a61f02`` netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built
     - After setup repair
     - After hold repair
   * - Setup WNS / TNS at SS
     - -228.4 ps / -105.5 ns
     - -40.8 ps / -0.2 ns
     - -40.8 ps / -0.1 ns
   * - Hold WNS / TNS at SS
     - -123.4 ps / -48.5 ns
     - -123.4 ps / -48.4 ns
     - -92.3 ps / -11.4 ns
   * - Hold WNS / TNS at FF
     - -84.6 ps / -50.7 ns
     - -84.6 ps / -50.6 ns
     - -69.9 ps / -14.3 ns
   * - Cells
     - 181,720
     - 182,375
     - 196,453 (14,078 hold buffers)

Clock figures (the skew check, ``make clock-skew``, on the tree before
repair; the repair does not touch the tree):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flop latency (ps)
     - Global skew (ps)
     - Port registers from their mean (ps)
   * - SS
     - 366.9 to 525.8, mean 427.4
     - 158.8 (target 80)
     - 36.0 below, 37.7 above (limit 30)
   * - FF
     - 218.5 to 318.5, mean 253.5
     - 100.0
     - 21.2 below, 31.9 above

::

    FAIL  global skew 158.8 ps over 26186 flops (latency 366.9 to 525.8 ps, mean 427.4), limit 80 ps
    FAIL  port registers within 37.7 ps of their mean of 415.7 ps (36.0 below, 37.7 above), limit 30 ps

The ungated registers alone spread over 86 ps (366.9 to 453.4 ps), and
the gated ones come 40 to 70 ps later (414.7 to 525.8 ps), most of all
the write queue's entries, whose gates drive registers spread over up to
30 um. The tree took 1.5 minutes, the setup repair 49 and the hold repair
15.

Open
----

- Global skew (159 ps against 80) and the port registers' spread (37.7
  ps against 30) are missed. The next steps are smaller leaf clusters in
  the register tree and a delay of about one gate on the ungated branch,
  so that gated and ungated registers meet, with trunks for the port
  registers.
- Setup at SS is -40.8 ps after repair, on paths from gated registers
  (late) into ungated ones (early), such as the client context's
  ``epoch_q`` from the configuration's ``rows_q``.
- Hold is not met after the repair: it stopped with RSZ-0064 at -92.3 ps
  at SS, most of it at scan inputs, where a late gated register follows
  an early register in its chain.
- Global route (``make grt``) was started on this database and had not
  finished when the work landed. Pin access took 9.4 minutes. After 30
  rounds of rip-up the congestion reports still held 678 spots (10,067
  after 5 rounds, 1,013 after 15, 688 after 20), 608 of them horizontal,
  most around x = 150 to 175 um and y = 75 to 100 um at the bank band's
  lower edge near banks 2 and 3, on nets of the read arbiter, banks 2 and
  3, the pairer and the write queue. The router then dropped the
  non-default rules of clock nets and began another 30 rounds. The band's
  macros leave only M6 for horizontal wires across it, so the next floorplan
  needs more horizontal room at the band's edges.
- Not run on this tree: detailed routing, extraction, and the sign-off
  run.
