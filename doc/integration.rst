Integration notes
=================

A line card chip carries eight Qufu-FXRX blocks, one for each 400G FlexE
group. Each block is a hard macro with its own power grid up to M9, its
own clock trees and its own register ring stop. This page lists what the
chip around it must provide and what it can rely on.

Placement and power
-------------------

The block's lanes enter on the west edge, from the abutted deskew and
calendar extraction block. Pairs and credits leave and enter on the east
edge, towards the packet side. Clocks, resets, the register ring and the
test ports are on the south edge, with ``core_clk`` at its middle.

The block expects one 50 um array of 16 um bumps over its whole area,
with VDD and VSS alternating in a checkerboard, centred on the block. Its
M9 straps run under the pads of their own net, and the static drop is
signed off from feed points under those pads only. The block's limit is
2.4% at the power-virus power (3% at 1.25 times that power). Drops of the
package and the bump array come on top of it, so the chip's own budget
must leave the block that share.

M8 and M9 carry only power over the block. Chip routing must not cross
the block on M1 to M7.

Clocks and resets
-----------------

``core_clk`` runs at 1.25 GHz in operation and memory BIST, and at up to
100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and is asynchronous to
``core_clk``. The block builds its own clock trees from the two ports, so
the chip delivers each clock to one pin with the driver and slew that
the block's constraints assume (a BUFx4 driver).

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
it with a new region. A hitless switch for every client needs an in-band
calendar indication from the deskew block, which this version does not
have.

Register ring
-------------

The ring stops of the eight blocks form one daisy chain. Each stop
forwards a packet with two cycles of delay, so a request to the last of n
stops and its response pass 2(n - 1) stops' delays more than to the
first. The ring master sends one request at a time and waits for the
response. A response that does not come within 16 ``ring_clk`` cycles of
the request's last byte at its stop, plus the chain delay, means the
stop was reset during the access.

Test
----

In ``test_mode`` the ring domain runs on ``core_clk`` and both reset
synchronizers are bypassed, so the tester controls the resets directly.
Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift
at up to 100 MHz with ``scan_en`` high. ``scan_en`` and ``test_mode`` must
be held at 0 in operation and memory BIST. Memory BIST is started over
the register ring with every client disabled and takes about 2,600
``core_clk`` cycles.
