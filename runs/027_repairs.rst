Run 027: release 3.0 repairs (arbitration turns, SQ head wrap, hold-fix cells)
==============================================================================

Three defects of release 3.0 (commit c386210) are mended and laid out together in one new run on
the 3.0 floorplan: two in the RTL and one in the flow. The layout of run 027 is built by commit
441882e; the commits after it change documents and records only.

The repairs
-----------

Lost arbitration turns (commit b60bf37). The arbiter judged buffer and tag room from the
registered free counts (``buffer_free != 0``, ``free_tags > 16``) without the grants still on
their way to fetch's reservation, and it spends the class's and the queue's round-robin turn when
it grants. Fetch sizes a grant two cycles later; when the buffer or the tags above the admin
reserve had run out in between, sizing gave 0 entries, the grant was dropped, and the turn was
lost. The arbiter now sets aside eight entries for each grant in its search and grant stages and
in fetch's sizing and apply stages (at most two at a time) for the buffer, the admin tags and the
tags above the reserve. A queue's tags held, tail and fetch pointer move only by its own grants
while the mask keeps it out, or by firmware and doorbells, so the grants that can still be
dropped are those whose SQ is disabled or faults, or whose room a ``TAG_LIMIT`` write or a tail
doorbell takes back, after the grant. The interface states it, and fetch asserts that every
sized grant finds a buffer entry and a tag above the reserve (``grant_has_room``).

SQ head past the end of the queue (commit b60bf37). ``nqe_queue_pointers`` wrote the head as
head plus count and wrapped only when the sum equalled the size. A burst that ends in a read
error leaves the head where it is, so the later bursts start ahead of it and their sums can pass
the end. The sum is now reduced by the size. The fetch pointer's sum stops at the end of the
queue by the burst's sizing and keeps its wrap at equality; both carry a design rule
(``fetch_within_queue``, ``head_within_queue``). The CQ tail moves by one and wraps at its last
slot, and no other queue pointer moves by a sum.

Hold-fix cells (commits 56ba10e and 441882e). The set-up listed ``HB1xp67`` to ``HB4xp67`` and
``BUFx2`` as hold-fix cells, but the delay cells fall under the don't-use pattern ``*xp*``,
every stage applies that list when it reads its database, and no script read the list, so both
hold repairs used plain buffers only. A procedure of the stage set-up, ``repair_hold``, now frees
the barred hold-fix cells for its own repair call and bars them again after it; the tree stage
and the ECO round call it. Synthesis now takes its tie cells from the set-up's tie lists (the
same two cells as before), and the clock-inverter list, which nothing read, is no longer
written.

Tests
-----

Two checks were added to the queue-and-fetch unit bench (``tests/queue_fetch``), the existing
ones left as they were:

- ``grant_turns``: SQs 3 to 8 in the high, medium and low classes, every weight 1, 100 entries
  each on queues of 1,024, reads answered 150 to 250 cycles after their AR. First the buffer
  fills; then no tag comes back until the admin reserve is reached. Over the first 60 and 48 reads
  the AR port must take the classes in turn and the queues of a class in turn, and every grant
  must become a burst.
- ``head_wrap``: SQ 1 of 17 entries, head and fetch pointer at 10; bursts of entries 10 to 14,
  15 to 16 and 0 to 7 are issued before the first returns, which fails on its fifth beat, the
  first of entry 12. The head must read 3 and the SQ be faulted, with 12 entries gone on; and in
  every cycle of the bench every enabled SQ's head must be a slot of its queue.

With the three RTL files of c386210 (the new port added, so that the bench builds) the bench
fails both checks:

.. code-block:: text

   grant turns, buffer: 433 reads, 513 grants, 433 applied
   FAIL grant_turns at cycle 51080: buffer: read 16 of SQ 3 (class 0) after SQ 4 (class 0)
   grant turns, tags: 349 reads, 406 grants, 349 applied
   FAIL head_wrap at cycle 55812: SQ 1 head 20 past its last slot 16
   9 passed, 2 failed

With commit b60bf37 it passes 11 of 11 checks (191 and 150 reads, every grant a burst, head 3).
``make unit-tests`` and ``make unit-tests-faults`` pass, with the two new checks among the broken
ones that must fail. The sign-off bench gives 2 cycles a command, 1 a completion and latency
figures of 5 and 5 (6 and 6 as the interface counts), as before.

The repair changes the fetch pattern as well as the order. In the unit bench's backlogged phase
(400 cycles, weights 3:2:1) the arbiter now makes 44 grants against 98, since the old one made
many grants that were dropped or sized to a few entries: in the buffer phase above the old RTL
issued 433 reads for the 600 entries and the new one 191.

Layout
------

Synthesis of the repaired RTL gives 80,329 cells (80,646 in 3.0). The layout keeps the 2.1
floorplan, and every checkpoint holds its margin:

.. code-block:: text

   synth: setup margin 96.0 ps met (+20.0 ps beyond it; unbuffered wns -877.8 ps), 80329 cells
   8_place: setup margin 64.0 ps met (+9.2 ps beyond it; wns 73.2 ps, tns 0.0 ps), 87217 cells
   9_cts: setup margin 40.0 ps met (+4.5 ps beyond it; wns 44.5 ps, tns 0.0 ps), 88930 cells
   10_global_route: setup margin 0.0 ps met (+36.3 ps beyond it; wns 36.3 ps, tns 0.0 ps), 88930 cells
   13_finish: setup margin 0.0 ps met (+39.6 ps beyond it; wns 39.6 ps, tns 0.0 ps), 89767 cells

The flow at c386210 rebuilt run 025b's figures in this session (87,353 cells placed, +55.4 ps after
the tree, 93,639 cells and +53.0 ps at the end, 6,450 hold buffers), so the differences below are
those of the three commits. At placement the latest path is still ``m_axi_arready`` into the AR
slots (+73.2 ps against +82.0 ps); the arbiter's new room terms are not among the 17 endpoints
below 96 ps.

Hold repair with the delay cells pads each end with fewer cells and spends setup slack down to the
setup margin that it keeps, 40 ps after the tree. The hold cells of the final DEF
(``scripts/hold_classes.py``, and their cells from the DEF):

.. list-table:: Hold cells, run 025b against run 027
   :header-rows: 1

   * - Class
     - 025b
     - 027
   * - Scan shift paths
     - 578
     - 551
   * - Macro inputs
     - 2,169
     - 1,108
   * - Input ports
     - 2,509
     - 1,067
   * - Register to register (D)
     - 1,194
     - 684
   * - Total (tree stage, ECO round)
     - 6,450 (5,339, 1,111)
     - 3,410 (2,579, 831)
   * - Cells
     - ``BUFx2`` 4,691, ``BUFx4`` 1,759
     - ``HB1xp67`` 1,462, ``HB2xp67`` 488, ``HB3xp67`` 662, ``HB4xp67`` 606, ``BUFx2`` 128,
       ``BUFx4`` 64

After the tree, with the list of ``scripts/path_list.tcl`` below 96 ps classed by
``scripts/path_classes.py`` (1,313 endpoints against 1,254 on the rebuilt 025b), the latest classes
are the coalescing write (+45.5 ps, 35 endpoints, with an ``HB2xp67`` and an ``HB3xp67`` on the
worst path; +56.8 ps on 025b), ``cmd_ready`` (+46.4 ps, with an ``HB1xp67``; +57.7 ps),
``m_axi_arready`` (+49.7 ps; +55.4 ps), the tag table writes from the posting unit (+50.3 ps, 49
endpoints; +73.9 ps, 10) and ``m_axi_wready`` (+51.8 ps; +58.0 ps). The arbiter's search into its
mask is at +75.9 ps, and its new room terms reach the class registers at +79.0 ps (from
``grant_valid``). The plan (Timing budgets) gives the table. Global routing left one overflowing
gcell edge (four in 025b) and the router no violation.

.. image:: images/027_routed.png
   :width: 800
   :alt: Routed layout of run 027

.. image:: images/027_congestion.png
   :width: 800
   :alt: Congestion map of the global route of run 027, the macros named

Results
-------

.. list-table:: Release 3.0 (run 025b) against run 027
   :header-rows: 1

   * - Figure
     - 3.0 (run 025b)
     - Run 027
   * - Die
     - 310.392 x 196.020 um, 60,843 um2, 1.583 to 1
     - 310.554 x 196.020 um, 60,875 um2, 1.584 to 1
   * - Utilization after placement and after the tree
     - 60.6%, 61.5%
     - 60.5%, 61.0%
   * - Cells after synthesis, placement, tree and end
     - 80,646, 87,353, 92,528, 93,639
     - 80,329, 87,217, 88,930, 89,767
   * - Setup beyond the margin at synthesis, placement and after the tree
     - +6.0, +18.0, +15.4 ps (of 96, 64 and 40 ps)
     - +20.0, +9.2, +4.5 ps
   * - Setup and hold at the end of the flow
     - +53.0 ps, +11.1 ps
     - +39.6 ps, +12.6 ps
   * - Hold cells
     - 6,450 buffers
     - 3,410, of them 3,218 delay cells
   * - Global route overflow, router violations
     - 4 gcell edges, 0
     - 1 gcell edge, 0
   * - SLVT share of cells: synthesis, placement, after fill
     - 10.3%, 18.9%, 5.2%
     - 11.4%, 11.7%, 3.0%
   * - Latency (interface count and bench figure), throughput (bench)
     - 6 and 6 (5 and 5), 2.0 and 1.0 cycles
     - 6 and 6 (5 and 5), 2.0 and 1.0 cycles
   * - Setup at SS and hold at FF at sign-off
     - +61.4 ps, +8.1 ps (a fetch buffer input)
     - +43.9 ps (input ``cpl_data[19]``), +11.8 ps (a scan input in ``u_fetch``)
   * - Worst register clock slew at TT, port register skew at SS
     - 37.2 ps, 25.5 ps
     - 45.3 ps (0 of 21,209 pins over 60 ps), 17.4 ps (limit 40 ps)
   * - IR drop VDD, VSS on the pads whose centres lie on the die, and with the edge pads
     - 1.88%, 1.95%; 1.88%, 1.62%
     - 1.55%, 1.68%; 1.55%, 1.42%
   * - Power on the workload bench (TT)
     - 103.1 mW
     - 101.3 mW
   * - Wire length
     - 1.160 m
     - 1.162 m
   * - Logic cells (goal at most 82,500)
     - 80,263
     - 79,888
   * - Correlation: nets within 10%, endpoints beyond 40 ps
     - 61.7% of 15,748, 12 of 46,067, worst 77.7 ps
     - 62.3% of 15,962, 20 of 46,067, worst 88.8 ps at
       ``u_tags.u_tag_table.u_bank1_slice0/wd_in[79]``

The die grows by 0.162 um east-west: the floorplan sizes the core from the synthesized area,
which the repaired RTL changes, and the pin map is written again (``doc/pin_map.rst``).

Sign-off
--------

The whole sign-off run of 027, ``make signoff SIGNOFF_FLAGS=--record`` on commit 39039ce with the
lock beside it (and this record, the plan's table, the margin record and the pin map not yet
committed), passed every check that applies, and the figures went into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  clocks       16 of 16 items passed, 3767 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check's worst setup path is an input port, ``cpl_data[19]`` into its port register
(+43.9 ps at SS), and its worst hold path a scan input of the AR slots (+11.8 ps at FF); neither
passes through a macro. The mutant check caught 30 of 30 and 20 of 20, and coverage is 99.6% of
lines and 99.0% of branches. The project's checks (``make checks``) then passed but the listed
correlation: the unit tests with their planted faults, views-check (12,576 figures, worst
1.02 ps), 6 of 6 read-backs, the clock reports, the stage margins, the floorplan check (``die
310.554 x 196.020 um, 1.584 to 1, utilization 0.610``), the four-state check, equivalence of the
final netlist (EQUIVALENT) and the scan shift (17 of 17 chains). Correlation misses as before:

.. code-block:: text

   wire capacitance: 15962 nets over 20 um, 62.3% within 10% of extracted (needs 90%), median error -1.9%, summed capacitance -2.3%
   endpoint setup slack: 46067 endpoints, limit 40.00 ps, 20 beyond it, mean difference -1.6 ps, largest -88.8 ps at u_tags.u_tag_table.u_bank1_slice0/wd_in[79]

The clock reports of ``make clocks`` on the hand-off SPEF give 52.8 ps at worst at SS, at
``u_validate.command_data[407]``, over the tree's own aim of 50 ps, which it sets on placement's
wire estimate (47.8 ps in 025b). Sign-off's limit, 60 ps at TT, holds with 45.3 ps.

A run of the ir group alone with the pads that reach onto the block from past its edge
(``scripts/power_sources.py --edge-pads``, 28 more VSS points, through an uncommitted copy of
the configuration) gave 1.55% on VDD and 1.42% on VSS on the same layout, the case that the
integration notes leave for the chip to confirm.

A local CI run (``.ci/run`` with an empty HOME) on a clean clone of 39039ce, the last commit that
changes what CI runs, passed 10 of 10 in 16.0 minutes beside the sign-off run. A first attempt
that also emptied the environment failed on the kit's path (``FLOW_HOME is not set``) and is not
counted.
