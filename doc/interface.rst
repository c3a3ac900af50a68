Kakariki-NQE interface
======================

This page specifies what is seen at the ports and registers of ``nqe``. It is written to be verified
from: the testbench and its reference model follow it, and the RTL is checked against them. Byte 0
of every data bus is in bits 7:0 (little-endian), as in NVMe and AXI.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.909 ns (1.1 GHz) in the functional mode.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Minimum length 128 ``clk`` cycles.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the pin. Minimum length 16 ``ring_clk`` cycles.
   * - ``scan_en``
     - in
     - Scan enable. Held at 0 in the functional mode.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``. ``scan_out`` reads 0 in the
       RTL and carries the chains in the netlist.

Each reset enters a two-flop synchronizer in its own domain, followed by two registered stages of
reset tree, and is then used as a synchronous reset. The minimum lengths cover every clock,
pipeline and handshake that the reset must clear. A ring access in the crossing takes at most 3
``ring_clk`` periods (33 core cycles) to be seen by the core, so 128 core cycles let a handshake
that was in flight settle, and 16 ring cycles cover the node's pipeline and the crossing's ring
side (at most 6 cycles) with margin.

``rst_n`` resets the adapter's whole ``clk`` domain. The PCIe controller's AXI slave, its doorbell
source and the east command dispatcher are reset with the engine, so no AXI transaction, doorbell,
command or credit survives it on either side.

Core start-up
~~~~~~~~~~~~~

After ``rst_n`` rises the core is *starting* until it is *ready*:

#. Synchronizer and reset tree: 4 cycles.
#. Clearing sweep of the coalescing state: 64 cycles.
#. Ready: ``db_ready`` and ``m_axi_rready`` and ``m_axi_bready`` rise together, and the 64
   initial ``cpl_credit`` pulses follow on consecutive cycles.

The core is ready at most 72 ``clk`` cycles after ``rst_n`` rises. While the core is in reset or
starting, ``db_ready`` is low, ``cpl_credit``, ``m_axi_arvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``cmd_valid`` and ``irq_valid`` are low, and the ring node answers every request
for the core with an error response. The first doorbell can be accepted in the cycle in which
``db_ready`` is first seen high.

Ring start-up
~~~~~~~~~~~~~

After ``ring_rst_n`` rises, the ring master sends its first flit no earlier than 6 ``ring_clk``
cycles later: two synchronizer stages and two reset tree stages, one cycle for a rising edge that
lands in the first stage's setup window, plus one. The reset acts through the same synchronizer
and tree, so ``ring_out_valid`` falls 5 ``ring_clk`` cycles after ``ring_rst_n`` falls, or 6
when the fall lands in the first stage's setup window, and stays low until the first flit after the
reset has passed the node.

One reset alone
~~~~~~~~~~~~~~~

A reset of the ``clk`` domain alone leaves the ring running. Requests that reach the node while
the core is in reset or starting get the error response. An access that the crossing had already
carried to the core when ``rst_n`` fell ends with either its correct response or the error
response, never with other data. After its reset the core takes no ring request until it has seen
the crossing's request low, so an access in flight when ``rst_n`` fell is never carried out again.

The node learns the core's state through a two-flop synchronizer. A request that reaches it in the
first 4 ``ring_clk`` cycles after ``rst_n`` falls can still be taken, and then ends with the error
response in a later empty slot. Requests can get the error response for up to 3 ``ring_clk``
cycles after the core is ready.

A reset of the ring alone leaves the core running, with its traffic undisturbed. A register access
that the core has started is completed in the core (a write takes effect) and its response is
dropped. A request that the node takes after the ring reset waits until that access has finished
in the core, and is then carried out on its own with its own response.

Configuration written over the ring (queue set-up, weights, thresholds) is held in the ``clk``
domain and cleared by ``rst_n`` only.

AXI4 master (west)
------------------

The engine is an AXI4 master with one read ID and one write ID, so read data and write responses
return in order. ID, size, burst type and ``WLAST`` are not ports: every read is an INCR burst of
32-byte beats, and every write is a single 32-byte beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake.
   * - ``m_axi_araddr[63:0]``
     - out
     - SQ base + 64 x first entry index.
   * - ``m_axi_arlen[7:0]``
     - out
     - 2 x entries - 1 (1 to 15).
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake. ``m_axi_rready`` is high whenever the core is ready.
   * - ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in
     - Two beats an entry, lower 32 bytes first.
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - Write address handshake.
   * - ``m_axi_awaddr[63:0]``
     - out
     - CQ base + 16 x slot, rounded down to 32 bytes.
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - Write data handshake. AW and W of one write are independent handshakes.
   * - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``
     - out
     - An entry of an even slot in bytes 15:0, of an odd slot in bytes 31:16.
   * - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bresp[1:0]``
     - in, out, in
     - Write response. ``m_axi_bready`` is high whenever the core is ready.

Submission fetch
~~~~~~~~~~~~~~~~

A read fetches 1 to 8 consecutive entries of one SQ. A burst never passes the end of the queue or a
4 KB boundary (queue bases are 4 KB aligned), and never holds more entries than the SQ has pending.
The engine fetches only what it has buffer space and tags for, so it never stalls R. Several bursts
of one SQ can be outstanding, and each starts where the previous one ended.

A read that returns ``RRESP`` other than OKAY on any beat faults its SQ: every entry of that SQ that
has not yet gone on to validation is discarded with its tag, no later burst of that SQ is issued
(bursts already queued for AR are issued and their entries discarded), the SQ's faulted status bit
is set, and the read error bit of ``STATUS`` is set. Entries of the same burst whose two beats
arrived before the error beat may already be on their way east, because holding them for the burst's
last beat would break the command latency. The fault is cleared by disabling the SQ.

An entry is discarded when its SQ is disabled or faulted in the cycle in which validation takes it
from the fetch buffer. An entry already taken is sent east or gets its error completion.

The SQ head advances by a burst's entry count, wrapping at the end of the queue, when the burst's
last beat has arrived without error, also for bursts of a faulted SQ.

Completion writes
~~~~~~~~~~~~~~~~~

Each posted completion is a 16-byte entry written to its CQ slot. One write beat carries one entry
(``WSTRB`` 0x0000FFFF for an even slot, 0xFFFF0000 for an odd one) or two entries, slots 2j and
2j+1 of one CQ (``WSTRB`` all ones). Whether two such entries share a beat is free; the testbench
accepts both. Writes to one CQ are issued in slot order, and their B responses come back in order.

A write whose ``BRESP`` is not OKAY faults its CQ: its park list is emptied (tags returned, the
completions counted as dropped), later completions to it are dropped and counted, the CQ's faulted
status bit is set, and the write error bit of ``STATUS`` is set. Cleared by disabling the CQ.

A read or write error on a queue that is already disabled sets the read or write error status bit
but does not fault the queue, and enabling a queue clears its faulted bit.

Doorbells (west)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``db_valid``, ``db_ready``
     - in, out
     - One doorbell a cycle. ``db_ready`` is high whenever the core is ready.
   * - ``db_data[63:32]``
     - in
     - Byte offset in the doorbell region.
   * - ``db_data[31:0]``
     - in
     - Doorbell value.

The layout is NVMe's with a stride of 4 bytes: the SQ tail doorbell of queue pair ``y`` is at offset
``8y`` and the CQ head doorbell at ``8y + 4``. A doorbell is *invalid*, dropped and counted, and
sets the invalid doorbell status bit, when any of these holds:

- the offset is not a multiple of 4, or addresses a queue pair at or beyond ``QUEUE_PAIRS``;
- the queue is not enabled;
- the value is not below the queue's size.

A valid SQ tail doorbell sets the SQ tail. A valid CQ head doorbell sets the CQ head, which frees
slots and releases parked completions of that CQ.

Commands (east)
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - One command a transfer. ``cmd_data`` holds while ``cmd_valid`` waits for ``cmd_ready``.
       After each transfer ``cmd_valid`` is low for at least one cycle, so commands leave at most
       one every two cycles (from release 3.0; before it, a command held back by ``cmd_ready``
       could be followed in the next cycle).
   * - ``cmd_data[511:0]``
     - out
     - The 64-byte submission queue entry as fetched, with its command identifier field
       (bits 31:16) replaced by the tag (bits 24:16; bits 31:25 are 0).

Commands of one SQ leave in SQ order. Commands of different SQs leave in the order in which their
entries were fetched.

Completions (east)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cpl_valid``
     - in
     - One completion. Sent only while the east holds a credit, and it uses the credit.
   * - ``cpl_data[127:0]``
     - in
     - Bits 63:0: command specific result (CQE DW0 and DW1). Bits 104:96: tag. Bits 127:113:
       status field (SC 120:113, SCT 123:121, CRD 125:124, M 126, DNR 127). Other bits are
       ignored.
   * - ``cpl_credit``
     - out
     - One credit per pulse. 64 pulses when the core becomes ready, then one for each staging
       slot freed.

A completion whose tag is not in use (unknown, a repeat of one already received, or the tag of a
command that failed validation) is dropped, counted as an unknown tag, and sets the unknown tag
status bit. Its credit is returned. A completion to a CQ that is disabled or faulted is dropped and
counted as dropped, and its tag is released.

Completion queue entry
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Dword
     - Contents
   * - 0, 1
     - ``cpl_data[63:0]`` (0 for an error completion made by the engine)
   * - 2
     - SQ head of the command's SQ in bits 15:0 (the value at posting), SQ identifier in bits 31:16
   * - 3
     - Command identifier as fetched in bits 15:0, phase in bit 16, status field in bits 31:17

The phase of CQ entries starts at 1 when the CQ is enabled and toggles each time the tail wraps to
slot 0.

Full CQ and parking
~~~~~~~~~~~~~~~~~~~

A CQ is full when its tail plus one, modulo its size, equals its head. A completion to a full CQ,
and every later completion to a CQ with parked completions, is parked: it keeps its tag, and its
staging slot and credit are returned at once. A CQ head doorbell releases the CQ's parked
completions in arrival order, as many as there are free slots, ahead of completions that arrive
later. Completions to other CQs are never held up by a full CQ.

The engine releases one parked completion at a time, about one every 12 cycles, and serves the CQs
with parked completions in turn, starting after the CQ served last. A CQ keeps parking its new
completions until its list is empty, so a CQ that the host reads again while completions keep
arriving for it faster than that posts at the release rate until they slow down.

Disabling a CQ drops its parked completions, returns their tags and counts them as dropped. The
CQ stays busy until the last of them is dropped.

An error completion enters posting ahead of the east completions that have not yet entered it, and
posts or parks in that order in its CQ. While one waits for posting, the next failing command waits
too.

Latency
~~~~~~~

Without contention, ``cmd_valid`` rises at most 10 cycles after the last R beat of the command's
entry is accepted, and a completion to a CQ that is not full is written (``m_axi_awvalid`` and
``m_axi_wvalid``) at most 10 cycles after ``cpl_valid``. The design gives 6 and 6.

Commands leave at one every two cycles at most, which is also the rate at which the fetch unit
delivers entries when it runs at full rate. Cycles in which ``cmd_ready`` is low are therefore
made up only once fetch delivers less than one entry every two cycles, and until then each later
command keeps the added delay.

Throughput
~~~~~~~~~~

Sustained, with the R channel busy and the host answering reads after 200 cycles, the engine
dispatches one command every two cycles, with bursts of one entry or of eight. Two cycles is also
the shortest time between two commands at ``cmd_valid``. With ``cmd_ready``,
``m_axi_awready`` and ``m_axi_wready`` high and the east sending a completion every cycle to CQs
that are not full, it posts one completion every cycle.

Validation
----------

Each fetched entry is checked in this order, and the first failure decides the status:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
     - SC (SCT 0, DNR 1)
   * - Opcode
     - The opcode (bits 7:0) is not in the admin set (queue pair 0) or the NVM set (others)
     - 0x01
   * - Fused and data transfer
     - FUSE (bits 9:8) or PSDT (bits 15:14) is not 0
     - 0x02
   * - PRP offset
     - PRP1 (bytes 24 to 31) or PRP2 (bytes 32 to 39) has bit 1 or bit 0 set
     - 0x13
   * - Namespace
     - NVM set only: NSID (bytes 4 to 7) is 0 or above NN, and is not all ones for a Flush
     - 0x0B

Admin set: 0x00, 0x01, 0x02, 0x04, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0C, 0x0D, 0x10, 0x11, 0x14,
0x15, 0x18, 0x19, 0x1A, 0x7C, 0x7F, 0x80, 0x81, 0x82, 0x84. NVM set: 0x00 (Flush), 0x01, 0x02,
0x04, 0x05, 0x08, 0x09, 0x0C, 0x0D, 0x0E, 0x11, 0x15.

A command that fails is not sent east. It takes a tag like any other, and its error completion
(DW0 and DW1 zero, the status above) is posted to its CQ, parking if the CQ is full. The error
counter counts it.

Entries that arrive for an SQ that is disabled (or was disabled after the fetch was issued) are
discarded with no completion, and their tags are released.

Tags
----

There are 512 tags. Each fetched entry owns one from its fetch until its completion is posted (given
its CQ slot, before its write is issued) or dropped. The tag is reserved when the burst is issued,
so a fetched entry never waits for one, and its number is chosen when validation takes the entry. A
completion whose tag is not in use that arrives while the command given that tag is on its way east
may be taken as either that command's completion or an unknown tag, and the command's own completion
then counts as the other. After a reset tags are given out in the order 0, 1, 2 and on; after that
the order is free. A repeated completion of a tag that has been given out again is the new
command's. Tags and buffer space are reserved when the burst is queued for AR, two cycles after its
grant, and each grant is sized with the reservations before it counted. A grant leaves one entry to
the next grant if that one is already under way when it is sized, and one tag above the reserve
below if that one is not the admin SQ's. A grant whose SQ has been disabled or faulted by then, or
whose entries or tag room a tail doorbell or a ``TAG_LIMIT`` write has taken back, is dropped
without a reservation, and counts as a turn of its SQ and its class.

- The admin SQ may use every free tag. Any other SQ is granted a burst only if 16 tags stay
  free afterwards, so the admin queue is never starved by a CQ that the host stops reading.
- No SQ holds more tags than the per-SQ tag limit (register ``TAG_LIMIT``).

A single SQ keeps one command every two cycles only while ``TAG_LIMIT`` is at least half its round
trip in cycles, from grant to posting (128 tags cover 256 cycles, host read latency included). The
16 reserved tags are shared by every outstanding admin command, Asynchronous Event Requests
included.

Arbitration
-----------

An SQ takes part when it is enabled, not faulted, has entries that are not yet fetched, and the
buffer and the tag rules above allow at least one entry with the grants not yet reserved counted:
a grant being sized by its size, and a grant not yet sized as one entry, which the sizing before it
leaves. So every grant fetches at least one entry. One grant is made every two cycles, in this
order: the admin SQ, then the urgent class, then weighted round-robin over the high, medium and low
classes. In a weighted round, a class with weight ``w`` (the register field plus one) gets up to
``w`` grants before the next class in turn. Within a class, queues are served round-robin. A granted
SQ is not granted again until its fetch pointer has moved.

Interrupts (west)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``irq_valid``, ``irq_ready``
     - out, in
     - One vector request a transfer.
   * - ``irq_vector[6:0]``
     - out
     - MSI-X vector number.

A posted entry counts towards the interrupt vector of its CQ once an OKAY B response of its write
has arrived, if the CQ's interrupt enable is set. An entry whose write gets an error response counts
neither there nor in ``COMPLETIONS``. The vector and enable are those that the CQ had when the entry
was posted. A vector is requested when its count exceeds the aggregation threshold, also when two
entries count together or the threshold is lowered below the count, or when it has a count and the
aggregation time has run out, counted in whole ticks, so between time - 1 and time ticks after its
first counted entry. A request clears the count. A vector has at most one request waiting; a further
trigger while one waits is merged into it. Waiting requests are presented lowest vector first, and
``irq_vector`` holds while ``irq_valid`` waits, so a high vector can wait while lower vectors
trigger faster than ``irq_ready`` accepts.

Time is counted in ticks of ``TICK_CYCLES`` cycles (100 us at 1.1 GHz by default). An aggregation
time of 0 requests at the next check of the vector, which comes at most 128 cycles later while
completions are not posted every cycle.

Register ring (north)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - A flit in the slot, on ``ring_clk``. No back-pressure.
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - The slot after the node, one ``ring_clk`` cycle later.

Flit format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - Kind: 0 read request, 1 write request, 4 read response, 5 write response, 6 busy, 7 error
   * - 60:56
     - Node: the destination of a request, the source of a response
   * - 55:52
     - Sequence number, returned in the response
   * - 51:32
     - Register word address
   * - 31:0
     - Write data, read data, or 0

The engine is node 1 (parameter ``RING_NODE``). Flits of other nodes, responses and reserved kinds
are forwarded unchanged. A request to node 1 is taken off the ring and its slot is left empty,
except in these cases, where the response goes out in the same slot at once:

- while the core is in reset or starting: error;
- while an earlier access is still in progress: busy (the master retries);
- an address that maps to no register: error.

The response of an accepted access goes into the first empty slot that passes the node once the
access has finished (a write response has data 0). A read of an unused field returns 0. The
access stays in progress until its response has left, so the master must leave empty slots.

An access to ``CQ_BASE_LO``, ``CQ_BASE_HI`` or ``CQ_CONFIG`` waits while completions post on
consecutive cycles, at most about 1,000 cycles, and other requests get busy responses meanwhile.

Registers
---------

Registers are 32 bits wide, at word addresses. Reset values are 0 unless given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E514501
   * - 0x001
     - ``QUEUE_PAIRS``
     - RO
     - Number of queue pairs
   * - 0x002
     - ``ARB_WEIGHTS``
     - RW
     - 7:0 high, 15:8 medium, 23:16 low (each weight minus one)
   * - 0x003
     - ``NN``
     - RW
     - Number of namespaces
   * - 0x004
     - ``COALESCE``
     - RW
     - 7:0 aggregation threshold (entries minus one), 15:8 aggregation time (ticks)
   * - 0x005
     - ``TICK_CYCLES``
     - RW
     - 19:0 cycles per tick, reset 110000
   * - 0x006
     - ``TAG_LIMIT``
     - RW
     - 9:0 tags one SQ may hold, reset 128
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0 invalid doorbell, 1 enable refused, 2 read error, 3 write error, 4 unknown tag
   * - 0x009
     - ``INVALID_DOORBELLS``
     - RO
     - Count
   * - 0x00A
     - ``DROPPED_COMPLETIONS``
     - RO
     - Count
   * - 0x00B
     - ``UNKNOWN_TAGS``
     - RO
     - Count
   * - 0x00C
     - ``VALIDATION_ERRORS``
     - RO
     - Count
   * - 0x00D
     - ``COMMANDS``
     - RO
     - Commands sent east
   * - 0x00E
     - ``COMPLETIONS``
     - RO
     - Entries whose write had an OKAY B response
   * - 0x010
     - ``DIAG_TAG``
     - RW
     - 8:0 tag. A write reads that tag's tag-table row into ``DIAG_DATA``.
   * - 0x020 to 0x02F
     - ``DIAG_DATA``
     - RO
     - Word i of the row of the tag of the last ``DIAG_TAG`` write: the last command given the
       tag, as sent east with the tag in its identifier field; while a completion of the tag is
       parked, words 0 to 3 hold that completion
   * - 0x100 + 16q + 0
     - ``SQ_BASE_LO``
     - RW
     - 31:12 SQ base bits 31:12
   * - 0x100 + 16q + 1
     - ``SQ_BASE_HI``
     - RW
     - SQ base bits 63:32
   * - 0x100 + 16q + 2
     - ``CQ_BASE_LO``
     - RW
     - 31:12 CQ base bits 31:12
   * - 0x100 + 16q + 3
     - ``CQ_BASE_HI``
     - RW
     - CQ base bits 63:32
   * - 0x100 + 16q + 4
     - ``SQ_CONFIG``
     - RW
     - 11:0 size minus one, 13:12 class (0 urgent, 1 high, 2 medium, 3 low), 22:16 CQ of this SQ,
       31 enable
   * - 0x100 + 16q + 5
     - ``CQ_CONFIG``
     - RW
     - 11:0 size minus one, 22:16 interrupt vector, 23 interrupt enable, 31 enable
   * - 0x100 + 16q + 6
     - ``QUEUE_STATUS``
     - RO
     - 0 SQ busy, 1 CQ busy, 2 SQ faulted, 3 CQ faulted, 4 CQ has parked completions (clear
       from its disable or fault on, while bit 1 stays set until they are dropped)
   * - 0x100 + 16q + 7
     - ``SQ_POINTERS``
     - RO
     - 11:0 tail, 27:16 head
   * - 0x100 + 16q + 8
     - ``CQ_POINTERS``
     - RO
     - 11:0 tail, 27:16 head, 31 phase

``q`` runs from 0 to ``QUEUE_PAIRS`` - 1, and queue pair 0 is the admin queue, whose class field is
ignored. Sizes run from 2 to 4096 entries (size minus one from 1 to 4095).

Queue set-up
~~~~~~~~~~~~

A queue's base, size, class, CQ, vector and interrupt enable can be written only while the queue is
disabled. Writes to them while it is enabled are ignored, except that a write with the enable bit
clear disables the queue. A write with the enable bit set to a queue that is already enabled changes
nothing, not even the pointers, and does not set the enable refused status bit. Enabling an SQ sets
its tail, fetch pointer and head to 0. Enabling a CQ sets its tail and head to 0 and its phase to 1.

Enabling is refused while the queue is busy:

- an SQ is busy while any tag is held by one of its commands (fetched, in the engine, in the east,
  or parked);
- a CQ is busy while it has parked completions, while a disable or a write error of that CQ
  waits to reach posting or its parked completions are still being dropped, or while one of its
  own completion writes is held by the AXI write unit: on its input, in its write queue, or
  awaiting its B response. Writes, parks, disables and errors of other CQs never make a CQ busy.

A write counts until two cycles after its B handshake on the port: an enable in the cycle of the
handshake or in the next one is refused, and an enable two cycles after it is taken. The write's
response reaches the queue in that same cycle, while the CQ is still disabled, so a write error of
the old queue only sets the write error bit of ``STATUS`` and never faults the new one.

The CQ busy bit of ``QUEUE_STATUS`` reports the same state for that queue alone. Release 1.0
counted a CQ as busy while a completion write of any CQ awaited its B response, and every CQ as
busy for the two cycles in which a disable or a write error of any CQ waited to reach posting.

A refused enable leaves the queue disabled, stores the other fields of the write, and sets the
enable refused status bit. Firmware disables the SQs that map to a CQ, and waits for them to go
idle, before it disables the CQ, as NVMe asks of a host. An SQ is idle once its last completion is
posted, which can be before that completion's write has its B response. Firmware therefore enables
an SQ again only once the CQ that took its completions is no longer busy and the host has read those
completions, so that the host never reads an old SQ head as the head of the new queue. Note that on
a CQ shared with other active SQs the busy bit clears only between their writes, and under steady
traffic it can stay set for as long as that traffic lasts. A tail doorbell that was sent before the
disable and arrives after the enable is taken as a doorbell of the new queue; the host sends no
doorbell to a queue that it is deleting.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - CQ head doorbell and a posting to that CQ in one cycle
     - The posting sees the new head: a slot freed by the doorbell can be taken in that cycle.
   * - Two completions to one CQ in consecutive cycles
     - Both post, in arrival order, on consecutive cycles, into consecutive slots.
   * - Two completions to one vector in consecutive cycles
     - Both count. Order of counting is arrival order.
   * - A ring write to a queue's base against a fetch or posting read of the same memory
     - The read goes first, the write takes the next cycle without a read. Only a disabled queue's
       base can be written, so the read never sees a half-written base.
   * - A parked completion released by a doorbell against a new completion to the same CQ
     - The parked one posts first.
   * - An enable of a disabled CQ against the B response of one of that CQ's old writes
     - Refused in the cycle of the handshake and the next one, taken two cycles after it. An error
       response then sets only the write error bit.
   * - An enable of CQ m against a write, disable or write error of another CQ
     - The enable is taken: only CQ m's own state counts.
   * - A tag released and reallocated
     - The release takes effect before any later allocation can hand the tag out. A completion
       for a tag that has been released and not yet reallocated is an unknown tag.
   * - Two SQ tail doorbells to one queue in consecutive cycles
     - Both take effect in order; the second value stands.
   * - A doorbell to a queue that is being disabled in the same cycle
     - The disable goes first, so the doorbell is invalid.
   * - Two ring requests to the engine in consecutive slots
     - The first is taken; the second gets a busy response in its own slot.
