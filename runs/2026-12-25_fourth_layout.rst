Fourth layout: the RTL with the insertion token, to global route
================================================================

The RTL of commit ``b9ab686`` (one idle insertion a cycle for the whole
group) was built from synthesis with the flow of commit ``b9ab686``,
which carries the route fixes of the third layout (padding, ungated
clock buffers, hold margin 5 ps, global-route adjustments with a tenth
of M6 kept back), on 4 threads to the tree and 8 for global routing.

Synthesis gave 157,570 cells (34,147 um2), 393 more than the size pass,
in 7 minutes. Global placement took 12 minutes and ended at a wirelength
of 1.53 m, against 1.50 m on the second layout's netlist. Timing repair
after placement went from -128.9 ps (605 endpoints) to -2.8 ps at one
endpoint, with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 14

   * - Step
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Skew SS (ps)
     - Cells
   * - tree built (3,538 gate clones, 1,987 ungated buffers)
     - -518.7
     - -87.3
     - -61.7
     - 88.7
     - 172,279
   * - after setup repair
     - -3.4
     - -70.9
     - -54.5
     - 88.7
     - 172,872
   * - after hold repair (5,136 buffers)
     - -3.9
     - 0.0
     - 0.0
     - 88.7
     - 178,008
   * - after shift hold repair (440 buffers)
     - 0.0 (shift)
     - 0.0
     - 0.0
     - 88.7
     - about 178,450
   * - global route, before repair
     - -162.6
     - -13.0
     - -23.4
     - 119.3
     - -
   * - global route, after repair (incremental)
     - -49.4
     - 0.0
     - 0.0
     - 119.3
     - -

The repair at global route took 42 minutes. Its hold repair found 656
endpoints and added 738 buffers, and its incremental route ended without
a congestion warning. ``make grt-reroute`` on that database routed every
net again without overflow, but setup at SS fell from -49.4 to -102.0 ps
and skew rose to 123.4 ps, so the repaired database with its incremental
routes is the one kept, and the stage routes in full only when the
incremental route fails.

Skew after the tree is 88.7 ps at SS and 60.9 ps at FF, with the port
registers 30.0 ps above their mean at SS, where the third layout's tree,
on the second layout's placement, read 56.4 ps. The placement is new, and
the same tree settings give a wider spread on it. Global routing read
119.3 ps at SS before its repair. Skew is the main open item of this
layout: the tree must come out under about 65 ps at SS, and the clock
wires into the band and to the east must route as the tree builder
estimates them.
