Run 029: release 3.1's room rule made exact (command rate at long read latencies)
==================================================================================

Release 3.1 (commit 44f493f) kept every class's and every queue's arbitration turn by setting
aside room for the grants in flight, but that lowered the host read latency up to which the
engine keeps one command every two cycles. This run mends the room rule in the RTL and lays the
block out again on the 3.0 floorplan. The layout of run 029 is built by commit ad26c55; the
commits after it change documents and records only.

The defect
----------

``nqe_arbiter`` set aside eight entries of buffer room, and of tag room, for each grant between
its search and fetch's reservation, whatever that grant would take. With one grant every two
cycles, one or two grants are always in flight, so 8 to 16 of the 128 buffer entries were never
filled, and the buffer covered 16 to 32 fewer cycles of read latency. With one-entry bursts,
sixteen SQs of class high each given one entry as soon as the previous one was fetched, and reads
answered 240 cycles after the AR handshake, 3.1 takes 0.456 commands a cycle against 3.0's 0.500.
Setting aside one entry per grant restores the rate but sizes grants to nothing again.

The repair
----------

Commit ad26c55 counts what each grant in flight takes:

- Fetch gives the arbiter the entries of the grant in its sizing or apply stage as a thermometer
  code (``grant_entries``, in place of ``grants_sizing``). Grants are two cycles apart, so at most
  one of the two stages holds one (rule ``grants_apart`` in both units).
- A grant in the arbiter's search or grant stage, whose size is not known yet, counts as one
  entry.
- When fetch sizes a grant, it leaves one buffer entry for a grant already on its way
  (``grant_coming``: a search that will find a queue, or a class chosen for the next search), and
  17 tags where that grant is an I/O SQ's (``grant_coming_io``), the 16 of the admin reserve and
  its own. ``search_any``, registered with the search's request vector and the mask of that
  cycle, says whether a search will find a queue (rule ``search_foreseen``).

So every grant is still sized to at least one entry; ``grant_has_room`` now checks the room left
for the grant on its way. A grant still counts as a turn of its SQ and class when the SQ is
disabled or faults, or a ``TAG_LIMIT`` write or a tail doorbell takes its room back, before it is
sized, as in 3.1.

The first version of the repair failed the sign-off bench's arbitration run (seed 8): with the
buffer full, the admin SQ waited through two grants to other SQs. The arbiter's choice registers
had relied on the granted queue, not yet masked, counting as eligible in the next cycle, which
keeps the next search slot for its class; the coarse room of 3.1 let that happen whenever room
allowed any grant, the exact room rule did not. The class of a search that finds a queue is now
taken as requesting in the next choice whatever the room, so the search after it finds the queue
masked and passes, and at most one grant of another class goes through while an admin or urgent
grant is in flight, unless a full read address queue holds that search back. The second version,
committed, passes the bench's 16 runs.

Tests
-----

The queue-and-fetch unit bench (``tests/queue_fetch``) has a twelfth check, ``fetch_rate``, the
existing ones left as they were: SQs 1 to 16 of 4,096 entries in class high, weights 0,
``TAG_LIMIT`` 128, reads answered 240 cycles after their AR with R never stalled, validation taking
an entry every second cycle (the block's command rate), and each SQ given one new entry by a tail
doorbell as soon as its fetch pointer reaches its tail. After 1,500 cycles, at least 1,960 entries
must be taken in 4,000 cycles (0.49 a cycle), every grant must become a burst and every entry must
arrive. ``+rate_latency=N`` runs it at another read latency (the check stays that of 240 cycles).

.. list-table:: Entries taken in 4,000 cycles, one-entry bursts, unit bench
   :header-rows: 1

   * - Read latency (cycles)
     - 3.0 (c386210)
     - 3.1 (44f493f)
     - 3.2 (ad26c55)
   * - 200, 210
     - 2,000, 2,000
     - 2,000, 2,000
     - 2,000, 2,000
   * - 220, 230
     - 2,000, 2,000
     - 1,991, 1,910
     - 2,000, 2,000
   * - 240
     - 2,000
     - 1,829
     - 2,000
   * - 250, 255
     - 2,000, 1,940
     - 1,753, 1,730
     - 1,976, 1,940
   * - 260, 270
     - 1,903, 1,839
     - 1,693, 1,643
     - 1,902, 1,839

The columns of 3.0 and 3.1 run this bench with the arbiter, fetch and the rest of the group's RTL
of those commits, and the bench's port list cut to theirs (``grants_sizing`` for 3.1, neither port
for 3.0). So 3.1 held 0.49 a cycle up to about 220 cycles and 3.0 and 3.2 up to about 250; above
250 cycles 3.2 takes what 3.0 takes.

On the RTL of 44f493f the check fails (``1829 entries taken in 4000 cycles, expected at least
1960``); on ad26c55 it passes, with 12 of 12 checks. On the RTL of c386210 it passes, and
``grant_turns`` and ``head_wrap`` fail as in run 027. With ad26c55 the 3.1 checks ``grant_turns``
and ``head_wrap`` pass; in ``grant_turns`` the buffer phase issues 285 reads for its 600 entries
(191 in 3.1) and the tag phase 221 (150), since a grant sized when room is short leaves one entry
for the grant behind it. ``make unit-tests`` and ``make unit-tests-faults`` pass, with
``fetch_rate`` among the broken checks that must fail. The sign-off bench gives 2 cycles a command,
1 a completion and latency figures of 5 and 5 (6 and 6 as the interface counts), as before.

Layout
------

Synthesis of the repaired RTL gives 80,049 cells (80,329 in run 027). The floorplan sizes the core
from the synthesized area, so the die shrinks to 310.230 x 195.480 um, the core height of 2.1
(191.16 um, 1.62 um above the fetch column's least height), and the pin map is written again
(``doc/pin_map.rst``). Every checkpoint holds its margin:

.. code-block:: text

   synth: setup margin 96.0 ps met (+20.0 ps beyond it; unbuffered wns -492.8 ps), 80049 cells
   8_place: setup margin 64.0 ps met (+9.9 ps beyond it; wns 73.9 ps, tns 0.0 ps), 87005 cells
   9_cts: setup margin 40.0 ps met (+2.6 ps beyond it; wns 42.6 ps, tns 0.0 ps), 89058 cells
   10_global_route: setup margin 0.0 ps met (+28.8 ps beyond it; wns 28.8 ps, tns 0.0 ps), 89058 cells
   13_finish: setup margin 0.0 ps met (+33.6 ps beyond it; wns 33.6 ps, tns 0.0 ps), 90284 cells

At placement the latest path is ``apply_ok``'s select of ``sq_enabled`` into the AR slots (+73.9
ps); ``search_any`` is at +82.8 ps, and the room terms into the arbiter's class registers are not
among the ten latest endpoints (to +85.8 ps). A first layout of the first version of the repair,
without ``search_any`` and the class kept for the next choice, held +19.0 ps at placement and +1.1
ps after the tree; it was not signed off. After the tree (``scripts/path_list.tcl`` below 96 ps, 486
endpoints, classed by ``scripts/path_classes.py``) the latest classes are the coalescing write
(+42.6 ps, 30 endpoints), the interrupt unit's stage-3 word (+43.5 ps), the queue context writes
(+46.7 ps) and ``cmd_ready`` (+49.6 ps). The arbiter's room terms are at +75.0 ps, ``m_axi_arready``
at +64.0 ps and ``m_axi_wready`` at +75.4 ps (+49.7 and +51.8 ps in 027). The plan (Timing budgets)
gives the table. Global routing left 4 gcell edges overflowing by one track (1 in 027), and the
router no violation.

Hold repair added 3,309 cells (2,084 at the tree stage and 1,225 in the ECO round), 3,116 of
them delay cells (``HB1xp67`` 1,727, ``HB2xp67`` 454, ``HB3xp67`` 736, ``HB4xp67`` 199) with 153
``BUFx2`` and 40 ``BUFx4``. By class (``scripts/hold_classes.py``): scan shift 482, macro inputs
903, input ports 1,363 and register to register 561 (027: 551, 1,108, 1,067 and 684).

.. image:: images/029_routed.png
   :width: 800
   :alt: Routed layout of run 029

.. image:: images/029_congestion.png
   :width: 800
   :alt: Congestion map of the global route of run 029, the macros named

Results
-------

.. list-table:: Release 3.1 (run 027) against run 029
   :header-rows: 1

   * - Figure
     - 3.1 (run 027)
     - Run 029
   * - One-entry bursts, reads after 240 cycles (unit bench)
     - 0.457 entries a cycle
     - 0.500 entries a cycle
   * - Die
     - 310.554 x 196.020 um, 60,875 um2, 1.584 to 1
     - 310.230 x 195.480 um, 60,644 um2, 1.587 to 1
   * - Utilization after placement and after the tree
     - 60.5%, 61.0%
     - 60.8%, 61.2%
   * - Cells after synthesis, placement, tree and end
     - 80,329, 87,217, 88,930, 89,767
     - 80,049, 87,005, 89,058, 90,284
   * - Setup beyond the margin at synthesis, placement and after the tree
     - +20.0, +9.2, +4.5 ps (of 96, 64 and 40 ps)
     - +20.0, +9.9, +2.6 ps
   * - Setup and hold at the end of the flow
     - +39.6 ps, +12.6 ps
     - +33.6 ps, +11.7 ps
   * - Hold cells
     - 3,410, of them 3,218 delay cells
     - 3,309, of them 3,116 delay cells
   * - Global route overflow, router violations
     - 1 gcell edge, 0
     - 4 gcell edges, 0
   * - SLVT share of cells: synthesis, placement, after fill
     - 11.4%, 11.7%, 3.0%
     - 10.8%, 19.2%, 3.9%
   * - Latency (interface count and bench figure), throughput (bench)
     - 6 and 6 (5 and 5), 2.0 and 1.0 cycles
     - 6 and 6 (5 and 5), 2.0 and 1.0 cycles
   * - Setup at SS and hold at FF at sign-off
     - +43.9 ps (input ``cpl_data[19]``), +11.8 ps (a scan input in ``u_fetch``)
     - +35.3 ps (input ``m_axi_awready`` to ``m_axi_wdata[179]``), +11.6 ps (a scan input in
       ``u_ring_crossing``)
   * - Worst register clock slew at TT, port register skew at SS
     - 45.3 ps, 17.4 ps
     - 38.5 ps (0 of 21,218 pins over 60 ps), 24.8 ps (limit 40 ps)
   * - IR drop VDD, VSS on the pads whose centres lie on the die, and with the edge pads
     - 1.55%, 1.68%; 1.55%, 1.42%
     - 1.63%, 1.76%; 1.63%, 1.39%
   * - Power on the workload bench (TT)
     - 101.3 mW
     - 102.9 mW, 57.6 mW of it in the macros
   * - Wire length
     - 1.162 m
     - 1.112 m
   * - Logic cells (goal at most 82,500)
     - 79,888
     - 79,763
   * - Correlation: nets within 10%, endpoints beyond 40 ps
     - 62.3% of 15,962, 20 of 46,067, worst 88.8 ps
     - 61.0% of 14,993, 2 of 46,085, worst 61.3 ps at
       ``u_tags.u_tag_table.u_bank0_slice0/wd_in[18]``

Sign-off
--------

The whole sign-off run of 029, ``make signoff SIGNOFF_FLAGS=--record`` on commit ad26c55 with the
lock beside it (and this record, the documents and the pin map not yet committed), passed every
check that applies, and the figures went into ``runs/signoff.csv``. The sign-off command took 68
minutes and ``make checks`` 9 more:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  slack        36 of 36 items passed, 714 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  routing      6 of 6 items passed, 1211 s
   PASS  clocks       16 of 16 items passed, 4070 s
   PASS  sdc          21 of 21 items passed, 4071 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path of sign-off is the input ``m_axi_awready`` into a W data register (+35.3 ps at
SS), the class of review row 70, and the worst hold path a scan input of the ring crossing
(+11.6 ps at FF); neither passes through a macro. The mutant check caught 30 of 30 and 20 of 20,
and coverage is 99.6% of lines and 99.0% of branches. The project's checks (``make checks``) then
passed but the listed correlation: the unit tests with their planted faults, views-check (12,576
figures, worst 1.04 ps), 6 of 6 read-backs, the clock reports, the stage margins, the floorplan
check (``die 310.230 x 195.480 um, 1.587 to 1, utilization 0.612``), the four-state check,
equivalence of the final netlist (EQUIVALENT) and the scan shift (17 of 17 chains). Correlation
misses as before:

.. code-block:: text

   wire capacitance: 14993 nets over 20 um, 61.0% within 10% of extracted (needs 90%), median error -2.2%, summed capacitance -2.5%
   endpoint setup slack: 46085 endpoints, limit 40.00 ps, 2 beyond it, mean difference -0.9 ps, largest -61.3 ps at u_tags.u_tag_table.u_bank0_slice0/wd_in[18]

The clock reports of ``make clocks`` on the hand-off SPEF give 45.2 ps at worst at a register clock
pin at SS, within the tree's own aim of 50 ps (52.8 ps in 027), and 53.1 ps at the input of a tree
buffer (``clkbuf_5_9_0_clk``). Sign-off's limit, 60 ps at TT, holds with 38.5 ps.

A run of the ir group alone with the pads that reach onto the block from past its edge
(``scripts/power_sources.py --edge-pads``, 28 more VSS points, through an uncommitted copy of the
configuration) gave 1.63% on VDD and 1.39% on VSS on the same layout, the case that the
integration notes leave for the chip to confirm.

Not run: the full-block bench at read latencies above the workload run's 200 cycles; the rate
figures above come from the unit bench alone.
