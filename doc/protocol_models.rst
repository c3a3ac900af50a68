Protocol models
===============

The queue protocol and the posting pipeline are checked with two Murphi models
before the RTL of the queue-pointer file and posting is written. Both are run
with rumur, which generates a C verifier that we compile with ``cc -O2 -mcx16``.
``make model`` runs them and ``make model-selftest`` shows that every property
fails on a broken copy of its model. Neither runs in CI.

Queue message model
-------------------

``protocol/queue_messages.m`` follows one command from the host's SQ entry to
its CQ entry as messages between the host, the engine and the east. Each step
of the engine is one rule: doorbell decode, fetch grant with tag and buffer
reservation, fetch return one entry at a time, validation with tag allocation,
dispatch east, out-of-order completions on the credit link, intake into a
staging slot, posting or parking, release of parked completions by a head
doorbell, the CQ write and its B response. Failed commands take a tag and post
an error completion through their own register. Firmware can disable and
enable SQ 1 and CQ 1, and an enable is refused as the specification states. A
message that its receiver does not expect in its state (a completion for a tag
that is not at the east, a B response with no write outstanding, a write over
an unread CQ slot) is an error.

The host submits commands with the lowest free CID, learns the SQ head only
from the CQ entries it reads, and rings the CQ head doorbell after each entry
it reads. Whether the host may stop reading CQ 1 is chosen at reset. If it
may, it stops at some point, for good, and firmware then stays idle, so those
states check that the admin queue is not blocked by a CQ that the host no
longer reads. The choice is made at reset because a liveness property that
excuses a stopped host would otherwise be met by simply stopping.

==========================  ================================================
Item                        Size in the model
==========================  ================================================
Queue pairs                 2 (queue pair 0 is the admin queue)
SQ size                     2 for the admin queue, 3 for queue pair 1
CQ size                     2 (one entry before full)
Tags                        3, admin reserve 1, per-SQ tag limit 2
Credits and staging slots   2
Burst                       at most 2 entries
Fetch buffer                2 entries, 2 outstanding bursts
CIDs per SQ                 2 outstanding
Doorbell stream             1 beat in flight
CQ writes                   1 awaiting its B response
==========================  ================================================

Posting pipeline model
----------------------

``protocol/posting_pipeline.m`` fires one rule per ``clk`` cycle and holds
every register of the completion path: the arrival register (cycle 0), the
staging FIFO with the tag context read (cycle 1), the context register
(cycle 2), the pointer read (cycle 3), the update stage (cycle 4), the beat
build (cycle 5) and the write (cycle 6). The doorbell path has its beat
register and its own check stage, whose checked register writes the CQ head.
The tables are the tag states and CQs, the CQ tail, head and phase, the park
lists with their release counts, and the host's CQ memory.

The update stage takes tail and phase from its own result of the previous
cycle when the CQ is the same, and the head from the checked doorbell register
of the same cycle, else of the previous cycle, else from the pointer read.
These are the only bypasses. The only stall is that of cycle 2 while a parked
completion is released into cycle 3.

==========================  ================================================
Item                        Size in the model
==========================  ================================================
CQs                         2, of 2 and 3 entries
Tags                        2 (3 in a second run that checks safety alone)
Credits and staging slots   2
Arrivals                    at most one completion and one doorbell a cycle
==========================  ================================================

Properties
----------

Every property below fails on a broken copy of its model in
``make model-selftest``. The copy's name says what was broken.

=========  ==========================================  ==========================================
Kind       Property                                    Broken copy
=========  ==========================================  ==========================================
Ownership  tag owned exactly once                      messages_tag_twice
Ownership  credit and staging slot owned exactly once  messages_credit_lost
Ownership  tags held match reservations                messages_reservation
Ownership  admin reserve kept                          messages_admin_reserve (at 2 tags)
Ownership  credit owned exactly once                   pipeline_credit
Ownership  release count within the park list          pipeline_release
Data       posted CID is the command's                 messages_cid
Data       phase toggles on wrap                       messages_phase, pipeline_phase
Data       SQ head never passes the fetch pointer      messages_sq_head
Data       fetch of an empty SQ slot                   messages_refused_enable
Data       full CQ takes an entry                      messages_full, pipeline_full
Data       CQ slot skipped or written twice            pipeline_slot_twice
Data       update stage tail is stale                  pipeline_same_queue_bypass
Order      new completion passes a parked one          messages_order, pipeline_order
Order      spurious park                               pipeline_doorbell_bypass
Message    completion for a tag not at the east        messages_unexpected
Message    B response with no write outstanding        messages_response
Deadlock   engine drains                               messages_release_lost
Deadlock   admin queue drains                          messages_admin_blocked
Deadlock   posting drains                              pipeline_deadlock
=========  ==========================================  ==========================================

The models hold further assertions that have no broken copy of their own, for
example "posted CID unknown to the host", "CQ slot overwritten before it is
read", "parked completions out of order" and "allocation finds a free tag".
They were never seen to fail, so they count as extra checks only.

In the message model a new completion can only pass a parked one when both
guards are removed: the park test on a non-empty list and the priority of
released completions over staged ones. Each alone keeps the order, because a
head doorbell releases as many parked completions as there are free slots, so
a CQ never has both a free slot and a parked completion that is not released.
The self-test removes both.

The deadlock properties are rumur liveness properties: from every reachable
state, a state where the work has drained must be reachable. "Engine drains"
must hold when the host never stops reading CQ 1, and "admin queue drains"
must hold in every state. A "spurious park" is a new completion that parks
although its park list is empty and its CQ has a free slot once every checked
doorbell up to its update cycle is counted. It is the check that back-to-back
completions with a head doorbell bypassed in post on consecutive cycles.

Firmware's CQ disable also drains a park list, so "engine drains" still holds
when a head doorbell releases nothing. The broken copy for it therefore takes
away the CQ disable as well. The model does not show that parked completions
are released without firmware's help, which needs a second sticky choice (the
firmware stays idle) and about twice the states.

Findings and decisions
----------------------

The first run of the message model failed on "fetch of an empty SQ slot". A
tail doorbell for SQ 1 was still in the doorbell stream when firmware disabled
and re-enabled SQ 1, and it set the tail of the new SQ. The engine does not
track doorbells across a disable. We rely on the stream's order instead,
because the host's last doorbells to a queue are ahead of the doorbell of the
admin command that deletes it. The specification states that a doorbell to a
disabled queue is dropped and recorded, and that an accepted enable starts the
SQ with its head, fetch pointer and tail at 0. The model lets firmware act
only with no doorbell of that queue in flight (tests/cases/protocol_stale_sq_doorbell.txt).

The second run failed on "SQ head reported past the tail". Firmware
re-enabled SQ 1 while an error completion of the old SQ was still being
written, and the host then took that entry's SQ head as the head of the new
SQ. The engine cannot tell the two apart, so the specification requires
firmware to enable an SQ again only after every entry posted for it has its
B response and has been read
(tests/cases/protocol_sq_reenable_stale_head.txt).

The third run stopped on an out-of-range count of writes awaiting B. The
counter has to cover writes still queued for AW and W as well as those
waiting for B, and posting waits while the count is at its limit.

The pipeline model found no counterexample. Its self-test first showed a fault
of the model itself: the pointer read of cycle 3 came after the update
stage's write in the same rule firing, so it saw the new tail, and removing
the same-CQ bypass changed nothing. The read now takes the flops as they are
at the clock edge, and the bypass check fails without the bypass. Writing the
model forced these decisions, which go into the specification:

- A released completion stays at the head of its park list until it posts in
  cycle 4. A release pointer walks the list for the next release.
- A head doorbell sets the CQ's release count, and does not add to it, to the
  smaller of the parked completions not yet released and the free slots after
  this cycle's update less the releases already in cycles 3 and 4.
- The park test in cycle 4 reads the park list's state in that cycle, so a
  completion that parks in one cycle makes the next one to that CQ park too.
- While a release enters cycle 3, cycle 2 and the stages behind it hold. The
  staging slots absorb arrivals, so the east is never stalled beyond its
  credits.

The doorbell bypass test (tests/cases/protocol_doorbell_bypass.txt) replays
the sequences that break the model when either bypass is removed.

While writing the message model we also sized the burst by the per-SQ tag
limit as well as by the pending entries, the queue end and the buffer space.
Otherwise a limit written below the burst size would stop the SQ for good.
This was decided by reasoning and is not checked by a counterexample.

Left out
--------

The message model leaves out interrupts and coalescing, weighted round-robin
(any enabled SQ can be granted), the 4 KB boundary, read and write errors and
faulted queues, the free list's order (any free tag can be taken), disabling
the admin queue, and more than one SQ per CQ. The host writes an entry and
rings its doorbell in one step, and firmware acts only on queue pair 1. With 2
CIDs per SQ, SQ 1 never holds more than 2 tags, so the admin reserve limits
grants but its invariant can only fail at 2 tags, where the self-test runs it.

The pipeline model abstracts dispatch to taking a free tag for a chosen CQ and
leaves out the tag-table port that a released completion reads, the pairing
of slots 2j and 2j+1 in one beat, B responses, disabled CQs and validation
errors. Its liveness run has 2 tags. The 3-tag run checks every safety
property but not "posting drains", because its liveness proof took more than
five minutes.

Runs
----

Measured with rumur 2025.02.02, 4 threads each, one run after the other.

=========================  ===========  ============  ========  ========
Run                        States       Rules fired   Time      Result
=========================  ===========  ============  ========  ========
queue_messages             4,549,416    17,466,360    152 s     pass
posting_pipeline           1,146,096    3,722,448     17 s      pass
posting_pipeline_3tags     20,838,096   78,527,232    71 s      pass
=========================  ===========  ============  ========  ========

``make model`` took 4 min 9 s in all, and ``make model-selftest`` 5 min 12 s
for its 22 broken copies. A run that reaches the five-minute
limit fails, as does one whose log has no state count. ``make
model-selftest`` edits a copy of a model with a ``sed`` script for each
property, fails if the edit changes nothing, and passes only when the
verifier reports that property. The verifier searches with 4 threads, so the
first failure it reports can change from run to run. Where two properties
can catch the same fault first, both are accepted: "posted CID is the
command's" or "posted CID unknown to the host" for a wrong CID, and "admin
queue drains" or a stuck state for a blocked admin queue. The safety copies
fail within a second, and the liveness copies after a full search (158 s for
the message model, 43 s for the pipeline).
