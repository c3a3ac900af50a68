Kakariki-NQE implementation plan
================================

Kakariki-NQE is the NVMe host queue engine of our RAID-on-chip adapter. It sits between the PCIe
controller on the west and the RAID core's command dispatcher on the east. It fetches submission
queue entries from host memory over a 256-bit AXI4 master, checks them, gives each a tag and sends
it east on a 512-bit stream. Completions come back from the east on a credit link, and the engine
writes them into the host's completion queues and raises MSI-X vector requests. Firmware sets the
engine up over a register ring on its own clock.

The block is implemented flat, as one level named ``nqe``, on ASAP7 at 1.1 GHz, with 48 queue
pairs, 23 SRAM macros and 91,652 cells after hold repair in release 2.1 (run 023). What is seen at the ports and registers
is in the Kakariki-NQE interface, the signals between units in the Kakariki-NQE microarchitecture,
and the review of this plan in the Kakariki-NQE design review.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 0.909 ns (1.1 GHz) at SS, 0.63 V, 100 C; hold also at FF
   * - Core clock of release 3.0
     - 0.800 ns (1.25 GHz) at the same corners, the release's own goal
   * - Ring clock ``ring_clk``
     - 10 ns, asynchronous to ``clk``
   * - Scan shift
     - 10 ns on both clocks
   * - Uncertainty
     - 25 ps setup, 8 ps hold; 5% on-chip variation on cells and nets
   * - Port budgets
     - West 365 ps, east 455 ps, ring 5 ns, every port 3 ns in shift
   * - Outline
     - Rectangle of about 1.6 to 1, long side east-west, 62% utilization
   * - Routing
     - Signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail
   * - Threshold voltages
     - LVT unrestricted, SLVT at most 35% of cells
   * - Throughput
     - One command every two cycles, one completion per cycle
   * - Latency
     - Command at the east edge at most 10 cycles after its last R beat; completion written at most
       10 cycles after it arrives

Units
-----

The top module only connects units. ``QUEUE_PAIRS`` (planned 128, accepted 48 to 128) sets the
number of queue pairs, and queue pair 0 is the admin queue. It is set to 48, because at 128 the
first synthesis gave 152,899 cells (run 001), above the 110,000 synthesized cells that sign-off
fits in one level on this machine. The size at 48 is given below under Size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``nqe_queue_pointers``
     - SQ tail, fetch pointer and head, CQ tail, head and phase, sizes, enables, classes, faults,
       tags held per SQ and parked completions per CQ, all in flops. The one-cycle CQ update.
   * - ``nqe_doorbell``
     - Decodes a doorbell a cycle, checks it in a stage of its own, then writes from a register.
   * - ``nqe_arbiter``
     - Admin first, then urgent, then weighted round-robin. One grant every two cycles.
   * - ``nqe_fetch``
     - Sizes and issues bursts, keeps 128 burst descriptors, pairs R beats into entries.
   * - ``nqe_fetch_buffer``
     - 128 entries in two banks.
   * - ``nqe_validate``
     - Opcode, fused and PSDT, PRP offset and namespace checks.
   * - ``nqe_tags``
     - Tag allocation from a 512-bit held vector, in-use vector, tag table and tag context writes,
       dispatch east.
   * - ``nqe_completion_in``
     - Credit link, staging, the in-use check of the returned tag.
   * - ``nqe_post``
     - Context lookup, CQ base read, park lists, the 16-byte entry, tag release.
   * - ``nqe_axi_write``
     - AW and W, pairing of slots 2j and 2j+1, B responses, interrupt counts.
   * - ``nqe_interrupts``
     - Coalescing by count and time, the clearing sweep after reset, vector requests.
   * - ``nqe_registers``
     - Register map, cold queue context, counters, diagnostic window.
   * - ``nqe_ring_node``, ``nqe_ring_crossing``
     - The ring node in ``ring_clk`` and the four-phase crossing to the core.
   * - ``nqe_reset_tree``
     - Reset synchronizers and registered reset tree for both domains.

Size
----

The specification estimates about 80,000 cells. Release 1.0 measured 103,801 cells after
synthesis, 110,439 after placement and 118,455 after hold repair (run 017). Release 2.0 measures
80,126 after synthesis. The tables below come from the synthesized netlists of both, split by
``scripts/area_breakdown.py``, which reads each cell's area from the slow-corner Liberty and sorts
it by unit and by what it does. The split by function uses the connections: a hold multiplexer
drives only flops' data pins and reads one of those flops back.

.. list-table:: Cells and area per unit after synthesis, 1.0 (run 017) and 2.0
   :header-rows: 1

   * - Unit
     - Cells 1.0
     - Cells 2.0
     - Area 1.0 (um2)
     - Area 2.0 (um2)
   * - ``nqe_tags``
     - 27,222
     - 12,620
     - 16,009.9
     - 13,862.6
   * - ``nqe_queue_pointers``
     - 21,036
     - 19,801
     - 3,234.9
     - 3,086.8
   * - ``nqe_fetch``
     - 10,536
     - 6,802
     - 1,732.1
     - 1,386.6
   * - ``nqe_axi_write``
     - 10,341
     - 6,662
     - 1,620.8
     - 1,309.9
   * - ``nqe_post``
     - 7,668
     - 7,627
     - 1,162.6
     - 1,160.5
   * - ``nqe_registers``
     - 6,905
     - 7,193
     - 2,047.4
     - 2,089.9
   * - ``nqe_arbiter``
     - 3,912
     - 4,103
     - 568.0
     - 583.6
   * - ``nqe_validate``
     - 2,842
     - 2,831
     - 482.9
     - 482.2
   * - ``nqe_fetch_buffer``
     - 2,567
     - 2,822
     - 6,512.3
     - 6,524.5
   * - ``nqe_interrupts``
     - 2,050
     - 2,056
     - 725.8
     - 727.2
   * - ``nqe_doorbell``
     - 779
     - 770
     - 120.1
     - 119.0
   * - ``nqe_ring_crossing``
     - 505
     - 506
     - 83.2
     - 83.1
   * - ``nqe_ring_node``
     - 320
     - 320
     - 54.2
     - 54.2
   * - ``nqe_completion_in``
     - 313
     - 302
     - 521.1
     - 520.9
   * - ``nqe_reset_tree``
     - 25
     - 25
     - 6.3
     - 6.3
   * - Top level
     - 6,780
     - 5,686
     - 451.4
     - 401.1
   * - Total
     - 103,801
     - 80,126
     - 35,333.0
     - 32,398.4

.. list-table:: Cells and area by function after synthesis, 1.0 and 2.0
   :header-rows: 1

   * - Function
     - Cells 1.0
     - Area 1.0 (um2)
     - Cells 2.0
     - Area 2.0 (um2)
   * - Storage (flops)
     - 25,328
     - 7,386.0
     - 21,209
     - 6,185.3
   * - Hold multiplexers (feedback of a register's own value)
     - 18,793
     - 2,291.5
     - 7,885
     - 966.0
   * - Inverters on a flop's output
     - 18,568
     - 827.9
     - 10,665
     - 474.7
   * - Selection (AO, OA and their inverted forms)
     - 20,451
     - 2,901.6
     - 19,031
     - 2,697.3
   * - Other gates
     - 14,804
     - 1,358.7
     - 15,016
     - 1,385.3
   * - Buffers and other inverters
     - 4,890
     - 283.3
     - 4,708
     - 252.0
   * - Compare and search
     - 805
     - 125.6
     - 1,023
     - 162.1
   * - Clock gates
     - 31
     - 8.6
     - 451
     - 124.9
   * - Arithmetic, ties
     - 131
     - 22.6
     - 138
     - 23.7
   * - Macros
     - 23
     - 20,127.2
     - 23
     - 20,127.2
   * - Total
     - 103,824
     - 35,333.0
     - 80,149
     - 32,398.5

Half of the logic area of 1.0 was flops, and almost a quarter of its cells held a register's value.
The kit's scan flop has no enable and only an inverted output, and synthesis keeps each
register's polarity, so a register that keeps its value costs a flop, a multiplexer that feeds the
old value back and often an inverter. These were the candidates, each with the estimate made
before it was built and what it gave:

.. list-table:: Area recovery candidates
   :header-rows: 1

   * - Candidate
     - Estimate
     - Measured in synthesis
     - Taken
   * - Tag free list as a held vector with a search (see Tag allocation)
     - 4,608 flops, their inverters and the 512-way read mux, about 13,000 cells
     - 102,871 to 89,980 cells, 35,287 to 33,227 um2
     - yes
   * - Clock gates on the register groups of the write unit, fetch and queue pointers (see
       Register clock gates)
     - A trial that let synthesis gate every enable removed 25,000 cells for 19,800 bits. These
       three units held 9,938 of the bits, so about 12,500 cells
     - 89,980 to 80,126 cells, 33,227 to 32,398 um2 (per unit in the first table)
     - yes
   * - Clock gates inferred by synthesis for every enable
     - 102,871 to 77,860 cells in the trial, 3,494 gates
     - not built
     - no, because clock gates are written in the RTL behind ``nqe_clock_gate``
   * - Register polarity left free in synthesis
     - 661 cells in a trial, and the register checks then cannot pair names
     - not built
     - no
   * - Clock gates on the remaining groups (command data registers, posting stages, register
       unit, CQ pointers)
     - 7,885 hold multiplexers remain, 966 um2. Several take their enable from an input port in
       the same cycle or through deep logic
     - not built
     - no, left for a later release

The specification allows fewer than 48 queue pairs only when synthesis gives more than 110,000
cells, so the design stays at 48.

Memories
--------

Every macro is behind a wrapper ``nqe_sram_<function>`` that holds the macros and a clock gate on
each macro clock pin. The gate is enabled only by an access, because the macros' Liberty clock
power (about 3 mW a pin at 1.1 GHz) is counted on top of the specification's macro power. The
macro Liberty files have one typical view, so sign-off derates them by 10%, and figures that rest
on them are estimates.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
   * - Tag table
     - 8 x ``fakeram_256x128``
     - Two banks by tag bit 0, four 128-bit slices
   * - Tag context
     - 4 x ``fakeregfile_128x64``
     - Four banks by tag bits 8:7
   * - Fetch buffer
     - 4 x ``fakeram7_64x256``
     - Two banks by entry bit 0, two 256-bit slices
   * - Cold queue context
     - 3 x ``fakeram7_128x64``
     - SQ base, CQ base with vector, SQ attributes
   * - Coalescing state
     - 2 x ``fakeregfile_64x64``
     - Two banks by vector bit 0
   * - Completion staging
     - 2 x ``fakeregfile_64x64``
     - Two 64-bit slices, 64 slots

Pipelines
---------

The command path counts cycles from the acceptance of an entry's last R beat (cycle 0). Cycle 1
assembles the entry and writes the fetch buffer, cycles 2 and 3 validate, cycle 4 takes the tag
and writes the tag table and tag context, cycle 5 loads the output register and ``cmd_valid``
rises in cycle 6. Four of the ten cycles are left for stages that placement may ask for. From
release 3.0 the output register loads only in a cycle in which it is empty, so ``cmd_ready``
reaches its valid and count registers alone. A command that waited for ``cmd_ready`` is followed
two cycles later at the earliest, which the tag table's single port asks for anyway; an
uncontended command keeps its cycles. Release 3.0 adds no stage to either path: both counts stay
at six cycles by this count (five by the bench's, which starts at the last beat's acceptance and
ends at the cycle in which the valid is seen).

The completion path counts from the acceptance of ``cpl_valid`` (cycle 0). Cycle 1 writes staging
and reads the tag context, cycle 2 registers the context and carries the CQ number west, cycle 3
reads the CQ base and the CQ's pointers, cycle 4 is the update, cycle 5 adds the base and builds
the beat, and AW and W are valid in cycle 6.

The update in cycle 4 is the block's critical loop. It takes the CQ tail and phase from its own
result of the previous cycle when the CQ is the same, and the CQ head from a checked doorbell
register of the same or the previous cycle. It then advances the tail, toggles the phase on wrap,
tests for full and decides post, park or drop, all in one cycle. The doorbell's enable and size
check is a stage of its own, so only a register enters the loop.

Throughput comes from the tag table's single port serving one write and one read every two cycles,
the fetch buffer's two banks, and the one-cycle update loop. The 128-entry buffer holds 256 beats,
so the command rate holds for host read latencies up to about 240 cycles.

Tag allocation
~~~~~~~~~~~~~~

Release 1.0 kept the free tags in a FIFO of 512 nine-bit entries, 4,608 flops with a 512-way read
mux, although the 512-bit in-use vector already said which tags were taken. From 2.0 the free
list is a vector instead. ``tag_held`` has one bit a tag. A bit is set when its tag is moved into
a head register and cleared when posting returns the tag (``free_valid``), so a held tag is either
waiting in a head, carried by a command on its way east or to its error completion, or still in
use by posting after its completion arrived.

We cannot search ``tag_in_use`` itself. It is set only for commands that pass validation, so a
failed command's tag would look free, and it is cleared at completion intake, several cycles
before posting has read the tag's context and released its table row. It stays as the intake
check of returned tags, exactly as in 1.0.

Two head registers hold the next tags, as the FIFO's head did, so allocation in cycle 4 reads a
register and back-to-back allocations never wait for the search. A head is refilled in every
cycle in which fewer than two heads were full before the pop, so ``allocate`` stays off the search
path, and a refill still follows each pop a cycle later. The search finds the first clear bit of
``tag_held`` at or after a start pointer, wrapping at 511, loads that tag into the head and sets
its bit, and moves the pointer to the tag after it. It works in two levels: 32 groups of 16 bits,
with a find-first on the groups and one inside the chosen group. The start group takes part with
its bits below the pointer masked off, and when no group at or after the pointer has a clear bit
the search starts again from group 0 with nothing masked. No result means all 512 tags are held,
and allocation then waits, as with an empty FIFO. The per-SQ tag limits of the arbiter keep that
from happening in normal operation.

A tag freed in a cycle is seen by the search in the next one. After reset every bit is clear and
the pointer is 0, so tags leave in the order 0, 1, 2 and on, as they did from the FIFO. Once tags
have come back the order differs. The FIFO handed a returned tag out again only after every tag
returned before it, while the search can hand it out in the cycle after its return when it lies
just after the pointer. A repeated completion is therefore dropped as unknown only until its tag
is taken again, which the interface states.

The unit checks its own rules by assertion: a return only of a held tag that waits in neither
head, a load only of a clear bit, never one tag in both heads, and an allocated tag never in use.

Cost and timing: 512 flops replace 4,608, and a 512-bit find-first replaces the 512-way read mux
and the write decoder. The search runs from ``tag_held`` and the pointer to a head register and
the held vector, with no macro or port on it. It is judged at synthesis. If it misses there, the
chosen group is registered and the search takes two cycles, which two heads and one command every
two cycles allow.

Clocks and resets
-----------------

``clk`` drives every core register, the register clock gates of the RTL and, through one clock
gate each, the 31 macro clock pins. The tree grows from the ``clk`` pin on the south edge through
every clock gate, so the tree builder balances the flops behind a gate with the free ones. The
clock gates of the macros hang on the register tree, so the macros are clocked with their
neighbouring flops and not on a separate macro tree. ``ring_clk`` has a small tree of its own in
the north, for the ring node and the ring side of the crossing. Releases 1.0 and 1.1 had no
register gates and built the tree below a trunk buffer half way to the die centre. With the
gates, the builder buffered such a trunk again, and a tree stopped at the gates left their
flops unbalanced.

A register that writes a macro input is one inverter from the pin, and the macro asks for 50 ps of
hold, so 1.0 spent 1,712 hold buffers there. After the tree, such a register gets its clock one
buffer later when its hold to the macro is short of the margin, unless it is on a port path, where
sign-off holds it near the mean arrival, or its own inputs have no room for the delay.

The clocks are asynchronous. The only crossing is the ring crossing, a four-phase handshake whose
request and acknowledge pass through two-flop synchronizers and whose payload is held stable while
the handshake is busy. The core's ready level reaches the ring node through a synchronizer too.

Both resets are asynchronous at the pins, synchronized in their own domain and used as synchronous
resets through two registered tree stages. The minimum lengths are 128 ``clk`` cycles and 16
``ring_clk`` cycles, and the interface specification (Clocks and resets, One reset alone) states
what each reset alone does.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The kit's scan flop has no enable and only an inverted output. A register that holds its value
therefore costs a flop and a multiplexer (mostly ``AO32x1``) that feeds the old value back, and
often an inverter on the flop's output. From 2.0 the large register groups that share a write
enable are clocked through ``nqe_clock_gate`` instead, written in the RTL like the macro gates,
with the test enable on ``scan_en``. Synthesis infers no gates of its own. A gate is used only for
three bits or more, where it costs less than the multiplexers it replaces, and it drives at most
about 32 flops, so wider groups get several gates with the same enable. Enables that come from an
input port in the same cycle keep the multiplexer. Where a register has a synchronous reset, the
reset opens its gate as well.

The gate's enable must arrive a setup time before the gate's clock, which comes earlier than the
flops' clock by the gate's own delay and the wire behind it, so an enable is budgeted for the
gate's setup (40 to 60 ps at SS) plus that insertion. The tree stage moves only the gates that
drive a macro pin and leaves register gates among their flops for the tree builder, which
balances the gated flops with the others. Only the multiplexer is sure to go. An inverter on the
output stays wherever the logic behind the register needs the true value.

Scan
----

Every flop is a scan flop. There are 16 chains on ``clk`` and one on ``ring_clk``, stitched by
location after the first global placement, one domain per chain. Once the tree is built, each chain
is stitched again with the same flops in the order of the tree, so that the flops of one leaf net
follow each other. A shift path is a bare wire from QN to SI, and between two branches of the tree
the derates on the clock paths below their split ate its hold slack, so 1.0 spent 4,748 hold
buffers on SI pins. In run 021 the chains change leaf net 1,230 times in 21,209 flops, against
11,136 times in the order of the first stitch. The stages of a synchronizer stay
next to each other in their chain, and no chain ends on a first stage. Clock gates take
``scan_en`` as their test enable. The shift mode runs both clocks at 10 ns with ``scan_en`` held
at 1.

Floorplan
---------

The outline is this block's own. No outline has been handed to chip integration, and the outline is
derived again from each layout's measured area. The core is sized for 62% utilization after the
clock tree. The area after the tree is the synthesized area grown by what scan, hold repair on the
macro and shift paths and the tree added in the last measured layout, and the macros count in full.
The core is 1.6 to 1 with the long side east-west, rounded to rows and sites, and the utilization
measured after the tree must fall within one point of 62%. The die adds 2.16 um (eight rows) on
every side. At the area of 2.0 (12,271 um2 of cells grown by 1.27 to 15,585 um2, and 20,604 um2 of
macros) this gives a core of 305.64 by 191.16 um and a die of 309.96 by 195.48 um, 60,591 um2 and
1.59 to 1.

The macros must fit that core. Releases 1.0 to 2.0 had the fetch buffer as a 2 by 2 group beside
the tag table along the south edge, a row 318.2 um long. At the area of 2.0 that row set the
width, and the die of release 2.0 was 1.72 to 1. From 2.1 the fetch buffer stands as one column
along the west edge, with its pins facing east into the logic that writes and reads it. The
arrangement needs a core of at least:

.. list-table::
   :header-rows: 1

   * - Direction
     - Made up of
     - Least core
   * - Width
     - 20 um west gap, fetch buffer column (33.25 um), 30 um of logic, eight tag-table macros
       (8 x 16.72 um) with three 12 um channels, 20 um east gap and up to 8.1 um for the grid phase
       of the east macros, less the two margins of 2.16 um
     - 276.96 um
   * - Height
     - four fetch-buffer macros on the 8-row grid (3 x 47.52 um + 46.98 um)
     - 189.54 um

The width leaves 28.7 um to spare, but the height only 1.6 um. If the synthesized cells fall below
about 11,700 um2 (5% under 2.0), the column no longer fits a 1.6 to 1 core, and the floorplan stage
stops with the sizes it needed rather than widening or raising the core (design review, row 61).

The pins of each macro stand in one column along a vertical edge, on M4, and the macros block M1
to M4, so every pin leaves on M4 into the space in front of it and then climbs to M5 and above.
The counts against the tracks:

.. list-table::
   :header-rows: 1

   * - Pin column
     - Signal pins
     - Length
     - Tracks that take them out
   * - Fetch buffer column, east edge
     - 2,084
     - 187.2 um
     - 3,900 M4 tracks straight east into open logic, 54% of them
   * - Fetch buffer channel of 2.0 (for comparison)
     - 2,084
     - 93.6 um
     - 333 M5 and 250 M7 tracks across the 16 um channel, and M6 over the macros
   * - Tag-table channel, 12 um
     - 534 (two macros)
     - 84 um
     - 250 M5 and 187 M7 tracks across the channel, less the straps, and M6 over the macros
   * - West ports crossing the fetch buffer column
     - about 770 (934 nets crossed it in the first placement)
     - 187.2 um
     - about 2,500 M6 tracks over the column (2,925 less the M6 straps), 37% of them, up to 110%
       over the W bus's densest 10 um, which the router spreads along the band

The tag-table channels are as in 2.0, where global routing left them near full but without
overflow. The fetch buffer's pins, which crowded a closed channel in 2.0, now have an open front
twice as long.

The macro positions and the supply straps are derived from each other on any outline. Each macro
steps east by whole sites until no M5 track crosses one of its signal pins, and the M7 straps open
2 um around every macro pin column. In run 012 an M5 track inside a 24 nm pin of the tag context
left over 300 router violations at its via, whichever way the straps were placed (the record of
run 012). The sites, the M5 tracks and the M5 straps repeat every 10.8 um, and the tag table, tag
context and staging keep the phase against them that they had in 2.0, where they routed clean.
The east end of these macros moves by less than 2.7 um east or 8.1 um west of the 20 um gap to
reach it. At other phases the router left markers where the M4 landings of the tag context's
bank 2 met the macro's own supply stripes (22 in run 021a, 6 in run 023a). Macros stand in
back-to-back pairs that face a shared pin channel, except the fetch buffer column, whose pins face
open logic, and at least 15 um from the west and east edges, so the port logic sits behind the
pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - AXI and doorbell port registers, in the 18 um between the pins and the fetch buffer column
       where they fit. A 40 um band (design review, row 55) pulled the write unit across the
       column, and its queue read missed by 11.6 ps at global route (run 023c).
   * - West
     - Fetch buffer as one column, the two banks of a slice next to each other
   * - West centre
     - R assembly and validation in front of the fetch buffer; queue pointers, doorbell, arbiter,
       fetch control, the posting update and the AXI write unit, so the one-cycle loop stays local
   * - North-west
     - Coalescing state and cold queue context along the north edge, 30 um east of the column,
       the coalescing state first, nearer the interrupt pins
   * - Centre and east, south edge
     - The tag table as a row of eight macros in four pairs. The 512-bit command stream runs east
       above it and completion data runs west in the same band, which is where congestion is
       expected.
   * - East
     - Tag context and staging near the ``cpl_`` pins, dispatch and command output registers near
       the ``cmd_`` pins
   * - North centre
     - Ring node and ring crossing, below the ring pins, which stand between the cold queue
       context and the tag context

AXI, doorbell and interrupt pins are on the west edge, command and completion pins on the east
edge, the ring and its clock and reset on the north edge, and ``clk``, ``rst_n`` and scan on the
south edge.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 straps every 10 um for the via
stack, and an M8 and M9 mesh with the block's power pins on M9. Macros connect through the M5 and
M6 straps over them. M8 and M9 carry no signals, so each holds a strap of 1.8 um for each net every
10 um, just under the 2 um width limit of those layers. M9 has 0.4 ohm a square, and with straps
only under the bumps the spread from a bump to cells 25 um away took VSS to 3.4%.

The chip's bumps feed each rail on a 50 um pitch. We assume bump columns at x = 14 + 50i um, with
VDD pads at y = 25 + 50j um and VSS pads at y = 50 + 50j um. Each pad is about 16 um square and joins
the M9 straps of its net under it, two for each pad, and the IR analysis takes five source points
on each of those straps under the pad.

The macro power of the specification is 3 mW for each tag-table and fetch-buffer macro and 1.5 mW
for the others, 52.5 mW in all, and sign-off adds it to the macros' own Liberty power. The grid is
sized for both. The densest load is the row of tag-table macros. A 3% drop is 21 mV at the typical
corner's 0.7 V.

Timing budgets
--------------

From release 3.0 the core clock is 0.800 ns (1.25 GHz) at SS; the specification's 1.1 GHz stays
the longest period that the limits allow, and 0.800 ns is the release's own goal. Each checkpoint
is held to a setup margin at the slow corner: 12% of the period (96 ps) at synthesis, 8% (64 ps)
at placement, 5% (40 ps) after the clock tree and none at sign-off. The margin record gives what
each run held at each checkpoint. Release 2.1 held 109, 73 and 45 ps at 0.909 ns.

A west input leaves 800 - 365 - 25 = 410 ps, less the capture flop's setup, for the path from the
pin to the first register, and an output the same from the launching register, so every port is
registered next to its pin. East ports keep 800 - 455 - 25 = 320 ps. The ring ports run at 10 ns
and keep 5 ns. Port budgets count from the mean clock arrival at the registers, so the tree's
delay cancels at the ports. Synthesis is given a clock latency for that reason; without one its
estimate counted the whole tree against every output and put a bare flop driving ``cmd_data``
5.8 ps short of the synthesis margin.

The macros' clock-to-output is 218 ps in their typical view, 240 ps with the 10% derate, and
their setup 50 ps, so a macro read leaves about 800 - 240 - 25 = 535 ps, about 500 ps behind the
capture flop's setup, for the logic behind it, and a macro input about 725 ps in front. Macro
outputs are registered before they travel.

The crossings of the ring crossing and the reset inputs are bounded at one period of the
capturing domain: 800 ps into ``clk``.

Where the time goes at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 RTL was synthesized at 0.800 ns and laid out on the 2.1 floorplan (run 025, try 025a).
``scripts/path_list.tcl`` lists every endpoint below a slack and ``scripts/path_classes.py``
classes them by unit and cause. The run record gives the classes below 96 ps at placement and
after the clock tree. After the tree the fan-out of ``cmd_ready`` to the 1,024 data registers of
the command output came first (1,030 endpoints, +42.8 ps). It is removed at its cause in the RTL
(Pipelines). On the current RTL and flow (run 029), where hold repair pads with delay cells up to
the stage margin, the latest classes after the tree are these.

.. list-table:: Latest classes after the tree at 0.800 ns, run 029 (margin 40 ps)
   :header-rows: 1

   * - Class
     - Endpoints below 96 ps
     - Worst slack
   * - Coalescing write, from ``tick_now`` and the stage-3 registers to the memories' pins
     - 30
     - +42.6 ps
   * - Interrupt unit logic into its stage-3 word
     - 14
     - +43.5 ps
   * - Queue context writes from the posting unit
     - 17
     - +46.7 ps
   * - Input ``cmd_ready``
     - 5
     - +49.6 ps
   * - Tag table writes, from the posting unit to the memories' data and address pins
     - 23
     - +59.7 ps
   * - Input ``m_axi_arready``
     - 33
     - +64.0 ps
   * - Input ``irq_ready``
     - 10
     - +74.9 ps
   * - Arbiter room, from fetch's sizing registers into the class registers
     - 6
     - +75.0 ps
   * - Input ``m_axi_wready``
     - 101
     - +75.4 ps
   * - Tag search
     - 22
     - +76.2 ps
   * - Cycle-3 CQ read into the ``update_*`` registers
     - 1
     - +95.8 ps
   * - Cycle-4 CQ update loop into ``last_*`` and the result registers
     - none below 96 ps
     -

The AXI ready inputs each select the next value of a port register group, several hundred flops
in all, and the W group spreads east of the fetch buffer column. They hold the margin, so the
RTL keeps them (design review, row 70). The CQ update loop of the specification's known risks
keeps one cycle with more than 96 ps to spare.

The port budgets above count the tree as cancelling at the ports. With the 5% derate on the
clock network it cancels only in part: at SS an input's reference is the late mean arrival and
the capture flop's clock the early one, about 40 ps apart at an insertion of about 340 ps. A west
input thus keeps about 370 ps before the capture flop's setup and an east port about 280 ps
(design review, row 71).

Flow
----

The flow is our own Tcl, one script per stage with a saved database at each, driven by make.
Python writes the technology set-up from the installed kit at build time: don't-use, clock,
hold-fix, tie and tap cell lists, tracks, layer directions and SRAM views. The README names the
tool that runs each step, and ``tools/`` holds what is specific to those tools.
