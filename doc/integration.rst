Kakariki-NQE integration notes
==============================

``nqe`` is the NVMe host queue engine of the RAID-on-chip adapter, delivered as one flat hard block
on ASAP7 at 1.1 GHz, with 48 queue pairs and 23 SRAM macros. It sits between the PCIe controller on
the west and the RAID core's command dispatcher on the east. Firmware reaches it over the register
ring on the north edge. These notes are for the chip team that places the block. The ports and
registers themselves are specified in the Kakariki-NQE interface. Figures of run 021 come from its
kept layout, 021e, built from commit d6933c9.

Outline and pins
----------------

The block is a rectangle with its long side east-west. The AXI4 master, doorbell and interrupt
pins are on the west edge, facing the PCIe controller. The command stream and the completion credit
link are on the east edge, facing the dispatcher. The register ring with its clock and reset is in
the middle of the north edge, and ``clk``, ``rst_n`` and the scan ports are on the south edge, in
the gap between the fetch buffer and the tag table. Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges. Each interface has its own stretch of its edge, with
a bus in bit order, so that it arrives as one block of pins next to the logic that takes it.

The block routes its signals on M2 to M7, and M8 and M9 carry its supply mesh. The abstract view
gives the M9 straps as the supply pins, with obstructions on M8 and M9 over the mesh.

Every functional port is driven or captured by a flop next to its pin, except ``cpl_credit`` and
the ready outputs, which come from a flop through at most one gate. The partners are expected to
do the same, since the budgets below leave little room for logic outside the block.

The tables below are generated from the final DEF and must be written again whenever the layout
changes, with ``python3 scripts/pin_map.py --run <run> build/pnr/final.def > doc/pin_map.rst``.
The script stops without output on a DEF that has no pins or fewer than it declares, a pin that
is on no single edge, a port of no known interface, a missing supply pin, or a bump pad that
covers no strap of its net.

.. include:: pin_map.rst

Supply
------

VDD and VSS each have an M9 strap every 10 um across the whole height of the block, at the
offsets that the supply table above gives. The chip's bump pads join these straps directly. The IR
analysis of the block assumes bump pads on a 50 um pitch for each rail, in columns at
x = 14 + 50i um, with VDD pads at y = 25 + 50j um and VSS pads at y = 50 + 50j um, in the block's
coordinates. Each pad is about 16 um square and feeds the straps of its net under it at five points
along each strap. The pad table above lists the pads that fall on the block.

With those bumps the block's own static drop is 1.40% on VDD and 1.32% on VSS against 3% (sign-off
of run 021). The chip's grid from the supply to the pads therefore has about 1.6%
left, because the two drops add. A placement that puts the bumps elsewhere over the block needs
the analysis again, since the drop grows with the distance from a cell to its nearest pad. The
block's power in the same run is 97.8 mW, the specification's macro power of 52.5 mW included.

Clocks
------

.. list-table:: Clocks (insertion from the clock pin to the register clock pins, run 021)
   :header-rows: 1

   * - Clock
     - Period
     - Source and partners
     - Mean late insertion SS / TT / FF
     - Skew at SS
   * - ``clk``
     - 0.909 ns (1.1 GHz) functional, 10 ns in shift
     - The adapter's core clock. It also clocks the PCIe controller's AXI slave, doorbell source
       and interrupt input, and the dispatcher.
     - 317.4 / 242.7 / 200.6 ps over 20,984 registers; the 31 macro clock pins 315.0 ps at SS
     - 68.7 ps
   * - ``ring_clk``
     - 10 ns (100 MHz) in both modes
     - The register ring's clock, with no phase relation to ``clk``
     - 97.9 / 72.2 / 57.6 ps over 225 registers
     - 4.8 ps

The chip's ``clk`` tree must bring the partners' port registers to the block's mean register
arrival, since the port budgets count from it (see below). The constraints add 25 ps of setup and
8 ps of hold uncertainty on both clocks, and 5% on-chip variation on cells and nets (10% on the
macros, which have a typical view only).

The only path between the clocks is the ring crossing inside the block, a four-phase handshake
through two-flop synchronizers, so the chip needs no crossing constraint of its own for ``nqe``.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer in its
own domain, and only the wire from the pin to the first stage is timed, at one period of that
domain and without hold. A reset may therefore come from any source, and its release need not be
aligned to a clock edge.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
     - Shared with
     - After release
   * - ``rst_n``
     - ``clk``
     - 128 ``clk`` cycles
     - The whole ``clk`` domain of the adapter, at least the PCIe controller's AXI slave and
       doorbell source and the dispatcher
     - Ready at most 72 cycles later: ``db_ready``, ``m_axi_rready`` and ``m_axi_bready`` rise,
       then 64 ``cpl_credit`` pulses follow
   * - ``ring_rst_n``
     - ``ring_clk``
     - 16 ``ring_clk`` cycles
     - The whole register ring, the ring master and every other node
     - The master sends its first flit no earlier than 6 ``ring_clk`` cycles later

``rst_n`` must reach the partners together with the engine. The engine is the only source of
completion credits, and no AXI transaction, doorbell, command or credit survives the reset on
either side. Either reset can be applied alone, and the interface specification (Clocks and
resets, One reset alone) gives what the other domain sees.

Port budgets
------------

Each budget is the external part of a path: the time that the partner and the wires take before an
input pin, or after an output pin up to the partner's capture. It is counted from the clock edge
at the block's mean register arrival. The constraints take as their reference the register clock
pin whose arrival is nearest the mean of all register clock pins of that clock, at every corner,
so the reference follows the tree of each new layout. Each register's arrival is taken midway
between its early and late arrival, and macros and clock gates are left out. Hold is checked with
a minimum of 0 ps on both sides, so an input must not change before the mean arrival and an output
path outside the block is taken to cover the partner's hold.

For example, a west input must be at its pin 365 ps after the mean arrival of ``clk``, which is
294.2 ps after the clock edge at SS in run 021 (on the hand-off SPEF, with the BUFx2 driving cell
that the SDC puts on ``clk``). If the chip clocks the PCIe controller's launching register at that
same moment, the controller has 365 ps for its clock-to-output and the wire, and the block keeps
909 - 365 - 25 = 519 ps, less the capture flop's setup, for the path to its first register. With
the 5% derates the block's own timing launches that input at the reference register's late
arrival (318.3 ps) in the setup check and at its early arrival (270.1 ps) in the hold check.

.. list-table:: Port budgets, maximum external delay (the minimum is 0 everywhere)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``m_axi_*``, ``db_*``, ``irq_*`` (west)
     - ``clk``
     - 365 ps
     - 3 ns
   * - ``cmd_*``, ``cpl_*`` (east)
     - ``clk``
     - 455 ps
     - 3 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]`` (south)
     - ``clk``
     - 365 ps
     - 3 ns
   * - ``ring_in_*``, ``ring_out_*`` (north)
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[16]``, ``scan_out[16]`` (south)
     - ``ring_clk``
     - 3 ns
     - 3 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - Pin to first synchronizer stage within one period of the domain
     - The same, at 10 ns

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output with a 5 fF load. A
partner that drives more weakly or loads an output more has to be timed at chip level with the
views.

Register ring
-------------

The engine is node 1 of the ring (parameter ``RING_NODE``). The ring has no back-pressure. The
node takes one access at a time and answers a request that arrives during an access with a busy
response, so a master that pipelines requests must retry on busy. The master must also leave empty
slots, because the response of a finished access goes out in the first empty slot. While the core
is in reset or starting, every request to the node gets an error response.

Firmware sets up a queue pair by writing its bases and configuration while the queue is disabled,
then the configuration with the enable bit. To delete a queue pair, it disables the SQs that map
to the CQ, waits until their ``QUEUE_STATUS`` busy bits clear, then disables the CQ and waits for
its busy bit. An enable of a busy queue is refused and shown in ``STATUS``.

Timing views
------------

``make gds views`` writes the views of the signed-off layout: GDS, the abstract LEF, Liberty and
SPEF for each corner below, the netlist with and without supply pins, and the SDC of each mode.
How the views are made and what each holds is described in *Kakariki-NQE hand-off views*.

.. list-table:: Corners of the views (slack on the hand-off SPEF, functional mode, run 021)
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
     - Setup
     - Hold
   * - SS
     - 0.63 V, 100 C
     - Setup at 1.1 GHz and the port budgets
     - +74.4 ps
     - +28.9 ps
   * - TT
     - 0.70 V, 25 C
     - Typical delays; the 3% drop is counted from its 0.7 V
     - +219.5 ps
     - +18.4 ps
   * - FF
     - 0.77 V, 0 C
     - Hold
     - +265.4 ps
     - +6.6 ps

There are two modes, each with its own SDC. The functional mode holds ``scan_en`` at 0 and runs
``clk`` at 0.909 ns. The shift mode is described below. Sign-off of run 021 timed both
modes, with +71.5 ps of setup at SS and +10.4 ps of hold at FF on its own extraction.

Scan and the shift mode
-----------------------

Every flop is a scan flop. There are 17 chains: chains 0 to 15 on ``clk`` with 1,311 or 1,312 flops
each, and chain 16 on ``ring_clk`` with 225 flops (run 021). A chain holds flops of one clock only,
the stages of a synchronizer stay next to each other, and no chain ends on a first synchronizer
stage. The chains are stitched by location and stitched again along the clock tree once it is built,
so their order changes with the layout.

In the shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Every clock gate, of the macros and
of the register groups, takes ``scan_en`` as its test enable, so all 31 macro clock pins and every
gated register are clocked while shifting. Capture cycles use the functional paths, which the
functional mode times. In the functional mode ``scan_en`` must be held at 0, and the scan outputs
still carry the last flop of each chain, timed to the budgets above.

Known limits
------------

Three behaviours of this design are limits that the chip's firmware has to live with. Each is a
row of the Kakariki-NQE design review.

Release rate after a full CQ (design review row 23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion to a full CQ is parked, and so is every later completion to a CQ whose park list is
not empty. Parked completions are released one at a time for the whole engine, about one every 12
cycles, and the CQs take turns. A CQ that filled once and keeps receiving completions faster than
that posts at the release rate until the arrivals slow down. In the directed run of the review
such a CQ posted 0.083 completions a cycle, against 0.255 without the fill. Other CQs are never
held up, and the east keeps its credits, because a parked completion gives back its staging slot
at once. The parked completions keep their tags, so the SQs of that CQ fetch less meanwhile. The
host avoids the case by reading its CQs before they fill.

CQ busy flag (design review row 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 a CQ counts as busy only for its own writes, parks and flushes, as the interface
states in Queue set-up. An enable of a CQ during steady traffic on other CQs is taken at once, and
the CQ busy bit of ``QUEUE_STATUS`` reads clear for a queue with nothing in flight. Release 1.0
refused such an enable while a write of any CQ awaited its B response, so firmware written for 1.0
that checks the enable refused bit and repeats the enable still works unchanged.

Several SQs on one stopped CQ (design review row 16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the host stops reading a CQ, the completions of its SQs park and keep their tags. Each SQ
is capped at ``TAG_LIMIT`` tags, and an I/O SQ is granted a burst only while 16 of the 512 tags
stay free, so the admin queue always goes on. Several SQs that all map to the stopped CQ can still
take all 496 other tags together, and then every I/O queue stops until the host reads that CQ or
deletes its queues. With the reset ``TAG_LIMIT`` of 128, four SQs on one CQ are enough. Firmware
that maps n SQs to one CQ can keep n times ``TAG_LIMIT`` well below 496, bearing in mind that a
single SQ keeps its full rate only while ``TAG_LIMIT`` is at least half its round trip in cycles.

Estimates and open items
------------------------

The macros have a typical Liberty view only. Their timing is derated by 10% at every corner, and
the specification's macro power is added to their own, so figures that rest on them are estimates.
Sign-off has not run its design-rule deck on run 021, where only the router's own check has run
(no violation), so the chip's check of the merged layout is the first one with the deck. The
correlation between the flow's pre-route estimate and extraction stays open (60.9% of nets within
10% against 90%, run 021). It affects the flow's estimates only, since sign-off and the views use
extraction.
