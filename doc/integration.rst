Kakariki-NQE integration notes
==============================

``nqe`` is the NVMe host queue engine of the RAID-on-chip adapter, delivered as one flat hard block
on ASAP7 at 1.1 GHz, with 48 queue pairs and 23 SRAM macros. It sits between the PCIe controller on
the west and the RAID core's command dispatcher on the east. Firmware reaches it over the register
ring on the north edge. These notes are for the chip team that places the block. The ports and
registers themselves are specified in the Kakariki-NQE interface. Figures of run 023, the layout of
release 2.1, come from its kept layout, try 023f, unless they name the earlier try 023d. Both tries
share the floorplan, outline, pins and macros and differ in the clock tree and the repair after
it.

Outline and pins
----------------

The block is a rectangle of 309.960 by 195.480 um with its long side east-west. The fetch buffer
stands as one column of four SRAMs 20 um in from the west edge, the tag table runs along the south
edge, and the coalescing state and cold queue context stand along the north edge. The AXI4 master,
doorbell and interrupt pins are on the west edge, facing the PCIe controller, and reach the logic
across the fetch buffer column. The command stream and the completion credit link are on the east
edge, facing the dispatcher. The register ring with its clock and reset is on the north edge, from
184.8 to 216.8 um, between the coalescing-state and queue-context SRAMs on its west and the tag
context on its east. ``clk``, ``rst_n`` and the scan ports are on the south edge at 113.6 to
117.0 um, in the gap between the fetch buffer column and the tag table. Signal pins are on M4 on
the west and east edges and on M5 on the north and south edges. Each interface has its own stretch
of its edge, with a bus in bit order, so that it arrives as one block of pins next to the logic
that takes it.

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
along each strap.

On the 309.96 um outline the columns from x = 14 to 264 um fall on the block, and the pad table
above lists their pads. Two more sets of pads have their centres off the block and reach onto it.
The column at x = 314 um reaches 4 um over the east edge. Its VSS pads (y = 50, 100 and 150 um)
join the VSS strap at 307.16 um there, while its VDD pads cover no VDD strap (the last is at
300.16 um), so VDD in the east 46 um of the block is fed from the column at 264 um in any case.
The VSS row at y = 200 um reaches 3.5 um over the north edge and joins every VSS strap at its
north end. The feed points of the IR analysis (``signoff/nqe.power.toml``, written by
``scripts/power_sources.py`` from the final DEF) include these pads, and the chip must confirm that
those bumps exist. Without the column at 314 um, VSS in the east 46 um (the east tag-table pair,
the east tag context pair, staging, completion intake and the command output registers) is also
fed from the column at 264 um alone (design review, row 60), and the drop given below no longer
holds.

With those bumps the block's own static drop is 1.63% (11.4 mV) on VDD and 1.29% (9.04 mV) on VSS
against 3% (sign-off of try 023f). The worst drop on VDD lies in the east 46 um, near
x = 296.7 um, y = 151.5 um, and the worst on VSS in the west of the block, near x = 57.6 um,
y = 64.3 um. The chip's grid from the supply to the pads therefore has about 1.4% left on VDD,
because the two drops add. A placement that puts the bumps elsewhere over the block needs the
analysis again, since the drop grows with the distance from a cell to its nearest pad. The block's
power in the same run is 96.8 mW on the workload bench (functional mode, TT), the specification's
macro power of 52.5 mW included.

Clocks
------

.. list-table:: Clocks (insertion from the clock pin to the register clock pins, try 023f)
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
     - 343.7 / 260.2 / 212.9 ps over 20,984 registers; the 31 macro clock pins 337.0 ps at SS
     - 74.3 ps
   * - ``ring_clk``
     - 10 ns (100 MHz) in both modes
     - The register ring's clock, with no phase relation to ``clk``
     - 121.3 / 89.2 / 71.5 ps over 225 registers
     - 5.5 ps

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
318.6 ps after the clock edge at SS in try 023f (on the hand-off SPEF, with the BUFx2 driving cell
that the SDC puts on ``clk``). If the chip clocks the PCIe controller's launching register at that
same moment, the controller has 365 ps for its clock-to-output and the wire, and the block keeps
909 - 365 - 25 = 519 ps, less the capture flop's setup, for the path to its first register. With
the 5% derates the block's own timing launches that input at the reference register's late
arrival (344.0 ps) in the setup check and at its early arrival (293.2 ps) in the hold check.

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

.. list-table:: Corners of the views (slack on the hand-off SPEF, functional mode, try 023f)
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
     - Setup
     - Hold
   * - SS
     - 0.63 V, 100 C
     - Setup at 1.1 GHz and the port budgets
     - +105.6 ps
     - +23.5 ps
   * - TT
     - 0.70 V, 25 C
     - Typical delays; the 3% drop is counted from its 0.7 V
     - +206.9 ps
     - +18.6 ps
   * - FF
     - 0.77 V, 0 C
     - Hold
     - +254.9 ps
     - +6.1 ps

There are two modes, each with its own SDC. The functional mode holds ``scan_en`` at 0 and runs
``clk`` at 0.909 ns. The shift mode is described below. Sign-off of try 023f timed both
modes, with +99.0 ps of setup at SS and +5.9 ps of hold at FF on its own extraction. The worst hold
path ends at a queue-context SRAM, so the hold figure is an estimate (see Estimates and open items).

Scan and the shift mode
-----------------------

Every flop is a scan flop. There are 17 chains: chains 0 to 15 on ``clk`` with 1,311 or 1,312 flops
each, and chain 16 on ``ring_clk`` with 225 flops (try 023f). A chain holds flops of one clock only,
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

The whole sign-off run of try 023d failed on one check. Its clock slew at TT reached 64.96 ps
against the sign-off limit of 60 ps, at ``u_axi_write.queue[1245]$_DFF_P_/CLK``, with 6 of the
21,209 register clock pins over the limit. The net of a clock gate of the write unit's queue crossed
the fetch buffer column there. The other 27 checks that applied passed. As the record of run 023
describes, the clock tree builder now aims the register clock pins at 50 ps of slew at SS instead
of 60 ps, and that gave try 023f. The block's SDC sets no clock-path slew limit, so the flow's own
clock reports list the slews without judging them, and the limit is the sign-off's own.

Sign-off of 023f ran only the groups bench, size, placement, slack, power, routing, clocks, ir,
electrical and goals, and every one of them passed (verdict PARTIAL, as for any run of selected
groups). Its worst register clock slew at TT is 45.2 ps, at ``u_axi_write.queue[1146]$_DFF_P_/CLK``,
and none of the 21,209 register clock pins is over the limit in either mode. The project's own checks ran on 023f as
well: the equivalence check of the final netlist, scan shift on all 17 chains, the four-state
simulation and the floorplan check passed. The release run on a clean checkout (run 024) then
rebuilt 023f byte for byte and gave SIGNOFF PASS with every check that applies, 29 in all, with the
same figures.

The design-rule deck of sign-off runs on a sample of the die's windows (124 of 620 on 023d) and
found no violation (97,383 markers in 14 rules that stock blocks also break are not judged). The
router's own check found no violation on the whole block. The chip's check of the merged layout is
therefore the first one with the deck over all of the block.

The correlation between the flow's pre-route estimate and extraction stays open (61.8% of nets
within 10% against 90%, try 023f). It affects the flow's estimates only, since sign-off and the
views use extraction.
