Kakariki-NQE microarchitecture
==============================

The engine is split into units that the top module ``nqe`` only connects. This page fixes the
signals between the three groups of units and their timing, so that each group can be built and
tested on its own. Inside a group the units and their connections are described in the group's
RTL. All signals are in the ``clk`` domain unless the ring is named, and every unit uses a
synchronous, active-high reset from the reset tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Ports of ``nqe``
   * - Queue and fetch
     - ``nqe_doorbell``, ``nqe_queue_pointers``, ``nqe_arbiter``, ``nqe_fetch``,
       ``nqe_fetch_buffer``
     - ``db_``, ``m_axi_ar*``, ``m_axi_r*``
   * - Tags and posting
     - ``nqe_validate``, ``nqe_tags``, ``nqe_completion_in``, ``nqe_post``, ``nqe_axi_write``
     - ``cmd_``, ``cpl_``, ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
   * - Control
     - ``nqe_reset_tree``, ``nqe_registers``, ``nqe_interrupts``, ``nqe_ring_node``,
       ``nqe_ring_crossing``
     - ``ring_``, ``irq_``, ``rst_n``, ``ring_rst_n``

The memories belong to groups as follows: fetch buffer to queue and fetch; tag table, tag context
and completion staging to tags and posting; cold queue context and coalescing state to control.

Queue identifiers are 7 bits and tags 9 bits. ``QUEUE_PAIRS`` is written ``QP`` below.

Reset and readiness
-------------------

``nqe_reset_tree`` synchronizes ``rst_n`` and ``ring_rst_n`` (``nqe_sync``) and drives two
registered stages of reset tree. ``core_reset[15:0]`` gives each core unit its own copy, in this
order: 0 doorbell, 1 queue pointers, 2 arbiter, 3 fetch, 4 fetch buffer, 5 validate, 6 tags,
7 completion intake, 8 posting, 9 AXI write, 10 interrupts, 11 registers, 12 ring crossing (core
side), 13 to 15 spare copies for the reset of large units. ``ring_reset[1:0]`` resets the ring
node (0) and the ring side of the crossing (1).

``core_ready`` comes from a flop in ``nqe_interrupts``. It is low in reset and during the 64-cycle
sweep that clears the coalescing state, and high after it. Units that drive a ready output or
issue on a port register it again locally.

Queue and fetch to tags and posting
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``entry_valid``, ``entry_ready``
     - fetch buffer, validate
     - A fetched entry is offered to validation. It moves when both are high.
   * - ``entry_data[511:0]``
     - fetch buffer
     - The 64-byte entry.
   * - ``entry_sq[6:0]``, ``entry_cq[6:0]``
     - fetch buffer
     - Its SQ, and the CQ of that SQ as read from the attributes word at the grant.
   * - ``entry_discard``
     - fetch buffer
     - The SQ was disabled or faulted. Validation drops the entry and returns its tag
       reservation.
   * - ``tag_return_valid[1:0]``, ``tag_return_sq[1:0][6:0]``
     - tags and posting
     - Each valid lane returns one tag reservation of that SQ: a tag went back to the free list,
       or a discarded entry gave up its reservation.
   * - ``post_request_valid``, ``post_request_cq[6:0]``, ``post_request_sq[6:0]``,
       ``post_request_release``
     - posting
     - Cycle 3 of the completion path: a completion (or, with ``release``, a parked one
       being released) asks for a slot in its CQ.
   * - ``post_result_valid``, ``post_result_action[1:0]``, ``post_result_slot[11:0]``,
       ``post_result_phase``, ``post_result_sq_head[11:0]``
     - queue pointers
     - Cycle 5, from registers written by the update in cycle 4: action 0 post into ``slot``
       with ``phase``, 1 park (for a release: stay parked), 2 drop. ``sq_head`` is the head of
       the request's SQ.
   * - ``cq_head_event_valid``, ``cq_head_event_cq[6:0]``
     - queue pointers
     - A valid CQ head doorbell was applied. Parked completions of that CQ may be released.
   * - ``cq_flush_valid``, ``cq_flush_cq[6:0]``
     - queue pointers
     - The CQ was disabled or faulted. Posting empties its park list, releasing each tag and
       counting each completion as dropped.
   * - ``cq_flushing[QP-1:0]``
     - posting
     - The CQ's park list is still being emptied after a flush. The queue pointers refuse to
       enable the CQ and show it busy meanwhile.
   * - ``cq_write_error_valid``, ``cq_write_error_cq[6:0]``
     - AXI write
     - A write to this CQ got an error response. The queue pointers fault the CQ and flush it.
   * - ``cq_write_busy[1:0]``
     - AXI write
     - A completion write of the configured CQ ([0]) or of the status CQ ([1]) is on the unit's
       input, in its write queue or awaiting its B response. The unit compares the two CQ numbers
       with the CQ of its input, of each queued entry and of each response record in use. Release
       1.0 had one registered bit, ``writes_outstanding``, set while any write was held.

The queue pointers answer a request in cycle 4 with these rules, using the CQ's tail, phase and
head as updated by the previous cycle and by a checked head doorbell of this cycle:

- disabled or faulted CQ: drop;
- a new completion to a CQ that is full or has parked completions: park, and count it as parked;
- a released completion to a full CQ: park (it stays at the head of its list);
- otherwise post into the tail slot with the current phase, advance the tail, toggle the phase on
  wrap, and for a release, count one parked completion less.

The parked count of each CQ is kept in the queue pointers, so the park decision and the update
stay in one cycle. Posting keeps the park lists themselves (head, tail and links). A parked
completion is written into 128 bits (slice 0) of its tag's tag-table row, which the command no
longer needs once it has been sent east, and the list's link is held in bits 38:30 of the tag's
context word. In each bank the tag table serves a park write first, then a release read, an
allocation, a dispatch read and a diagnostic read.

Posting frees one tag a
cycle, and a flush return waits for a cycle without a posting free, so ``count_dropped`` is a
single pulse. Intake can free two staging slots in one cycle, and ``credits_owed`` holds the
credits that ``cpl_credit`` has not yet sent, one a cycle.

Queue and fetch to control
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``config_valid``, ``config_is_cq``, ``config_queue[6:0]``, ``config_data[31:0]``
     - registers
     - A write of ``SQ_CONFIG`` or ``CQ_CONFIG``.
   * - ``config_refused``
     - queue pointers
     - The write of the cycle before tried to enable a busy queue.
   * - ``sq_enabled[QP-1:0]``, ``cq_enabled[QP-1:0]``
     - queue pointers
     - Enable states, so that the registers ignore base writes to enabled queues.
   * - ``arb_weight_high[7:0]``, ``arb_weight_medium[7:0]``, ``arb_weight_low[7:0]``,
       ``tag_limit[9:0]``
     - registers
     - Arbitration settings.
   * - ``status_queue[6:0]``
     - registers
     - Selects the queue whose state the queue pointers show on the status signals.
   * - ``status_sq_config[31:0]``, ``status_cq_config[31:0]``, ``status_flags[4:0]``,
       ``status_sq_pointers[31:0]``, ``status_cq_pointers[31:0]``
     - queue pointers
     - The selected queue's fields as in the register map (vector, interrupt enable and the CQ of
       the SQ read 0 here; they live in the cold context). Combinational from flops.
   * - ``context_sq_read_valid``, ``context_sq_read_queue[6:0]``
     - fetch
     - Read of the SQ base and attributes words at the grant.
   * - ``context_sq_base[63:0]``, ``context_sq_attributes[63:0]``
     - registers
     - The words, in the next cycle. A fetch read is never delayed.
   * - ``invalid_doorbell``, ``read_error``
     - doorbell, fetch
     - Status and counter pulses.

Tags and posting to control
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``context_cq_read_valid``, ``context_cq_read_queue[6:0]``
     - posting
     - Read of the CQ base word in cycle 3.
   * - ``context_cq_word[63:0]``
     - registers
     - In cycle 4: base in 63:12, interrupt enable in 7, vector in 6:0. Never delayed.
   * - ``namespace_count[31:0]``
     - registers
     - ``NN``.
   * - ``irq_count_valid``, ``irq_count_vector[6:0]``, ``irq_count_entries[1:0]``
     - AXI write
     - One or two entries of this vector have their B response (interrupt enable set).
   * - ``count_command``, ``count_completion[1:0]``, ``count_validation_error``,
       ``count_unknown_tag``, ``count_dropped``
     - tags and posting
     - Counter pulses (``count_completion`` counts entries whose B arrived).
   * - ``diag_read_valid``, ``diag_read_tag[8:0]``
     - registers
     - Read one tag-table row for ``DIAG_DATA``.
   * - ``diag_read_done``, ``diag_read_data[511:0]``
     - tags
     - The row, when the tag table had a free cycle for it.

Attribute words
---------------

The cold queue context holds one word per queue pair in each of three memories.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
   * - 0, SQ base
     - 63:12 base, 11:0 zero
   * - 1, CQ base
     - 63:12 base, 7 interrupt enable, 6:0 vector
   * - 2, SQ attributes
     - 6:0 CQ of the SQ

The registers write them by read, merge and write, in cycles that no fetch or posting read uses.
After every ``rst_n`` the registers clear the three memories in a sweep of ``QP`` cycles, in which
no fetch or posting read can occur. A ring access that arrives during the sweep waits for it, so
the words read 0 after reset, as the register map gives.
