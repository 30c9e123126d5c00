Qufu-FXRX integration
=====================

A line card chip carries eight Qufu-FXRX blocks, one for each 400G FlexE
group. Each block is a hard macro of 347.49 x 231.66 um with its own power
grid up to M9, its own clock trees and its own register ring stop. You
integrate it from the views that ``make views`` writes from the block's
final database. This page says what each view is, how it was made and
checked, and what the chip must provide around the block.

Views
-----

``make views`` writes every view into ``build/views/`` from the flow's
final database. When an ECO round replaces that database, name its own
with ``VIEWS_DB`` and keep its GDS and scan chain file beside it (or name
them with ``VIEWS_GDS`` and ``VIEWS_CHAINS``). The drop maps are taken from a
sign-off run's ``ir`` folder (``VIEWS_IR``). Each step stops with a
message naming the file when one of its inputs is missing, and the last
step writes ``MANIFEST.txt``, which lists every file with its size,
checksum and maker, and fails when a view or a passing model check is
missing.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - View
     - Files in ``build/views/``
     - How it is made
     - How it is checked
   * - Layout
     - ``gds/qufu_fxrx.gds``
     - Copy of the flow's GDS of the database
     - One top cell ``qufu_fxrx``, its outline equal to the abstract's,
       and the GDS not older than the database
   * - Abstract
     - ``lef/qufu_fxrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - Its outline is held to the GDS
   * - Netlist
     - ``netlist/qufu_fxrx.v``
     - ``write_verilog`` with the physical-only cells left out
     - The scan chains are traced in the same session
   * - Timing models
     - ``lib/qufu_fxrx_ss.lib``, ``_tt.lib``, ``_ff.lib`` and an
       ``_early`` library of each
     - ``write_timing_model`` in a session with one corner loaded, then
       anchored to the flat block's ports
     - Read back in OpenSTA against the flat block with its extracted
       wires, within 2 ps
   * - Parasitics
     - ``spef/qufu_fxrx_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``extract_parasitics`` with the platform's RC rules, one session a
       corner
     - Read back in the same session, which times the flat block with it
   * - Constraints
     - ``sdc/qufu_fxrx_func.sdc``, ``_shift.sdc``, ``_bist.sdc`` and
       ``_model.sdc``
     - The block's SDC of each mode with the shared part written in. The
       model's is the functional SDC without ``set_driving_cell``.
     - The model's SDC must have both clocks and no driving cell
   * - Scan
     - ``test/qufu_fxrx_scan.txt``
     - Each chain traced in the database from ``scan_in`` through buffers
       and inverters to ``scan_out``
     - Held cell by cell to the chain file that the flow wrote when it
       stitched the chains
   * - Memory BIST
     - ``test/qufu_fxrx_bist.txt``
     - Read from the RTL: march, rows, drain, register addresses and the
       status word
     - Stops when a constant or a condition that it quotes has changed
   * - Drop maps
     - ``ir/qufu_fxrx_ir_virus_VDD.png``, ``_VSS.png`` and
       ``_regions.tsv``
     - Worst drop on M1 in 1 um bins, with axes in um and a scale in mV,
       and the worst 20 um regions
     - The worst figures equal sign-off's ``ir`` result of the same run

The run of ``make views`` on the IR hot-spot ECO's database took 32
minutes on 4 threads, with one big session at a time, beside a 4-job
sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Step
     - Wall time
     - Peak memory
   * - Netlist, abstract and scan trace
     - 29 s
     - 1.8 GB
   * - GDS check and copy
     - 10 s
     - 1.0 GB
   * - SS corner (extraction, SPEF, model, port timing)
     - 661 s
     - 3.8 GB
   * - TT corner
     - 623 s
     - 3.8 GB
   * - FF corner
     - 594 s
     - 3.8 GB
   * - Model checks, seven reads in OpenSTA
     - 1.5 s at most
     - 0.05 GB
   * - Drop maps
     - 5 s
     - 0.3 GB

Each corner's model agrees with the flat block within 2 ps at every
port (3,571 figures of the delivered models, 28 of the raw ones), and
the check fails, as it must, when the FF models are held to the SS
block (3,569 of 3,571 figures beyond 2 ps).

Placement and pins
------------------

The block's lanes enter on the west edge, from the abutted deskew and
calendar extraction block. Pairs and credits leave and enter on the east
edge, towards the packet side. West and east pins are on M4. Clocks,
resets, the register ring and the test ports are on the south edge, on
M5, with ``core_clk`` at its middle.

M8 and M9 carry only power over the block, and the abstract obstructs M1
to M9 over it. Chip routing must not cross the block. Note that the
obstructions stop 1.32 um short of the north edge, so keep chip routing
off that strip too.

Port budgets
------------

The block's constraints give each port a budget against the mean clock
arrival at the block's own registers, with a ``BUFx4_ASAP7_75t_R`` driving
every input. The chip must meet these budgets at the block's pins. The
timing models express the same paths as setup and hold constraints and
clock-to-output delays at the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 10

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Load
   * - ``lane_valid``, ``lane_slot``, ``lane_block``
     - core_clk
     - 0, 320 ps
     -
     - 3 fF
   * - ``credit_valid``, ``credit_client``
     - core_clk
     - 0, 400 ps
     -
     - 3 fF
   * - ``out_valid``, ``out_client``, ``out_block``
     - core_clk
     -
     - 0, 360 ps
     - 3 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - 0, 5 ns
     -
     - 10 fF
   * - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     -
     - 0, 5 ns
     - 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - core_clk
     - 0, 5 ns
     -
     - 10 fF
   * - ``scan_out``
     - core_clk
     -
     - 0, 5 ns
     - 10 fF

Every path from ``scan_in`` and to ``scan_out`` is bounded to 10 ns in
operation. Both resets are bounded to 800 ps from the port to the
synchronizers' clear pins, and have no removal check.

Clocks and modes
----------------

``core_clk`` runs at 1.25 GHz in operation and memory BIST, and at up to
100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and is asynchronous to
``core_clk``. The block builds its own clock trees from the two pins, so
the chip delivers each clock to one pin. The clock pins present about
19 fF (``core_clk``) and 13 fF (``ring_clk``) to the chip's driver.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - Test pins
   * - func
     - 800 ps
     - 10 ns
     - ``test_mode`` and ``scan_en`` held at 0
   * - bist
     - 800 ps
     - 10 ns
     - As func. The BIST multiplexers switch at speed, so the mode keeps
       the functional constraints.
   * - shift
     - 10 ns
     - reaches no register
     - ``test_mode`` at 1 clocks the ring domain from ``core_clk``.
       ``scan_en`` is free, so capture is timed too.

Each mode has 24 ps of setup and 8 ps of hold uncertainty, and derates of
0.95 and 1.05 on cells and wires (0.90 and 1.10 on the SRAMs, which have
a typical view only). The insertion delay of each tree, as the models
give it (``min_clock_tree_path`` and ``max_clock_tree_path``), is the
figure to balance the chip's clock against. Each range spans the rising
and the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``core_clk``, early
     - ``core_clk``, late
     - ``ring_clk``, early
     - ``ring_clk``, late
   * - SS
     - 316 to 342 ps
     - 427 to 460 ps
     - 106 to 110 ps
     - 122 to 132 ps
   * - TT
     - 242 to 256 ps
     - 331 to 352 ps
     - 75 to 77 ps
     - 88 to 94 ps
   * - FF
     - 199 to 207 ps
     - 275 to 290 ps
     - 59 ps
     - 70 to 73 ps

Timing models
-------------

Each corner has a late and an early library of one cell, ``qufu_fxrx``.
Read the late one as the maximum and the early one as the minimum library
of that corner, for example in OpenSTA::

    read_liberty qufu_fxrx_ss.lib
    read_liberty qufu_fxrx_ss_early.lib
    # read and link the chip's netlist, then
    define_scene ss -mode default -liberty_max qufu_fxrx_ss -liberty_min qufu_fxrx_ss_early

The models give a setup and a hold constraint for every timed input
against its clock pin, a clock-to-output table against load for every
output, and the insertion delay of both trees. The two libraries differ
only in their clock-to-output. They time the func and bist modes. The
test pins are held by case analysis there, so shift timing of the test
ports is left to the block's shift constraints at 100 MHz.

The models already carry the block's own derates and none of its
uncertainty. Set your derate on the model cell to 1, and apply your own
uncertainty at the block's pins::

    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */qufu_fxrx]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */qufu_fxrx]

The models were made as follows. Each corner runs in a session of its own,
because with several corners loaded a model can take another corner's
clock-to-output and hide hold at the chip. The session extracts the
routed wires, writes and reads back the SPEF, and reads the functional
constraints without ``set_driving_cell``, because ``write_timing_model``
counts a driving cell on the clock pin into every arc. Its output was then
corrected in three ways, each measured on the second layout:

- ``write_timing_model`` leaves out ``set_timing_derate``. At the sampled
  inputs the derates add up to 29 ps to the setup and 27 ps to the hold
  constraints at SS (18 and 17 ps at FF), which a chip's own derate never
  reaches inside a model. Each input's
  constraints are moved so that their worst equals the flat block's with
  derates.
- It writes only the late clock-to-output, which a chip would then also
  use for hold. The early library carries the early one.
- With extracted wires it counts the wire of an output port twice, once
  in the table and once as the pin's capacitance, which reads 6 to 27 ps
  late at SS. Each table is moved onto the flat block's figure at the
  load that a reader sees (the SDC's plus the pin's) and keeps the slope
  of the port's driver.

The check reads each corner's models back in OpenSTA, around a wrapper
netlist of one instance, and compares them with the flat block timed in
the corner's session with its SPEF. The setup or hold constraint of an
input is taken from the data delay, the register's setup or hold time
and the capture clock's latency, so it does not depend on the input
delay. The
clock-to-output is the arrival at the port from a launch at time 0. The
tolerance is 2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Read
     - SS
     - TT
     - FF
   * - ``write_timing_model``'s own model at 14 inputs (setup and hold,
       without derates)
     - 28 figures, worst 0.01 ps
     - 28 figures, worst 0.00 ps
     - 28 figures, worst 0.00 ps
   * - Delivered late and early models at every timed port, with derates
     - 3,572 figures, worst 0.00 ps
     - 3,572 figures, worst 0.00 ps
     - 3,572 figures, worst 0.00 ps

The first read is the independent one. It shows that the tool's input
constraints agree with the flat block. The second
shows that the library pair reads back as it was built, with the right
library taken for each check. ``make views`` also reads the FF models
against the SS block, which must fail, and it did (3,571 of 3,572 figures
beyond 2 ps). The two resets
and ``scan_in[7]`` and ``scan_in[8]`` have no path to a register check
under the functional constraints, and keep the values that
``write_timing_model`` wrote.

Netlist, parasitics and constraints
-----------------------------------

The netlist has no taps, fillers or decaps, and no supply pins. It holds
the 14 SRAMs as ``fakeram_256x128`` and ``fakeram7_256x32`` instances. For
flat timing of the chip, read it with the SPEF of the corner for each
instance (``read_spef -path``). The platform has one set of RC rules, so
the three SPEF files hold the same values and differ only in their
header.

The mode SDCs are the block's own, with the shared part written in. They
place the port budgets with ``at_mean_arrival`` from the sign-off tool's
SDC helper, so a session that reads them must provide that procedure.

Resets
------

Both resets are asynchronous, active low and at least 80 ns long, with
both clocks running. A core reset alone clears every core register and
context. The packet side's credit pool for the group must be reset with
``core_rst_n``, and after the reset software must drain the packet side
and write each client's pool size to ``CREDIT_POOL`` before traffic
resumes. A ring reset alone leaves the core running with its
configuration.

Data interfaces
---------------

The deskew block keeps to the burst limit of at most ``5k + 3`` valid
blocks in any ``k`` consecutive cycles, and to one block a slot in any 16
consecutive cycles. Above the limit the write queue can lose words, which
``QUEUE_LOST`` counts.

A granted read reaches the output pairs exactly six cycles after its
grant. The packet side's credit pool for each client must cover that
latency plus its own return path. Every pair sent uses one credit.

A calendar switch is hitless only for clients whose slots are equal in
both calendars, because the lanes carry no calendar indication. A client
whose slots change must be disabled before the switch and enabled after
it with a new region.

Register ring
-------------

The ring stops of the eight blocks form one daisy chain. Each stop
forwards a packet with two cycles of delay, so a request to the last of n
stops and its response pass 2(n - 1) stops' delays more than to the
first. The ring master sends one request at a time and waits for the
response. A response that does not come within 16 ``ring_clk`` cycles of
the request's last byte at its stop, plus the chain delay, means the
stop was reset during the access.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. They shift on
``core_clk`` at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1, and
``scan_en`` and ``test_mode`` must be held at 0 in operation and memory
BIST. In ``test_mode`` both reset synchronizers are bypassed, so the
tester drives the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Length
     - Output
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - 1,654 cells
     - ``scan_in`` bits in order
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 1,655 cells
     - Complement of the ``scan_in`` bits

ASAP7's scan flop has only an inverted output, so every second cell holds
its bit inverted. The scan description gives, for each chain, its ports,
length and inversion, then every cell in shift order from ``scan_in`` with
its inversion, in the format of the flow's chain file. Connect the 16
pairs to the chip's chains or compression. The shift simulation of the
final netlist shifts all 16 chains and fails on a broken one.

Memory BIST
-----------

All fourteen macros run March C- together at speed, started over the
register ring. Start it only with ``core_clk`` at speed, both resets high,
``scan_en`` and ``test_mode`` at 0 and every client disabled. The buffer
contents are lost.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Register
     - Access
     - Fields
   * - 0x0108
     - ``BIST_CONTROL``
     - WO
     - [0] write 1 to start
   * - 0x0109
     - ``BIST_STATUS``
     - RO
     - [0] running, [1] done, [2] refused, [29:16] one fail bit a macro
   * - 0x0101
     - ``STATUS``
     - RO
     - [3] BIST running

To start it, send a ring write of 1 to ``BIST_CONTROL``. The response has
status 0x80, or 0x82 when a client is enabled or BIST is already running,
which also sets ``BIST_STATUS[2]``. From the start in the core domain,
BIST takes 2 cycles to begin and then runs for 2,569 ``core_clk`` cycles
(2.06 us). These are one cycle to clear the fail flags, 2,560 for the
march (256 rows of 10 operations) and 8 to drain the last reads. Poll
``BIST_STATUS`` until done is 1. The block passes when bits [29:16] are
all 0. Bit 16 + m is macro m, where m = 2b is the payload macro
(``g_bank[b].u_bank/u_payload/u_macro``) and m = 2b + 1 the side macro
(``g_bank[b].u_bank/u_side/u_macro``) of bank b. Done and the fail bits
stay until the next start or core reset.

Power
-----

The block expects one 50 um array of 16 um bumps over its whole area,
with VDD and VSS alternating in a checkerboard centred on the block (18
VDD and 17 VSS pads). Its M9 straps of 2 um, which are the supply pins of
the abstract, run under the pads of their own net.

The block's static drop was computed from ideal feed points under its
bumps, with every feed point held at the supply. The drop of the chip's
own grid, the bumps and the package therefore comes on top of it. The
limit is 3% of 0.63 V at 1.25 times the power-virus power, which is 2.4%
at the virus power itself because the static solution is linear in
current. The sign-off run of the IR hot-spot ECO's configuration on the
final database found the figures below at 198.0 mW of virus power at SS
(run record *The rebuilt timing ECO as the closed database*, section
Sign-off of the ECO configuration):

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Rail
     - Drop at the virus power
     - At 1.25 times that power
     - Share of the 3%
     - Left for the chip and package
   * - VDD
     - 11.8 mV (1.87%)
     - 2.34%
     - 78%
     - 0.66 points (4.2 mV)
   * - VSS
     - 11.5 mV (1.83%)
     - 2.29%
     - 76%
     - 0.71 points (4.5 mV)

The chip's budget must therefore leave the block these shares. Before
the ECO the channels between the SRAMs of the bank band, where the SRAMs
draw 88.3 mW, reached 2.29% on VDD and 2.10% on VSS; the ECO's straps
there leave the west edge (VDD) and the region east of the bank band
at 220 to 240 um (VSS) as the worst regions. The SRAM power is Liberty's figure plus the specification's
per-macro figure, so the drop near the banks is an estimate. The
maps show the worst drop on the cell rails in 1 um bins, with the SRAMs
left white, and the table lists the worst 20 um regions of each rail.

Open items
----------

Every figure of these notes comes from the layout of the RTL of commit
``412b292``. The RTL changed after it in the read arbiter and the client
contexts, without a change at the ports, and the views, maps and budgets
are to be written again from the layout of the present RTL.

The views are written from the IR hot-spot ECO's database, which is
routed with 0 router violations and passes sign-off DRC and LVS, but is
not signed off. Its timing carries the closed database's misses: setup
32.8 ps short at SS in func and bist, and slew over Liberty's 320 ps at
3 pins at SS (the worst 425 ps at the D pin of one pairer register, on a
235 um net) and 1 at TT and FF. The Liberty models and SPEF carry these
misses, and a chip-level run will see them at the block's ports only
where such a path reaches one.
signoff/pending lists each item with its figure.
