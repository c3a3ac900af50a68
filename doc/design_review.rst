Kakariki-NQE design review
==========================

The plan was reviewed against the block implementation specification by readers who had no part
in it and were given only the specification and the plan. They worked concrete cases through it
and reported faults that they could show. A second reading of the plan added cases 15 to 19. Each
row gives the failing case, its severity, the fix now in the plan or the reason for none, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

The architecture changes of cases 15 to 19 were then reviewed in the same way, by two readers who
were given only the specification, the plan, the interface and the microarchitecture. They
reported twenty cases, merged here into rows 20 to 35. Each was then worked against the RTL, by
reading and, for the high ones, by a directed simulation on a copy of the testbench. Three were
faults of the RTL and were fixed before the freeze (cases 20 to 22), two stay open as limits of
this design (23 and 24), and the others were handled in the RTL but not stated in the documents,
which now state them (25 to 35).

The change of release 1.1 (row 24) was worked through in the same way, case by case, against the
specification, the interface and the RTL change, by reading and by directed simulation of the
write unit and the queue pointers together. Rows 36 to 41 are what it showed.

The changes of release 2.0 (tag allocation and register clock gates) were worked through in the
same way, case by case, against the specification and the changed plan, by one reader who had no
part in them, by reading. Rows 42 to 51 are what it showed.

The floorplan change of release 2.1 (the fetch buffer as one column on the west edge, the cold
queue context and coalescing state moved east along the north edge, and the core sized at 1.6 to 1
from the area) was worked through in the same way, by one reader who had no part in it, by reading
and calculation. The reader had the specification, the plan, the interface, the integration notes,
the hand-off views, the changed floorplan and pin scripts with their macro positions, the placed
DEF and picture of a trial placement of the new arrangement, the congestion map of run 021, and
the final DEF and hand-off port timing of release 2.0. No layout of 2.1 had been routed at that
time. Distances were measured on the two DEFs, that of 2.1 being placed but without a clock tree,
and the IR figures come from a model of the M8 and M9 mesh alone, so both are estimates. Rows 52
to 62 are what it showed.

The layout of release 2.1 (run 023) then gave the following on these rows. The tag-table channels
stayed at 12 um, and global route left 2 overflowing gcells and no M6 overflow over the fetch
column (rows 53 and 54). The fix of row 55, a 40 um band for the west port registers, was tried in
023c and not kept: the write unit then straddled the column, and its queue read missed by 11.6 ps
at global route. The west ports meet their budgets at sign-off with the column at 20 um, and
setup at SS is +99.0 ps (row 56). Hold at FF is +5.9 ps at sign-off, at a queue-context macro
input (row 59). The feed-point script now takes the pads of the column at 314 um, as its header
states, and sign-off reads 1.63% on VDD and 1.29% on VSS (row 60). The plan states the height
limit of row 61, and the documents of row 62 were written again on 023f. One fault that the
review did not foresee came up at sign-off: a write-unit clock gate's net across the column
reached 65 ps of slew at TT against 60 ps (023d), and the tree now aims at 50 ps.

The change of release 3.0 (the core clock at 0.800 ns, the command output register loaded only
while empty, and a clock latency in the synthesis estimate) was worked through in the same way,
case by case, by one reader who had no part in it. The reader had the specification, the plan's
Pipelines, Timing budgets, Floorplan and Clocks and resets sections, the interface, the RTL and
its 3.0 change, the review's earlier rows, the path classes of try 025a after the tree and at
placement, and the stage, path and clock reports of one try laid out at 0.800 ns. That try
turned out to carry the 2.1 RTL (row 73). The CQ update, the tag search, the latency counts and
the budgets were worked by reading and calculation, and distances were measured on the try's
final DEF. The command dispatch was simulated alone, on the 3.0 RTL and on a copy with the 2.1
load rule, with a source at one command every two cycles and ``cmd_ready`` held high, stalled
for 10 cycles or random, and with a planted fault to show that the write register assertion
fires. No synthesis or layout was run for the review, and no run covered the CQ update or the tag
search. Rows 63 to 74 are what it showed. Rows 69, 70 and 72 were then read again on try 025b,
the first layout of the 3.0 RTL, which run 025 signed off at +61.4 ps of setup and +8.1 ps of
hold.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 16 burst descriptors, 128 queues at depth one and a 100-cycle read latency give one
       command per 6.25 cycles instead of 2.
     - high
     - A descriptor FIFO as deep as the buffer (128). The rate holds up to about 240 cycles of
       read latency with one-entry bursts: the arbiter counts a grant not yet sized as one entry,
       so the buffer fills to its last entry.
     - ``workload``: one-entry bursts, 200-cycle latency, ``cmd_cycles_per_command`` at most 2.0;
       queue-and-fetch unit bench ``fetch_rate``: one-entry bursts, 240-cycle latency, at least
       1,960 entries taken in 4,000 cycles
   * - 2
     - The arbiter could grant a queue again before its fetch pointer moved, so entries were
       fetched twice and the SQ head passed slots never read.
     - high
     - Burst sized in the grant stage from flops, fetch pointer moved the next cycle, the queue
       masked until then.
     - ``arbitration``: one SQ with ARREADY held low in stretches; RTL assertions on double fetch
       and head order
   * - 3
     - A burst could cross a 4 KB boundary, and write pairing could join slots 5 and 6, or the
       last slot and slot 0.
     - high
     - Bursts end at the next 4 KB boundary. Only slots 2j and 2j+1 of one CQ share a beat.
     - ``queues``: fetch pointers 57 to 63 mod 64, odd CQ sizes; the AXI slave model checks
       boundaries, addresses and strobes
   * - 4
     - Parked completions kept their staging slots and credits, so one full CQ took every credit
       and stopped the admin queue.
     - high
     - Parking by tag. The staging slot and credit are released at once.
     - ``cqfull``: CQ 0 keeps posting while another CQ holds 85 parked completions; release in
       order; disable flushes and returns every tag
   * - 5
     - A core reset alone left the partners' rights standing: double credits, a stale AW, old R
       beats, a lost first ring flit.
     - high
     - ``rst_n`` resets the whole ``clk`` domain, partners included. The engine is the only credit
       source. The ring master waits 6 cycles after ``ring_rst_n``.
     - ``reset``: each reset alone in mid-traffic, an access in the first permitted cycle, both at
       minimum length from a random start
   * - 6
     - A core reset during a ring read could reset the crossing's payload, so the read ended with
       zero data and an OK status.
     - medium
     - Payload registers without reset, changed only while the handshake is idle.
     - ``reset``: ``rst_n`` in each core cycle of a ring read
   * - 7
     - A repeated completion was not caught before posting released the tag, so the tag went back
       twice and two commands shared it.
     - medium
     - The in-use bit is checked and cleared at intake, with a bypass for the same tag in
       consecutive cycles.
     - ``errors``: repeated tags back to back and 500 cycles apart with the CQ full; free list
       assertion
   * - 8
     - Stitching by location could separate a synchronizer's stages or end a chain on a first
       stage.
     - medium
     - Stages kept consecutive, no chain ends on a first stage.
     - Sign-off crossings in ``shift`` on the stitched netlist; the scan shift simulation
   * - 9
     - With free-running macro clocks and one source point per bump, the static drop came to
       about 5% against 3%.
     - high
     - A clock gate on each macro clock pin. Several source points under each bump pad. The grid
       sized for Liberty plus the specification's macro power.
     - Sign-off power and IR drop
   * - 10
     - The completion path ran from the tag context in the east to a 128-to-1 pointer read in the
       west in one cycle, 883 ps against 836 ps.
     - high
     - The tag context output is registered and the CQ number travels west in its own cycle.
     - Placed timing of the posting paths; ``latency``: ``cpl_latency_cycles`` at most 10
   * - 11
     - The ring ports were held to the 3 ns budget in shift mode, and the cell ceiling allowed
       240,000 cells.
     - medium
     - The ring budget covers both modes. The cell limit stays a ceiling; the 80,000-cell target
       is tracked by our own count and ``QUEUE_PAIRS``.
     - Sign-off ``sdc`` in ``shift``; cell count per unit at each synthesis
   * - 12
     - The free list fed the tag-table addresses through a 512-to-1 read in one cycle, 872 to
       957 ps.
     - medium
     - The next two tags are held in registers at the free list's output.
     - Placed timing of the allocation path
   * - 13
     - Sized from synthesized area, the outline ended at 64 to 68% utilization after scan, hold
       buffers and the tree.
     - medium
     - Outline sized from the area after the clock tree. ``QUEUE_PAIRS`` set from the first cell
       count.
     - Utilization and cell count scripts after the clock tree
   * - 14
     - With the doorbell check in the write cycle, the same-cycle bypass pulled a 128-to-1 size
       read into the update loop, about 1,190 ps.
     - medium
     - The doorbell is checked in its own stage and bypassed from a register.
     - Placed timing of the update loop; ``cqfull`` and ``protocol``: back-to-back completions
       with head doorbells around them to one CQ
   * - 15
     - A queue pair disabled and set up again received the old queue's fetched entries and
       completions, which were written into the new CQ with old command identifiers.
     - high
     - Entries returned for a disabled SQ are discarded and their tags released. Completions to a
       disabled CQ are dropped. Enabling a queue is refused while it is busy.
     - ``queues``: disable and re-enable with work outstanding
   * - 16
     - One CQ that the host stopped reading collected all 512 tags in parked completions, so a
       fetched command waited for a tag, the buffer filled and every queue stopped, admin
       included.
     - high
     - Tags are reserved at the grant, so no fetched entry waits. 16 tags stay free for the admin
       queue, and a per-SQ limit caps what one queue holds. Several SQs that all map to the
       stopped CQ can still take all but the admin reserve; the admin queue then goes on.
     - ``cqfull``: a CQ the host stops reading while the other queues go on; ``errors``: the 496
       and 512 tag pool
   * - 17
     - The error completion of a failed command had no tag, so it could not park when its CQ was
       full, and it blocked validation or posting.
     - high
     - A failed command takes a tag and tag context. Its error completion enters posting through
       a register of its own and parks like any other.
     - ``errors``: every validation failure, with write errors on CQs that hold parked
       completions
   * - 18
     - The interrupt vector was read from the SQ's attributes, so an SQ mapped to another CQ
       raised the wrong vector.
     - medium
     - Vector and interrupt enable belong to the CQ and sit in the CQ base word, which posting
       reads.
     - ``interrupts``: vectors taken from the CQ configuration
   * - 19
     - A second ring request during an access had no defined outcome, and a master that
       pipelined requests lost one.
     - medium
     - The node answers it at once with a busy response in its own slot, and the master retries.
     - ``ring``: busy responses to back-to-back requests
   * - 20
     - A CQ disabled with 235 parked completions could be enabled again while posting was still
       dropping its old list. Completions to the new queue that had to park then were dropped with
       them, and the CQ showed parked entries with an empty list.
     - high
     - The CQ stays busy, and its enable is refused, until posting has emptied its old list
       (``cq_flushing``). RTL change before the freeze.
     - ``queues``: an enable right after the disable is refused, and the CQ is enabled again once
       300 parked completions are dropped
   * - 21
     - A completion with an unknown tag, in the cycle in which that tag was handed to a new
       command, cleared the new command's in-use bit. Its real completion was then dropped as
       unknown, and its SQ kept the tag.
     - high
     - Intake clears the in-use bit only for a known tag. RTL change before the freeze.
     - ``errors``: a stray completion of the next command's tag, 0 to 12 cycles after its entry
   * - 22
     - The release engine served the lowest CQ with parked completions first, so a CQ whose
       releases kept posting held back another CQ's releases for as long as its traffic lasted.
     - high
     - CQs are served in turn, starting after the CQ served last. RTL change before the freeze.
     - ``cqfull``: two CQs with parked completions, one of them still receiving, take turns
   * - 23
     - Releases are made one at a time, one every 12 cycles for the whole engine, and a CQ parks
       its new completions while its list is not empty. A CQ that filled once and keeps receiving
       completions faster than that posts at the release rate (0.083 a cycle in the directed run,
       against 0.255 without the fill).
     - medium
     - None in this design: overlapping releases would need a new release engine. The rate is
       stated in the interface (Full CQ and parking).
     - Open
   * - 24
     - A CQ counts as busy while a write to any CQ awaits its B response, so under steady traffic
       on one CQ no other CQ can be enabled.
     - medium
     - Fixed in release 1.1, as an ECO: the AXI write unit compares the configured and the status
       CQ with the CQ of its input, of each queued entry and of each response record in use, and
       the flush queue is compared per CQ too. This is smaller than per-CQ write counts (128
       counters of five bits). The rule is stated in the interface (Queue set-up).
     - ``cq_busy``; ``tests/write_busy`` (every CQ queried in every cycle, with the write queue and
       the response records full); equivalence of the ECO layout with the patched RTL
   * - 25
     - A head doorbell applied while its CQ's first park was still on its way to the list could be
       lost, and releases of one list could pass each other.
     - high
     - No fault: each CQ has a sticky release flag, one release is in flight at a time, and only
       the list head is popped.
     - ``cqfull``: head doorbells stepped around a park
   * - 26
     - An error on a queue that was already disabled could fault it, and the fault could outlive
       the next enable.
     - high
     - No fault: an error on a disabled queue sets only the status bit, and enabling clears the
       fault. Now stated in the interface.
     - Directed simulation during the review (not in the bench)
   * - 27
     - A parked completion had no named storage, and a burst granted but not yet queued when its SQ
       faulted could keep its tag reservation.
     - high
     - No fault: a parked completion is held in slice 0 of its tag's tag-table row, and tags are
       reserved only when the burst is queued for AR. Now stated in the documents.
     - ``cqfull``, ``errors``
   * - 28
     - A write with the enable bit set to an enabled queue could be refused and leave the queue
       disabled, or reset its pointers.
     - high
     - No fault: such a write changes nothing. Now stated in the interface, with the interrupt
       enable among the fields fixed while a CQ is enabled.
     - Directed simulation during the review (not in the bench)
   * - 29
     - After a core reset alone, a ring write in flight could be carried out again, and the cold
       queue context could keep its old words although the register map gives 0.
     - high
     - No fault: the core side waits to see the request low after its reset, and a sweep clears the
       three context memories. Now stated in the documents.
     - ``reset``; directed simulation during the review
   * - 30
     - After a ring reset alone during a long core access, the old acknowledge could complete a new
       request.
     - high
     - No fault: a new request waits until the abandoned access has finished in the core. Now
       stated in the interface.
     - Directed simulation during the review (not in the bench)
   * - 31
     - A master that fills every slot with requests to the engine keeps the finished access's
       response from leaving.
     - high
     - Not an RTL fault: the response needs an empty slot. The interface now asks the master to
       leave empty slots and to wait for a response before its next request to the engine.
     - Directed simulation during the review (not in the bench)
   * - 32
     - A ring access to the CQ base memory waits while completions post on consecutive cycles.
     - medium
     - The wait is bounded (about 1,000 cycles). Now stated in the interface.
     - Directed simulation during the review (not in the bench)
   * - 33
     - The vector used at the B response, the threshold compare and the order of waiting interrupt
       requests were not given.
     - medium
     - The vector and enable are those at posting, a request comes when the count exceeds the
       threshold, and ``irq_vector`` holds while it waits. Now stated in the interface.
     - ``interrupts``
   * - 34
     - Tag budgets were not derived, the order of error completions against east completions and
       the point at which entries of a disabled SQ are discarded were not given, and several
       returns could meet in one cycle.
     - medium
     - Now stated in the documents: ``TAG_LIMIT`` at least half the round trip, error completions
       ahead of later east completions, discard when validation takes the entry, and one tag return
       and one drop a cycle.
     - ``workload``, ``errors``, ``queues``
   * - 35
     - The windows around each reset in which a request gets the error response, and the cycle at
       which ``ring_out_valid`` falls, did not match the synchronizer delays.
     - medium
     - The interface now gives the windows (4 ``ring_clk`` cycles after ``rst_n`` falls, 3 after
       the core is ready) and 5 or 6 cycles for the fall.
     - ``reset``, ``ring``
   * - 36
     - The text "a write counts until the cycle after its B response is taken" read as if an enable
       in the cycle after the handshake were taken. That enable would let the old write's error
       fault the new CQ. The RTL refuses it, and takes the enable two cycles after the handshake,
       when the error finds the CQ still disabled. Nothing else keeps the new queue safe there.
     - medium
     - The interface now states both cycles and the outcome of an error of the old write, and
       Requests on one resource has the two meetings.
     - ``tests/cq_enable`` (every offset from three cycles before the handshake to four after,
       OKAY and error responses); ``cq_busy`` (the boundary found through the ports)
   * - 37
     - An SQ may be enabled again once its CQ is not busy, but on a CQ shared with other active SQs
       the busy bit clears only between their writes, so the wait has no bound. "Not busy" alone
       is also not enough: a model run that enabled the SQ once its writes had their responses,
       before the host read the entries, reported an SQ head past the tail.
     - medium
     - The interface now asks for both, and states the wait. Per-SQ write counts and a third query
       would let the hardware refuse such an enable; not in this release.
     - ``protocol`` (stale SQ head case); the model run was made during the review and is not
       committed
   * - 38
     - A completion that reaches posting after its disabled CQ was enabled again posts into the
       new queue with its old CID.
     - low
     - Not new in 1.1: it needs an SQ that still holds tags when its CQ is disabled, which the
       deletion order of the interface rules out.
     - ``queues``
   * - 39
     - The interrupt count of an old write is taken at its B response, which can come after the
       CQ was enabled again with the same vector.
     - none
     - As stated: the vector and enable are those at posting.
     - ``interrupts``
   * - 40
     - The protocol model's CQ enable rule is per CQ, so 1.1 now matches it (the 1.0 RTL was
       stricter). It holds one write and no error response, so it does not reach row 36.
     - low
     - None.
     - ``make model``
   * - 41
     - The CQ busy term is now logic through 25 compares to the 128 CQ enables, where 1.0 had a
       register.
     - medium
     - Closed in the ECO layout by its own repair round; the path from
       ``u_registers.config_queue`` is the block's worst.
     - Sign-off timing of the ECO layout
   * - 42
     - The search takes the first group with a clear bit, counting from the start group. With the
       pointer at 8, tags 0 to 2 and 100 free and tags 3 to 15 held, group 0 is chosen and the
       search inside it from bit 8 finds nothing. The pointer never moves, so the heads stay empty
       while four tags are free and allocation stops for good.
     - high
     - The start group enters the group search with its bits below the pointer masked off, and
       those bits come back as a 33rd group after the wrap. No result then means that all 512 tags
       are held.
     - New directed test ``tag_search_wrap``: all 512 tags taken after reset, tags 3 and 7 returned
       (pointer at 8), then 0, 1, 2 and 100, and the next four commands must take 3, 7, 100 and 0
   * - 43
     - The search path has no delay figure. It chooses among 32 groups from the pointer, selects
       16 bits, runs a second find-first and an encoder, and then decodes the tag to set its held
       bit and move the pointer. Its load also waits for ``allocate``, which waits for
       ``command_valid`` and the bank checks against park, release and link writes. The 512-to-1
       read of row 12, a path of about the same depth, took 872 to 957 ps.
     - medium
     - Refill from the head count before the pop, so ``allocate`` leaves the search path and a
       refill still follows every pop one cycle later. If the first synthesis misses the search,
       register the chosen group and finish in a second cycle, one search every two cycles, which
       two heads and one command every two cycles allow.
     - Timing of the allocation path at synthesis and after placement; ``workload``
       (``cmd_cycles_per_command`` at most 2.0) and ``latency``
   * - 44
     - The free list's assertions go with it, and row 7 relies on them. If a repeated completion
       passed intake, posting would return its tag twice. A tag loaded into a head again before
       the second return loses its held bit, and the next search loads it into the other head as
       well, so two commands carry one tag and nothing in the unit reports it. A return and a load
       of the same bit can also meet in one cycle, and the plan does not say which wins.
     - medium
     - The plan lists the unit's own rules in their place: a return only of a held tag that is in
       neither head, a load only of a clear bit, never one tag in both heads, and an allocated tag
       never in use.
     - ``errors`` (repeated tags) and ``cqfull`` (flush returns) with these assertions in the tag
       unit; a double return planted in a copy of the RTL must fail them
   * - 45
     - The plan says nothing outside the unit depends on the order, but the distance to reuse
       changes. The FIFO handed a returned tag out again only after every tag returned before it.
       The search can hand it out two cycles after the return when it lies just after the pointer.
       A repeated completion that comes later is then taken as the new command's own and posts the
       old result under the new CID, where the interface says that a repeat is dropped.
     - low
     - No RTL change, since the east must not repeat a completion. The interface says that a
       repeat is dropped only until its tag is handed out again. The stray phase of ``errors``
       relies on tags 0 to 12 leaving in order after reset, which the search keeps.
     - New directed test ``tag_reuse_repeat``: a tag returned just after the pointer, taken by the
       next command, then a repeat of its old completion with the outcome the interface gives
   * - 46
     - The specification places clock gates behind wrappers in hand-written RTL, and the plan has
       synthesis infer them. The inferred gates are in no RTL file, so the RTL bench runs and the
       four-state check never exercise them, and the technology set-up bars ICG cells from
       synthesis because gates are to come only from the RTL.
     - high
     - Instantiate ``nqe_clock_gate`` in the RTL for each register group chosen for a gate, with
       its test enable on ``scan_en`` as the macro gates have it, and let synthesis infer none.
       Rows 49 and 51 then close too.
     - Review of the 2.0 RTL; every bench run on the RTL and the netlists; the four-state check
   * - 47
     - One ``ICGx1`` cannot drive a wide set of registers. In the slow Liberty its output reaches
       50 ps of transition at 5.76 fF and 96 ps at 11.52 fF, and a scan flop's clock pin takes
       0.46 fF, so about ten flops fit the tree's 60 ps slew. ``output_data`` of the tag unit puts
       512 flops (236 fF of clock pins) behind one gate on ``output_load``, so the tree must buffer
       behind the gate and the enable loses those buffers as well as the gate. That enable comes
       from ``cmd_ready``, an east input with 429 ps left, and the write unit's output copy is
       enabled from ``m_axi_awready`` and ``m_axi_wready``.
     - medium
     - The plan limits each gate to the flops that it drives within the slew, with gates cloned
       by location, and budgets an enable as the gate's setup (40 to 60 ps at the slow corner)
       plus the insertion delay behind it. Enables taken from input ports in the same cycle keep
       the multiplexer. The reset term puts the ``core_reset`` copies on gate enables, and they get
       the same budget.
     - Sign-off clock slew and setup at the slow corner, on the paths from ``cmd_ready``,
       ``m_axi_awready`` and ``m_axi_wready`` in particular; CI flow slack after the clock tree
   * - 48
     - The layout flow treats every ICG cell as a macro gate. The clock tree stage moves each gate
       next to its macro pin and stops on a gate that drives no macro, so it stops on the first
       register gate. The plan does not change it.
     - medium
     - The tree stage moves only the gates that drive a macro pin, and leaves register gates among
       their flops for the tree builder.
     - CI flow at full size through the clock tree and routing
   * - 49
     - Equivalence pairs registers by name and compares their next state. In the netlist a gated
       register's next state is its data input alone, where the RTL lets the enable choose between
       the data and the old value, so every gated register differs unless the checker knows the
       gate. The plan does not mention equivalence.
     - medium
     - With the gates in the RTL (row 46) both sides hold the same gate, and the check stays as it
       is, with ``scan_en`` at 0. Inferred gates would need synthesis's record of them passed to
       the checker.
     - CI equivalence of the first 2.0 netlist; a copy with one gate enable inverted must fail it
   * - 50
     - The plan counts the inverter on each flop's output as a cost of the enable (some 40,000
       cells for 20,000 bits). The inverter comes from the kit's inverted-output flop and the kept
       register polarity, and it stays on a gated register that drives logic. Only the
       multiplexer goes. A gate on one bit costs more than it saves (``ICGx1`` 0.262 um2 against
       0.117 um2 for ``AO32x1``), and ``tag_held`` and ``tag_in_use`` hold 1,024 bits with an
       enable each.
     - medium
     - The plan expects about half the saving, less the gates, and gates only sets of three bits
       or more, where one gate costs less than the multiplexers it replaces.
     - Cell and area count per unit at the first 2.0 synthesis, against run 010
   * - 51
     - The four-state check runs on the RTL, where ``if (enable)`` with an unknown enable keeps
       the old value. In the netlist an unknown enable makes the gated clock and its flops
       unknown. After ``rst_n`` falls, ``core_reset`` stays unknown until the reset has passed the
       two synchronizer and two tree stages, and every gate with the reset term in its enable
       clocks unknowns meanwhile. The 128-cycle reset clears these, but the RTL check cannot show
       a case that it would not clear.
     - low
     - With the gates in the RTL (row 46) the check sees them through the cell model that it
       already loads. Inferred gates would need the check run on the synthesized netlist as well.
     - Four-state check on the RTL with the gates and on the synthesized netlist (``+no_reset``
       must still fail)
   * - 52
     - The fetch column's east edge carries 2,084 pins over 189 um. In each macro the 256 read
       pins and the 256 write pins stand on every M4 track (0.048 um), each set within 12.24 um.
       In 2.0 all 2,084 faced one 16 um channel on the south edge, whose only open end passes about
       530 M5 and M7 tracks, so most of their nets had to leave over the macros on M6, and the
       channel was near 100% in the congestion map of run 021.
     - none
     - No fault. Each band now faces open logic. Its 256 nets leave east on their own M4 tracks,
       with 164 M6 tracks over the band besides, and spread over the 30 um before the cold queue
       context and the 67 um before the tag table.
     - Global route of the first 2.1 layout: overflow and congestion map along x = 53 to 83 um
   * - 53
     - The tag-table channels are as in 2.0: 534 pins a channel (267 a side at 0.288 um) along
       84 um in 12 um, closed at the south edge. Its north end passes about 400 M5 and M7 tracks,
       so at least 130 nets a channel end in it or leave over the macros on M6, the only
       horizontal layer above them. Over the pair at x = 211 to 245 um, 734 nets of the trial
       placement have all their pins below the row's top on both sides (773 in 2.0), against
       1,126 M6 tracks. The change leaves the block's congestion hot spot of run 021 where it
       was.
     - low
     - None needed, since 2.0 routed clean with these channels. The 1.6 to 1 core is 36.8 um wider
       than the arrangement needs (305.64 against 268.86 um), so the channels can widen to 16 um
       without touching the outline if the first 2.1 global route overflows there.
     - Global route of the first 2.1 layout: overflow and congestion map at the three tag-table
       channels
   * - 54
     - The fetch column covers the west edge from y = 2.16 to 191.52 um of 195.48 um, so all 770
       west pins (y = 37.6 to 191.4 um in the trial) are behind it, and M6 is the only horizontal
       layer across it: 15.6 tracks a micron, 13.4 after the strap pairs (0.77 um every 5.4 um).
       In the trial 934 nets join the 17.9 um strip west of the column to cells east of it.
       Counted at the height of their strip end, the densest 25 um (y = 118 to 143 um, the W bus
       packed at 0.096 um) holds 301 nets against 335 tracks, and the densest 10 um 147 against
       134.
     - low
     - Routable by spreading along the strip, whose M5 and M7 hold about 600 vertical tracks. The
       pin script can place the R and W buses over their whole 58.6 um stretches, which halves
       the local demand.
     - Global route of the first 2.1 layout: M6 overflow over the fetch column
   * - 55
     - The plan (Timing budgets) and the integration notes put a register next to every port,
       and on the west this no longer holds. In the trial the registers that drive
       ``m_axi_wdata`` stand a median 139 um from their pins (at most 173 um), those of ``irq_*``
       177 to 182 um, of the B channel 160 to 181 um, of ``db_ready`` 106 um and of
       ``m_axi_awvalid`` 116 um. In the final layout of 2.0 these were 17 (54), 40 to 45, 40 to
       80, 62 and 24 um. The west band is now the 17.9 um strip behind the column, and the write
       unit and the interrupt unit sit east of it, the latter beside the coalescing state, which
       moved 64 um east with the north row.
     - medium
     - Stand the fetch column 40 um from the west edge instead of 20 um, so that a band of 38 um
       holds the AXI, doorbell and interrupt port registers and the write unit's output
       registers, as in 2.0. The least core width grows to 288.9 um, inside the 305.6 um core.
       Outputs keep their budget meanwhile (the W outputs had about 340 ps in hand at SS in 2.0).
     - Port-register distances of the first 2.1 placement against those of 2.0; sign-off slack
       and port budgets
   * - 56
     - Inputs with a wide fan-out lose most of their margin. ``m_axi_wready`` and
       ``m_axi_awready`` each steer 669 registers of the write unit, which in the trial lie from
       x = 2.9 to 156.2 um, up to 187 um from the pin (65 um in 2.0). At about 0.7 ps a micron for
       a buffered wire at SS (``BUFx4f`` with the flow's estimated wire values), the extra 120 to
       130 um take about 85 to 95 ps of the 143 and 146 ps that these inputs had in hand in the
       port timing of the 2.0 views. ``irq_ready`` loses about 75 of 161 ps, and ``cmd_ready``
       about 35 of 146 ps (its farthest register 208 um away, 158 um in 2.0).
     - medium
     - The fix of row 55 brings the write unit back beside its pins. Until a 2.1 layout gives the
       figures, the paths from these four inputs are the first to read in each timing report.
     - Sign-off slack and port budgets at SS, the paths from ``m_axi_wready``, ``m_axi_awready``,
       ``irq_ready`` and ``cmd_ready`` in particular
   * - 57
     - The command stream on the new arrangement. Slice 1 of the fetch buffer now stands at
       y = 97.2 to 191.5 um, so bits 256 to 511 of an entry leave the column at y = 97 to 157 um
       and reach the write pins of tag-table slices 2 and 3 at x = 165.6 to 290.4 um,
       y = 41 to 78 um, up to about 350 um away (about 280 um in 2.0). The bank multiplexer of
       slice 1 is 47.5 um from bank 1's read pins (farthest register 103 um in the trial, 48 um
       in 2.0).
     - none
     - No fault. The stream crosses no macro, and at least two register stages lie between the
       registered fetch read and the tag-table write of cycle 4, so no hop needs more than about
       180 um (about 125 ps against the 830 ps in front of a macro input). The read multiplexer
       stays well inside the 590 ps behind a macro read. Six of the ten cycles are used and no
       stage is added.
     - Sign-off slack of 2.1; ``latency`` (``cmd_latency_cycles`` at most 10)
   * - 58
     - The completion and fetch returns. In cycle 2 the CQ number runs west from the tag context
       to the CQ base memory. Its pins moved from x = 53.7 to 117.2 um and the tag context 12.9 um
       west, so the gap between them is 129 um across against 206 um in 2.0. The AW and W
       registers lie near x = 115 to 130 um in the trial, and the W data crosses the column over
       slice 1 to reach its pins. R data is captured in the strip (median 10 um from its pins)
       and crosses the column once, as it already crossed the first fetch column in 2.0.
     - none
     - No fault in the cycle budgets. The path of row 10 gets about 70 um shorter. The distance
       of the W registers from their pins is row 55.
     - Sign-off slack of 2.1; ``latency`` (``cpl_latency_cycles`` at most 10)
   * - 59
     - Hold at the macro inputs. The 2.0 hold path nearest its limit (``u_fetch.beat_data[101]``
       to ``wd_in[101]`` of fetch bank 0 slice 1, +6.6 ps at FF on the hand-off SPEF, an estimate)
       starts at a port register, which cannot take the later clock. In the trial it runs from
       the strip across the column, about 130 um to bank 0 and 180 um to bank 1 behind two
       buffers (about 80 and 95 um behind one buffer in 2.0), so its data delay grows. The
       staging writers, the ``cpl_data`` port registers 10 to 20 um from staging, are unchanged.
       The part to watch is input hold in the strip. Its registers get their clock across the
       column, and an input is held only from the mean clock arrival, so a late strip branch
       costs hold on every input captured there, as ``m_axi_rvalid`` into ``u_fetch.beat_valid``
       missed by 0.56 ps in run 007.
     - low
     - No change to the tree rule. The ECO round repairs hold to 10 ps, and the inputs captured in
       the strip are the first to read.
     - Sign-off hold at FF; the clock report's arrival at the strip's registers against the
       reference register
   * - 60
     - The bump columns at x = 14 + 50i um fall at 14 to 264 um on the 309.96 um die. The column
       at 314 um, inside 2.0's 322.65 um die, is gone, so the east 46 um (tag-table pair 3, the
       east tag context pair, staging, completion intake and the command output registers) draw
       from the column at 264 um alone, and the north edge lies 45.5 um from the VSS pads at
       y = 150 um (37.9 um in 2.0). A model of the M8 and M9 mesh alone (1.8 um straps every
       10 um at 0.4 ohm a square, the pads of the plan's Power section, 97.8 mW spread by cell
       area and the specification's macro power) gives a worst VDD drop of 6.2 mV near x = 300,
       y = 110 um against 3.5 mV for the 2.0 layout, and 8.1 against 7.0 mV on VSS under the
       east end of the tag table. Added to 2.0's measured 1.40% and 1.32%, that is about 1.8%
       and 1.5%. The fetch column is fine: every macro of it lies within 25 um of the columns at
       14 and 64 um, and the model gives it at most 4.3 mV against 6.1 mV for the 2.0 group.
     - low
     - Under 3%, so no grid change. The integration notes give the new figures, since the share
       left to the chip falls from about 1.6% to about 1.2%. The pad at 314 um would reach 4 um
       onto the block over the VSS strap at 307.16 um, but the feed-point script makes a column
       only where its centre lies on the block, while its header says that a pad reaching past
       the edge keeps its points. The chip has to say whether that bump exists (with it, the
       model gives 7.6 mV on VSS).
     - Sign-off ir of 2.1; the supply section of the integration notes
   * - 61
     - The outline meets its targets (1.586 to 1, 61.9% expected after the tree, 60,591 um2
       against the 61,000 um2 goal), but the fetch column sets the least core height: four
       macros on the 47.52 um pitch of the 8-row grid, 189.54 um, against the 191.16 um core.
       The floorplan stops with an error once the synthesized cells fall below 11,684 um2 (4.8%
       under 12,271 um2) or the growth after the tree below 1.21 (1.265 measured). The plan's
       remaining area candidate, clock gates on the remaining register groups with 966 um2 of
       hold multiplexers, would cross that line.
     - low
     - The plan states the limit. Before that candidate is taken, the arrangement must change, or
       the core rises to the least height with its width from the area, which keeps the die
       within the floorplan check's 1.55 to 1.65 down to about 11,200 um2 of cells.
     - The floorplan stage at each synthesis (its least-core line); utilization and aspect in the
       floorplan check
   * - 62
     - The documents still describe 2.0. The plan's Floorplan section has the core set by the
       south row (318.2 um), the fetch buffer as a 2 by 2 group in the south-west, the cold queue
       context in the north-west and the ring in the north centre. The integration notes, pin
       map and hand-off views give the 322.65 by 187.92 um outline and the figures of run 021.
       The specification (Deliverable) has the plan carry the floorplan, and no document derives
       the least core of 268.864 by 189.540 um, the 30 um in front of the column or the rule that
       stops the flow.
     - medium
     - The plan's Floorplan section and region table are written again for the column, with the
       least core, the margin of row 61 and the wiring of the fetch banks. The pin map,
       integration notes and hand-off views are regenerated from the first 2.1 layout that is
       kept.
     - runs/ record of release 2.1; review of the changed plan
   * - 63
     - Back-to-back completions to one CQ with a head doorbell bypassed in, worked through the
       cycle-4 update of 3.0. Completion A in cycle 4 and B in cycle 3 at cycle t, a head doorbell
       to the CQ at t: A takes the head from ``head_bypass`` and B captures it in ``update_head``
       through ``request_head_bypass``. At t + 1 B takes tail, tail-next, phase and park count from
       A's ``last_*`` registers and posts. A doorbell at t + 1 instead reaches B through
       ``head_bypass``, and the later doorbell wins when both come. At the wrap (tail at the last
       slot) the tail-next is 0, so the CQ is full exactly when the head is 0, and the phase
       toggles for the entries after the wrapped one while the entry itself keeps the old phase.
       A full A followed by B makes B park behind it, as the interface asks.
     - none
     - No fault. The RTL of the loop is unchanged in 3.0. The loop (``last_*`` and ``update_*``
       to ``last_*``) counts about 13 to 15 cells by the RTL: the CQ compare for ``same_cq``, the
       select buffers, the 12-bit full compare, the action, the ``do_post`` buffers and the
       result multiplexer. This count is an estimate from reading, since no netlist was examined.
     - ``cqfull`` and ``protocol`` (row 14). No simulation was run for this row.
   * - 64
     - The plan (Where the time goes at 0.800 ns) quotes the cycle-4 CQ update at +74.8 ps. That
       class is ``u_post.stage3_cq`` to ``u_queue_pointers.update_tail_next``, 16 levels, which is
       the cycle-3 read (a 48-way pointer read and the wrap increment) and not the loop.
       ``scripts/path_classes.py`` files ``update_*``, ``last_*`` and ``post_result_*`` under one
       class. No endpoint of ``last_*`` appears in the list of try 025a below 96 ps, so the loop's
       own slack after the tree is above 96 ps and is not given anywhere.
     - low
     - Taken. The class script now tells the cycle-3 read from the cycle-4 loop, and the plan
       (Timing budgets) gives the loop's own figure: +94.1 ps after the tree of try 025b, one
       endpoint below 96 ps.
     - Path classes after the tree of try 025b
   * - 65
     - Latency of both paths with the stages of 3.0. Command: the last R beat at cycle 0, the
       fetch buffer write at 1, validation at 2 and 3, the tag and table write at 4, the output
       load at 5 and ``cmd_valid`` at 6. Completion: 6, unchanged. The new load rule adds no
       stage while the output register is empty, and with commands two cycles apart it is
       always empty at cycle 5. In the directed runs below, allocation to transfer took exactly
       2 cycles for each of 1,899 commands with ``cmd_ready`` high, on the 3.0 and the 2.1 RTL.
     - none
     - No fault. Four cycles stay spare on each path against the specification's 10.
     - ``latency``; directed run ``+scenario=0`` of the review's dispatch bench
   * - 66
     - Command rate after the change. We ran ``nqe_tags`` alone (3.0 RTL and the 2.1 load rule)
       on the simulator, with a source offering a command two cycles after the last was taken,
       tags returned 40 cycles after dispatch, and ``cmd_ready`` high, low for cycles 200 to 209,
       or random. With ``cmd_ready`` high both give 2.002 cycles a command. After the 10-cycle
       stall both give 2.001 over 20,000 cycles. Once the stall ends, 3.0 leaves one gap of 3
       cycles (2.1 one of 4) and every other gap is 2. The
       commands queued behind the stall are read back from the tag table at the same rate. A
       release read every 12 cycles leaves both at 2.002. Only with ``cmd_ready`` random does
       3.0 lose a little: 2.059 against 2.057 cycles at 95% high, 2.121 against 2.112 at 90%, and
       3.085 against 2.905 at 50% with a release read every 5 cycles. The write register
       assertion never fired. A copy with ``output_room`` forced high fires it during the stall.
     - none
     - No fault in the cases that the specification's throughput clause names. Without the
       assertion the counting shows the same result: ``output_count`` equals the write register,
       the output register and ``dispatch_pending`` together. A direct load or a read-back needs
       a count below 2, so a full write register always has an empty output register behind it.
     - ``workload`` (``cmd_cycles_per_command`` at most 2.0); the write register assertion in
       every run
   * - 67
     - A stall of ``cmd_ready`` is never made up while fetch runs at full rate. The dispatch
       can send no faster than one command every two cycles, which is also the rate at which
       entries arrive. After the 10-cycle stall of row 66, every later command waits 12 cycles
       from its allocation (``cmd_valid`` at cycle 16 by the plan's count) until the end of
       the run, 19,800 cycles later. This holds in 2.1 and 3.0 alike. The interface (Latency)
       bounds latency without contention and does not say that the delay outlasts the stall.
     - low
     - None in the RTL, because the rate is the one the tag table's single port allows. The
       interface (Latency) now states that cycles lost to ``cmd_ready`` are made up only once
       fetch delivers less than one entry every two cycles.
     - Directed run ``+scenario=1`` of the review's dispatch bench (not in the bench of the
       repository)
   * - 68
     - A tag returned (``free_valid``) in the cycle of a pop. The return clears a bit that the
       search cannot be setting, because the search sets only clear bits and a return comes only
       for a held tag outside the heads. The pop shifts the heads, and a refill in the same cycle
       lands at ``head_count_after_pop``, so the refill's write to head 0 takes over from the
       shift when one head was full. The second search cycle reads the chosen group again, and
       between the two cycles bits can only clear, so the chosen group still holds a free tag.
     - none
     - No fault, found by reading. By our reading the RTL gives a returned tag out again two
       cycles after the return at the earliest, and the unit bench assumes three. The interface
       (Tags) says that this can happen in the cycle after. That bound is safe but looser than
       the RTL.
     - ``tag_alloc`` unit test and the unit's assertions. No new simulation was run for this row.
   * - 69
     - Hold at the macro inputs at FF. Hold does not depend on the period, and 3.0 changes no
       path into a macro. On the laid-out 0.800 ns try, FF hold at detailed route is +2.3 ps
       (``scan_in[0]`` to the SI pin of ``u_fetch.beat_data[0]`` in the west strip) and
       +11.8 ps after the ECO round. No macro input is among the 20 nearest hold paths, and the
       macro clock pins arrive at FF 4 ps ahead of the register mean (208.7 against 212.9 ps).
       The new cost at 0.800 ns is that hold buffers now sit on setup paths with little slack.
       ``hold33710`` adds 29.5 ps at SS on ``m_axi_awready`` to ``u_axi_write.m_axi_wdata[43]``,
       the block's worst setup path at +41.6 ps.
     - low
     - None at the macro inputs. The sign-off figure remains an estimate on the typical-only
       macro view. A report of the hold buffers placed on paths with less than 64 ps of setup
       slack was not written. On try 025b sign-off reads +8.1 ps of hold at FF, at a fetch
       buffer input (``u_fetch.first_beat[76]``), against +5.9 ps in 2.1.
     - Sign-off hold at FF of try 025b (run 025)
   * - 70
     - The AXI ready inputs at 0.800 ns. On the laid-out try (2.1 RTL at 0.800 ns),
       ``m_axi_awready`` (pin at y = 121.1 um) reaches ``u_axi_write.m_axi_wdata[43]`` at
       x = 67.1, y = 89.4 um, east of the fetch column (x = 20.0 to 53.3 um). It spends 302 ps
       from the pin to the D pin, and the slack at the end of the flow is +41.6 ps. The W port
       registers stand at x = 2.6 to 172.5 um (median 65.6 um), as do their copies
       ``output_data``. ``out_take`` combines both readies, so ``m_axi_awready`` steers the
       W data as well, about 600 selects in two copies. After the tree of 025a, the ready
       classes had +44.7 (``m_axi_arready``), +58.5 and +64.0 ps against the 40 ps margin. The
       ``irq_*`` registers now stand at x = 12.9 to 60.5 um, so the 177 to 182 um of rows 55
       and 56 no longer hold. The W registers are now the far ones.
     - medium
     - Not taken in 3.0. On try 025b, with the 3.0 RTL, the ready classes after the tree are
       +51.6 ps (``irq_ready``), +55.4 ps (``m_axi_arready``) and +58.0 ps (``m_axi_wready``)
       against the 40 ps margin, no port path is among the ten latest at the end of the flow,
       and sign-off setup at SS is +61.4 ps. The split handshakes, the registered AR handshake
       and a region for the W port registers stay candidates for a faster grade.
     - Path classes after the tree of try 025b; sign-off setup of run 025
   * - 71
     - The plan (Timing budgets) gives a west input 410 ps because the tree cancels at the ports.
       With the SDC's 5% derate on the clock network, it cancels only in part. On the
       try, the input's reference is the late mean (365.4 ps at SS), while the capture clock at
       ``u_axi_write.m_axi_wdata[43]`` arrives early at 324.5 ps. This takes 41 ps, about a
       tenth of the 410 ps, and the same happens at every port at about 5% of the 340 to 350 ps
       insertion on each side.
     - medium
     - Taken. The plan (Timing budgets) now counts about 40 ps of the tree's derate against
       every port budget.
     - Sign-off port budgets at SS of run 025
   * - 72
     - Clock slew on the laid-out try, read from its clock reports (the handoff SPEF). The
       register clock pins are worst at 40.9 ps at TT (``u_axi_write.queue[1146]``) and 58.2 ps
       at SS (``u_fetch.first_beat[100]`` to ``[102]``), so sign-off's 60 ps at TT on register
       pins would pass. The 50 ps aim at SS is still missed by 8 ps. Behind the write-unit
       clock gate ``u_axi_write.g_skid[3]``, the net that drives two tree buffers across the
       column reaches 71.3 ps at TT and 100.0 ps at SS (``clkbuf_1_1__f_u_axi_write__02444_/A``).
       The gate output itself has 94.4 ps at SS. Four tree pins are above 60 ps at TT and 32 at
       SS. The report says that the SDC sets no clock-path slew limit, so none of these is
       judged. The 2.1 failure (64.96 ps at TT) was on this kind of net.
     - medium
     - None in 3.0. Read again on try 025b: the register clock pins are worst at 34.8 ps at TT
       and 47.8 ps at SS, within the sign-off limit and the tree's 50 ps aim. A tree buffer's
       input (``clkbuf_5_7_0_clk/A``) reaches 72.1 ps at TT and 79.3 ps at SS. The SDC sets no
       clock-path slew limit, and sign-off judges the register clock pins, so this is reported
       and not judged.
     - Clock reports of try 025b; sign-off clocks of run 025
   * - 73
     - The 3.0 try in the build area is not the 3.0 RTL. Its worst setup paths still run from
       ``cmd_ready`` to ``u_tags.cmd_data[425]`` and ``output_data[190]``, so it predates the
       change. Its clock reports (18:39) are also older than its stage reports (21:07 to 21:09)
       and name the hand-off SPEF. The figures of rows 69 to 72 describe the 2.1 RTL at
       0.800 ns.
     - low
     - Taken. Rows 69 to 72 were read again on try 025b, the first layout of the 3.0 RTL, and
       give both figures.
     - Run 025 record
   * - 74
     - The synthesis change sets ``set_clock_latency 150`` on ``clk``. Its comment says that it
       makes port paths count from the register clock, but the layout's insertion at SS is
       about 340 ps, and nothing shows how synthesis applies the latency to input ports measured
       from ``at_mean_arrival``. If the latency reaches capture flops and not the input
       reference, every input path gains 150 ps at synthesis. Neither this nor the plan's
       Targets table, which still gives only 0.909 ns with no line for the release's 0.800 ns
       goal, was checked by a run.
     - low
     - Taken. The estimates with and without the latency were compared. Without it, the east
       input ``cmd_ready`` started at 272.6 ps against its SDC delay of 455 ps, and a bare flop
       driving ``cmd_data`` missed by 5.8 ps. With it, the west input ``m_axi_arready`` starts at
       370.5 ps (365 ps and the input buffer), and the latest output path, from
       ``u_tags/cmd_data[358]`` with its inverter, has +78.8 ps, so inputs and outputs are both
       counted from the register clock as at sign-off. The Targets table gives
       the 0.800 ns goal.
     - Synthesis estimates of run 025
