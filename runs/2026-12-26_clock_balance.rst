Clock balance on the global route's wires
=========================================

The fourth layout (RTL ``b9ab686``) read 88.7 ps of global skew at SS
after the tree and 119.3 ps at global route, against the target of 80 ps,
with the east port registers up to 49.8 ps above the port registers' mean
(limit 30). This record reads where the spread comes from, gives the
balance step that the flow now runs after global routing
(``scripts/flow/clock_balance.tcl``, commit ``11b255d``), and the trials
that chose its moves. Every figure is the flow's own stage report
(``scripts/flow/stage_report.tcl``, the same arrivals as ``make
clock-skew``) with the global route's parasitics, at SS unless FF is
named.

Where the spread comes from
---------------------------

``scripts/analysis/clock_tree_dump.tcl`` wrote every tree cell and sink
with its arrival, once on the tree database (wires estimated on M5) and
once on the repaired global route of the fourth layout:

* The ungated registers (11,905) arrive at 409.5 to 528.1 ps, median
  461.2, and the gated ones (14,587) at 408.8 to 496.1 ps, median 455.8.
  After the tree the same groups read 397.5 to 478.4 and 389.7 to 463.2
  ps, so the spread is already 88.7 ps before routing.
* The latest flops are the east output registers (``u_output/out_block``,
  ``u_format/block_inverted``, ``u_format/format_client``) behind
  ``clkbuf_leaf_1785`` and its neighbours, which hang on one level-8
  buffer with 20 loads, 54 um away, a stage of 63 ps; the ungated buffer
  below adds 41 ps. The earliest are the capture registers of bank 4
  behind their clock gate, one stage shorter.
* Global routing adds 1 to 2 ps a stage on short stages, and up to 19 ps
  on the trunk from ``clkbuf_3_5_0`` to ``clkbuf_4_10_0`` and
  ``clkbuf_4_11_0`` (48 um to the east), and 12.6 ps on each buffer below
  them: the east half of the tree comes out about 30 ps later than the
  builder's estimate.
* At global route 342 of the 5,677 leaf drivers (clock gates and the
  buffers of the ungated registers) lie outside the best 50 ps window
  (435 to 485 ps).

The balance step
----------------

After global routing, ``flow/post_global_route.tcl`` runs
``CLOCK_BALANCE_ROUNDS`` (2) rounds. Each reads the arrivals, picks the
50 ps window (``CLOCK_BALANCE_WIDTH``) that leaves out the fewest leaf
drivers, and a window of 15 ps either side of a common centre for the
leaves of port registers (``CLOCK_BALANCE_PORT_HALF_WIDTH``). Then:

* a late ungated-register buffer, at least 8 ps late, whose loads stay in
  the window 45 ps earlier, is taken out, and its registers hang on the
  leaf net above;
* an early leaf gets a buffer after its driver (BUFx4 for up to 18 ps,
  BUFx2 beyond), where its latest load has room for it;
* where two or more other late leaves hang on a buffer of eight loads or
  more, a copy of that buffer on the same input takes them (at most half
  its loads).

The changed cells are legalized and the changed nets routed again
incrementally, or every net where the incremental route ends congested,
before the next round. The timing repair then runs in a new session
(``flow/grt_repair.tcl``): in the balance's own session, repair_design
stopped with EST-0104 (inconsistent parasitics state), and a new session
that started the incremental route from the saved guides stopped in setup
repair with GRT-0183 (heap underflow in the 3D maze) on the signal net
``region_last_row[36]``, twice. The repair session therefore routes
every net again first (about 8 minutes); on the same database it then
ran past that point.

Trials
------

The trials ran the rounds on copies of the fourth layout's repaired
global route (skew 119.3 ps) or of a balanced one, with
``build/analysis`` scripts that are not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 22

   * - Trial
     - Moves
     - Skew SS / FF (ps)
     - Port registers below / above mean, SS and FF (ps)
   * - window 60, ports 22, round 1
     - 66 ungated buffers out, 58 drivers a size up, 44 a size down, 3 delayed
     - 72.3 / 62.5
     - 31.1 / 27.0 at SS
   * - same, round 2
     - 23 up, 1 parent up, 39 down, 6 delayed
     - 75.2 / 66.3
     - 23.7 / 29.6, 20.1 / 32.6
   * - window 50, ports 18, round 1 (incremental route congested, every net routed again)
     - 137 out, 170 up, 40 delayed
     - 65.7 / 52.2
     - 17.1 / 24.6, 14.6 / 26.7
   * - same, round 2
     - 19 up, 6 parents up, 1 delayed
     - 63.9 / 52.9
     - 17.4 / 27.9, 14.9 / 30.5
   * - flow run of the first version, from the tree database (``build/qufu_fxrx_rtl2b``)
     - round 1: 107 out, 200 up, 69 delayed; round 2: 51 up, 17 parents up, 1 delayed
     - 68.4 / 62.9
     - 18.0 / 29.4, 17.4 / 32.8
   * - on that result: sizing
     - 45 up, 1 leaf onto the net above its buffer
     - 77.9 / 69.5
     - 18.7 / 38.2, 17.9 / 38.9
   * - on that result: leaves onto the net above their buffer
     - 1, then 5 more
     - 68.4, then 69.3 / 62.9
     - unchanged at SS
   * - on that result: copies of loaded buffers
     - 2 buffers copied for their late leaves, 1 leaf moved up
     - 61.1 / 49.0
     - 16.0 / 24.0, 16.0 / 20.1
   * - then leaves onto the net above their buffer
     - 6 moved up
     - 71.0 / 51.4 (latest flop 496.1 to 506.1 ps)
     - 16.0 / 24.0, 16.0 / 20.1

Sizing a late clock gate or buffer up one step made it later, not
earlier, since a larger cell loads the net above it, and moving a leaf up
a level overshot where the wire to the net above was long. Both moves
were dropped. A size down of an early driver moved it by a few
picoseconds only, and a buffer after it replaced that.

Flow run
--------

The flow at commit ``11b255d`` ran ``make grt`` on a copy of the fourth
layout's tree database (``build/qufu_fxrx_rtl2c``, 8 threads), and
``make grt-repair`` at commit ``1f75037`` ran its repair again:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Point
     - Skew SS (ps)
     - Skew FF (ps)
     - Port registers below / above mean, SS and FF (ps)
   * - global route, before the balance
     - 119.3
     - 85.6
     - 32.4 / 49.8, 23.8 / 42.3
   * - after round 1 (107 ungated buffers out, 69 leaves delayed)
     - 67.0
     - -
     - -
   * - after round 2 (10 leaves to a copy of one buffer, 1 delayed)
     - 65.9
     - 50.5
     - 18.1 / 26.7, 17.0 / 20.5
   * - repair session (commit ``1f75037``): every net routed again, the
       clock nets' non-default rules off
     - 67.3
     - 47.1
     - 19.4 / 21.6, 16.4 / 15.8
   * - after the repair
     - 67.3
     - 47.1
     - 19.3 / 21.6, 16.4 / 15.8

The repair session started from setup -177.1 ps at SS (TNS -59.8 ns),
hold -0.8 ps at SS and -20.4 ps at FF. It fixed 145 slew violations with
226 buffers, repaired the worst 131 of 1,310 setup endpoints (262
buffers, 1,787 cells resized, 1,573 of them to another Vt, 19 cloned) and
777 hold endpoints with 738 buffers, and its incremental route ended
clean. After it setup reads -25.6 ps at SS (TNS -1.1 ns), hold is met at
SS and FF, and the block has 179,734 cells. Skew (80 ps) and the port
registers (30 ps from their mean) pass at both corners on this global
route; the same repair on the fourth layout without the balance left
setup at -49.4 ps and skew at 119.3 ps.

The first attempt of this repair session, which started the incremental
route from the full route with the tree's non-default rules still on,
stopped in setup repair with GRT-0229 (a vertical edge's usage read
65535 against a limit of 3,400, a count below zero). The run of the
first version of the rounds (``build/qufu_fxrx_rtl2b``, rules on) got
through the same session: setup -22.6 ps at SS (TNS -0.9 ns), hold met,
skew 56.0 ps at SS and 48.4 ps at FF, port registers 13.5 / 19.4 and
11.8 / 24.7 ps from their mean. A full route moves the clock wires too:
that database read 68.4 ps at the end of the stage and 56.0 ps once
every net was routed again.

This database (``build/qufu_fxrx_rtl2c``, 5_1_grt.odb) is the start of
the next detailed route. Detailed routing adds to the skew: 15 ps on the
second layout.

The route ECO's clock session
-----------------------------

``make route-eco`` now starts with a session of its own (``ROUTE_ECO_MODE
= clock`` in ``flow/route_eco.tcl``) that runs one round in a 60 ps window
on the extracted wires, before the func and shift repairs. It ran once,
as a smoke test, on a copy of the second layout's routed database (RTL
``982d0c6``, first detailed-route pass only), at commit ``1f75037`` with 8
threads: extraction 100 s, parasitics read in 171 s, the round in 7 s.
The flops spread over 95.2 ps (366.3 to 461.5 ps); the round delayed 89
early leaves and moved 8 late ones to a copy of one buffer, and left 95
outside the window, most of them late clock gates under leaf buffers of
fewer than eight loads. It added 90 cells, rewired 97 and destroyed the
wires of 121 nets, and wrote its database. The skew after it was not
measured, since that database has no route for the changed nets, and
the func session has not yet started from it.
