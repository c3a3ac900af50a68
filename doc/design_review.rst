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
       read latency.
     - ``workload``: one-entry bursts, 200-cycle latency, ``cmd_cycles_per_command`` at most 2.0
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
