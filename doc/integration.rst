Kakariki-NQE integration notes
==============================

``nqe`` is the NVMe host queue engine of the RAID-on-chip adapter, delivered as one flat hard block
on ASAP7 at 1.25 GHz, with 48 queue pairs and 23 SRAM macros. It sits between the PCIe controller
on the west and the RAID core's command dispatcher on the east. Firmware reaches it over the
register ring on the north edge. These notes are for the chip team that places the block. The
ports and registers themselves are specified in the Kakariki-NQE interface. Release 3.0 is the
block of release 2.1 at a core clock of 0.800 ns instead of 0.909 ns, on the same floorplan and
with one change at the command output (below). Release 3.1 is release 3.0 with two repairs in the
RTL, to the arbiter's room for grants and to the wrap of the SQ head, and with hold repair done
with delay cells. Release 3.2 is release 3.1 on the same floorplan with a new room rule in the
arbiter, which counts a grant not yet sized as one entry so that the fetch buffer fills again. The
figures here are those of run 029, the layout of release 3.2.

Outline and pins
----------------

The block is a rectangle of 310.230 by 195.480 um with its long side east-west. The fetch buffer
stands as one column of four SRAMs 20 um in from the west edge, the tag table runs along the south
edge, and the coalescing state and cold queue context stand along the north edge. The AXI4 master,
doorbell and interrupt pins are on the west edge, facing the PCIe controller, and reach the logic
across the fetch buffer column. The command stream and the completion credit link are on the east
edge, facing the dispatcher. The register ring with its clock and reset is on the north edge, from
182.2 to 216.8 um, between the coalescing-state and queue-context SRAMs on its west and the tag
context on its east. ``clk``, ``rst_n`` and the scan ports are on the south edge at 113.8 to
117.2 um, in the gap between the fetch buffer column and the tag table. Signal pins are on M4 on
the west and east edges and on M5 on the north and south edges. Each interface has its own stretch
of its edge, with a bus in bit order, so that it arrives as one block of pins next to the logic
that takes it.

The block routes its signals on M2 to M7, and M8 and M9 carry its supply mesh. The abstract view
gives the M9 straps as the supply pins, with obstructions on M8 and M9 over the mesh.

Every functional port is driven or captured by a flop next to its pin, except ``cpl_credit`` and
the ready outputs, which come from a flop through at most one gate. The partners are expected to
do the same, since the budgets below leave little room for logic outside the block.

From release 3.0 the command output register loads only while it is empty, so ``cmd_ready`` goes
to its valid and count registers alone. After each transfer ``cmd_valid`` is low for at least one
cycle, and the dispatcher sees at most one command every two cycles. That was already the
sustained rate of 2.1, and the benches still give 2.0 cycles a command and 5 cycles of latency. A
dispatcher that drops ``cmd_ready`` often loses a little more than before, for example 2.121
against 2.112 cycles a command with ``cmd_ready`` high 90% of the time (design review, row 66).
Cycles lost to ``cmd_ready`` are made up only once fetch delivers less than one entry every two
cycles (interface, Latency).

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

On the 310.230 um outline the columns from x = 14 to 264 um fall on the block, and the pad table
above lists their pads. Sign-off takes these pads alone. Its feed points
(``signoff/nqe.power.toml``, 240 on VDD and 180 on VSS) are written from the final DEF by
``python3 scripts/power_sources.py build/pnr/final.def --out signoff/nqe.power.toml``. The east
46.2 um of the block (the east tag-table pair, the east tag context pair, staging, completion intake
and the command output registers) is then fed on both rails from the column at 264 um alone
(design review, row 60), and both worst drops lie there.

Two more sets of pads have their centres off the block and reach onto it. The column at
x = 314 um reaches 4.2 um over the east edge. Its VSS pads (y = 50, 100 and 150 um) join the VSS
strap at 307.16 um there, while its VDD pads cover no VDD strap (the last is at 300.16 um), so VDD
in the east 46.2 um is fed from the column at 264 um in any case. The VSS row at y = 200 um reaches
3.5 um over the north edge and joins every VSS strap at its north end. With ``--edge-pads`` the
script adds these pads (240 VDD and 208 VSS points). That case holds only if the chip confirms
that those bumps exist, and it adds feed points on VSS alone.

.. list-table:: Static IR drop of the block against 3% (sign-off of run 029)
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - Pads whose centres lie on the die (signed off)
     - 1.63% (11.4 mV) at x = 296.7, y = 150.9 um
     - 1.76% (12.3 mV) at x = 296.8, y = 150.7 um
   * - With the pads that reach onto the block (``--edge-pads``)
     - 1.63% (11.4 mV), the same point
     - 1.39% (9.7 mV) at x = 58.5, y = 72.4 um

The first row comes from the whole sign-off run of 029, the second from a run of its ir group alone
on the feed points of ``--edge-pads``. The chip's grid from the supply to the pads therefore has
about 1.4% left on VDD and 1.2% on VSS, because the two drops add. If the chip confirms the bumps at
x = 314 um and y = 200 um, VSS has about 1.6% left. A placement that puts the bumps elsewhere over
the block needs the analysis again, since the drop grows with the distance from a cell to its
nearest pad. The block's power in the same layout is 102.9 mW on the workload bench (functional
mode, TT, ``clk`` at 0.800 ns), of which 57.6 mW is macro power with the specification's 52.5 mW
included.

Clocks
------

.. list-table:: Clocks (insertion from the clock pin to the register clock pins, run 029)
   :header-rows: 1

   * - Clock
     - Period
     - Source and partners
     - Mean late insertion SS / TT / FF
     - Skew at SS
   * - ``clk``
     - 0.800 ns (1.25 GHz) functional, 10 ns in shift
     - The adapter's core clock. It also clocks the PCIe controller's AXI slave, doorbell source
       and interrupt input, and the dispatcher.
     - 332.8 / 251.1 / 205.0 ps over 20,993 registers; the 31 macro clock pins 333.4 ps at SS
     - 75.2 ps
   * - ``ring_clk``
     - 10 ns (100 MHz) in both modes
     - The register ring's clock, with no phase relation to ``clk``
     - 119.4 / 87.6 / 70.0 ps over 225 registers
     - 6.6 ps

At SS the register clock pins of ``clk`` see 316.3 to 391.5 ps and its macro clock pins 313.8 to
354.3 ps. Sign-off holds the block's own 1,976 port registers of ``clk`` within 40 ps of the mean
clock arrival, and in run 029 the farthest of them, ``u_fetch.address_queue[73]``, arrives 24.8 ps
after it at SS. The chip's ``clk`` tree must bring the partners' port registers to the block's mean
register arrival, since the port budgets count from it (see below). The constraints add 25 ps of
setup and 8 ps of hold uncertainty on both clocks, and 5% on-chip variation on cells and nets (10%
on the macros, which have a typical view only).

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
309.2 ps after the clock edge at SS in run 029 (on the hand-off SPEF, with the BUFx2 driving cell
that the SDC puts on ``clk``). If the chip clocks the PCIe controller's launching register at that
same moment, the controller has 365 ps for its clock-to-output and the wire, and the block keeps
800 - 365 - 25 = 410 ps for the path to its first register. An east port keeps
800 - 455 - 25 = 320 ps. With the 5% derates the block's own timing launches that input at the
reference register's late arrival (332.4 ps) in the setup check and at its early arrival
(286.0 ps) in the hold check, while the capture flop is clocked at its early arrival in the setup
check. About 40 ps of each budget go to that difference, so a west input has about 370 ps and an
east port about 280 ps before the capture flop's setup (implementation plan, Timing budgets).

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
SPEF for each corner below, the netlist with and without supply pins, and the SDC of each mode. How
the views are made and what each holds is described in *Kakariki-NQE hand-off views*.

.. list-table:: Corners of the views (slack on the hand-off SPEF, functional mode, run 029)
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
     - Setup
     - Hold
   * - SS
     - 0.63 V, 100 C
     - Setup at 1.25 GHz and the port budgets
     - +44.2 ps
     - +29.3 ps
   * - TT
     - 0.70 V, 25 C
     - Typical delays; the 3% drop is counted from its 0.7 V
     - +139.1 ps
     - +17.2 ps
   * - FF
     - 0.77 V, 0 C
     - Hold
     - +186.3 ps
     - +10.5 ps

There are two modes, each with its own SDC. The functional mode holds ``scan_en`` at 0 and runs
``clk`` at 0.800 ns. The shift mode is described below. The whole sign-off run of 029 timed both
modes on its own extraction, with +35.3 ps of setup at SS and +11.6 ps of hold at FF. At TT and FF
it found +137.6 and +175.0 ps of setup, and at SS and TT +29.5 and +17.4 ps of hold. Its worst
setup path starts at an input and its worst hold path ends at a scan input, and neither touches an
SRAM. The FF hold figure of the table does, since its path ends at a fetch buffer SRAM (see
Estimates and open items).

Scan and the shift mode
-----------------------

Every flop is a scan flop. There are 17 chains: chains 0 to 15 on ``clk`` with 1,312 or 1,313 flops
each, and chain 16 on ``ring_clk`` with 225 flops (run 029). A chain holds flops of one clock only,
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
In run 029 neither worst path of sign-off touches an SRAM. The setup path at SS runs from the input
``m_axi_awready`` to the register ``u_axi_write.m_axi_wdata[179]`` (+35.3 ps), and the hold path
at FF from ``u_ring_crossing.answer_data[14]`` to the scan input of
``u_ring_crossing.answer_data[2]`` (+11.6 ps). The latest path into an SRAM is the coalescing write
at SS, from ``u_interrupts.stage3_entries[2]`` through the coalescing threshold test to the pin
``wdata_in[30]`` of the coalescing-state SRAM ``u_interrupts.u_coalescing.u_bank1_slice0`` (+45.9 ps
on the hand-off SPEF). The nearest hold path into an SRAM is the fetch buffer write at FF, from
``u_fetch.first_beat[117]`` to the pin ``wd_in[117]`` of ``u_fetch_buffer.u_memory.u_bank0_slice0``
(+10.5 ps on the hand-off SPEF).

Sign-off limits the clock slew at the register clock pins to 60 ps at TT. Its worst in run 029 is
38.5 ps, at ``u_axi_write.queue[960]$_DFF_P_/CLK``, and none of the 21,218 register clock pins is
over the limit in either mode. The flow's clock reports on the hand-off SPEF give 34.9 ps at worst
at TT, at ``u_axi_write.queue[1286]$_DFF_P_/CLK``, and 45.2 ps at SS, at
``u_queue_pointers.sq_head[280]$_SDFF_PP0_/CLK``, so the tree meets its own aim of 50 ps at SS,
which is set on placement's wire estimate. Inside the tree the input of ``clkbuf_5_9_0_clk``
reaches 46.1 ps at TT and 53.1 ps at SS. The block's SDC sets no clock-path slew limit, so the
flow's clock reports list these slews without judging them, and the sign-off limit applies to the
register clock pins alone.

The whole sign-off run of 029 with ``--record`` gave SIGNOFF PASS with 28 checks passed. The checks
frozen, antenna, rebuilt, levels and faults do not apply, and record wrote its 17 figures without
comparing them. The sign-off figures of these notes come from that run. The project's own checks
followed on the same layout. The unit tests and their injected faults, the views check and
read-back, the stage margins, the floorplan check, the four-state simulation, the equivalence check
of the final netlist and scan shift on all 17 chains passed, and the correlation check failed
(below). The release run on a clean checkout of fb22899 (run 030) rebuilt the same DEF and gave
SIGNOFF PASS with every check that applies, 29 in all, with the same figures.

The design-rule deck of sign-off runs on a sample of the die's windows (128 of 640 in the whole
run of 029) and found no violation (95,939 markers in 15 rules that stock blocks also break are
not judged). The router's own check found no violation on the whole block. The chip's check of the
merged layout is therefore the first one with the deck over all of the block.

The correlation between the flow's pre-route estimate and extraction stays open. On run 029, 61.0%
of the 14,993 nets over 20 um have an estimated wire capacitance within 10% of extraction, against
90%, and 2 of 46,085 endpoints differ in setup slack by more than 40 ps (5% of the period), the
most by 61.3 ps at ``u_tags.u_tag_table.u_bank0_slice0/wd_in[18]``. It affects the flow's estimates
only, since sign-off and the views use extraction.
