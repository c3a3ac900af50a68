Kakariki-NQE design review
==========================

The plan was reviewed against the block implementation specification by readers who had no part
in it and were given only the specification and the plan. They worked concrete cases through it
and reported faults that they could show. A second reading of the plan added cases 15 to 19. Each
row gives the failing case, its severity, the fix now in the plan or the reason for none, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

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
