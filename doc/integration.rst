Kakariki-NQE integration notes
==============================

These notes are for the chip team that places ``nqe`` between the PCIe controller and the RAID
core's command dispatcher. The ports and registers are specified in ``interface.rst``.

Placement and pins
------------------

The block is a rectangle of about 1.6 to 1 with its long side east-west. Its AXI4 master,
doorbell and interrupt pins are on the west edge, facing the PCIe controller. The command stream
and the completion credit link are on the east edge, facing the dispatcher. The register ring and
its clock and reset are on the north edge, and ``clk``, ``rst_n`` and the scan ports on the south
edge. Signal pins and routing stay on M1 to M7, so the chip's M8 and M9 pass over the block for
power. The block's supply pins are on M9.

Every functional port is driven and captured by a flop next to its pin, except ``cpl_credit`` and
the ready outputs, which come from a flop through at most one gate. The neighbours are expected
to do the same: the block's budgets are 365 ps on the west, 455 ps on the east and 5 ns on the
ring, counted from the mean arrival of the block's clock at its port registers.

Power
-----

The block's supply pins are the M9 straps of VDD and VSS, 1.8 um wide and 10 um apart for each net.
The static IR drop was analysed with the chip's bumps on a 50 um pitch for each rail, in columns at
x = 14 + 50i um, with VDD pads at y = 25 + 50j um and VSS pads at y = 50 + 50j um in the block's
coordinates. A placement that puts the bumps elsewhere over the block needs the analysis again,
because the drop in the block grows with the distance from a cell to its nearest pad. With those
bumps the block's own static drop is 1.51% on VDD and 1.53% on VSS (sign-off run 011), so the
chip's grid above the pads has about 1.5% of the 3% left, since the two drops add.

Clocks
------

``clk`` is the adapter's core clock at 1.1 GHz and must be the clock of the PCIe controller's AXI
slave and doorbell source and of the dispatcher, with the tree balanced to the block's mean port
register arrival. ``ring_clk`` is the ring's 100 MHz clock and has no phase relation to ``clk``.
In scan shift both clocks run at 10 ns and ``scan_en`` is 1.

Resets
------

``rst_n`` is the reset of the adapter's whole ``clk`` domain and must reach the PCIe controller's
AXI slave and doorbell source and the dispatcher at the same time as the engine: the engine is the
only source of completion credits, and no transaction on its ports survives the reset. Hold it low
for at least 128 ``clk`` cycles. The engine is ready at most 72 cycles after it rises, which it
shows by raising ``db_ready`` and by sending its 64 credits.

``ring_rst_n`` is the reset of the whole ring. Hold it low for at least 16 ``ring_clk`` cycles,
and send the first flit no earlier than 6 ``ring_clk`` cycles after it rises.

Either reset can be applied alone; ``interface.rst`` says what the other domain sees.

Register ring
-------------

The engine is node 1 of the ring (parameter ``RING_NODE``). The ring has no back-pressure. The
node takes one access at a time and answers a request that arrives during an access with a busy
response, so a master that pipelines requests must retry on busy. While the core is in reset or
starting, every request to the node gets an error response.

Firmware sets up a queue pair by writing its bases and configuration while the queue is disabled,
then the configuration with the enable bit. To delete a queue pair, it disables the SQs that map
to the CQ, waits until their ``QUEUE_STATUS`` busy bits clear, then disables the CQ and waits for
its busy bit. An enable of a busy queue is refused and shown in ``STATUS``.

Views
-----

``make gds views`` writes the views that the chip needs from the signed-off layout: GDS, LEF,
Liberty for the slow, typical and fast corners, the netlist, the SPEF for each corner and the SDC
of each mode. The Liberty views are written from an SDC without driving cells, one corner a
session, so that the fast view carries the fast corner's delays.
