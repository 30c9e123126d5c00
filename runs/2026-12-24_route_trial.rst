Routing trial on the third placement
====================================

The placed database of commit ``ef1f35b`` (two-stage arbiter, 170,700
cells at synthesis) was taken through a first clock tree, global route
and the start of detailed routing, with hooks that were not committed
then. The run was to learn the run times, the memory and the routing
demand at this size before the flow gets these stages. Its timing is not
a figure of any committed netlist.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (8 threads, 6 for detailed route)
     - Peak memory
     - Result
   * - Clock tree with the stock builder
     - 1 min, then 55 min of hold repair
     - 5.7 GB
     - skew 245 ps at SS, 19,593 hold buffers
   * - Pin access
     - 7 min
     - 2.0 GB
     - 127,784 access groups, no pin without access
   * - Global route, 30 congestion rounds
     - 58 min
     -
     - no overflow, 2,888 mm of wire, M2 at 56%, M3 at 51%, M7 at 11%
   * - Whole global route step
     - 3 h 11 min
     - 12.5 GB
     - 207,494 cells, of which 55,751 buffers
   * - Detailed route, first pass
     - stopped at 10% after 6.4 min
     - 24 GB at 10%
     - 0 violations so far

::

    M2   1300487   725235   55.77%   0 /  0 /  0
    M3   2255610  1148239   50.91%   0 /  0 /  0
    M4   1899231   927824   48.85%   0 /  0 /  0
    M5   1946602   676276   34.74%   0 /  0 /  0
    M6   1527069   476038   31.17%   0 /  0 /  0
    M7   1525814   171471   11.24%   0 /  0 /  0

Timing at global route, with the stock tree and global-route parasitics::

    slow  setup WNS   -785.1 ps  TNS    -2625.9 ns   hold WNS  -329.9 ps  TNS   -135.7 ns
    fast  setup WNS   -415.0 ps  TNS      -14.3 ns   hold WNS  -313.4 ps  TNS   -216.3 ns
    slow  core_clk flops 24359: latency 524.5 to 872.7 ps, mean 601.3, skew 348.1 ps

The router's memory grew faster than the machine (47 GB) could hold with
other runs beside it, so the run was stopped. A whole first pass would
take about an hour at 6 threads. Two causes of the load were found and
are fixed in the flow since: ``scan_en`` reached 24,793 pins as one net
(the functional SDC holds it constant, so no repair touched it), and the
hold repair's 19,593 buffers came from a skew of 245 ps. Not measured:
the detailed route's end state, DRC, and timing after routing.
