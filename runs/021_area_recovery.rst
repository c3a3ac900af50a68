Run 021: release 2.0, area recovery on a new outline
====================================================

Release 2.0 carries the function of 1.1 in the RTL and recovers area. Two RTL changes took the
synthesized netlist from 102,871 cells (1.1's RTL) to 80,126: the tag free list became a 512-bit
held vector with a two-cycle search, and the register groups of the write unit, fetch and queue
pointers that share an enable got clock gates written in the RTL. The plan's Size section has the
breakdown that led to them and the candidates that were not taken. Both were reviewed first (design
review rows 42 to 51). The goals of ``signoff/nqe.toml`` (at most 82,000 synthesized cells and a die
of at most 61,000 um2) were set from the synthesis before this run and were not changed after it.

The layout needed three changes of the flow, all in the tree stage and the floorplan:

* The tree grows from the ``clk`` pin through the clock gates. A trial that kept the trunk buffer
  and listed the gated nets left the gated flops unbalanced, and one without the list buffered the
  trunk again. Of two trials of the 2.0 netlist, the tree through the gates without a trunk ended
  with 2,221 fewer cells (97,813 against 100,034) at about the same slack.
* Hold at the macros and on the shift paths was mended at its cause. Release 1.0 spent 1,712 hold
  buffers on macro inputs and 4,748 on scan inputs. Registers that write a macro input short of the
  hold margin now get their clock one buffer later (140 registers on 28 leaf nets in 021e), and
  each scan chain is stitched again along the tree after it is built (1,479 changes of leaf net in
  21,209 flops, against 10,561 in the order of the first stitch). On the 1.0 netlist these two changes
  alone took the layout from 118,455 to 114,963 cells.
* The first try (021a) sized the core to the macro row's least width, 318.17 um. That moved the
  tag context's bank 2 by 0.38 um against 1.0, and the router left 22 markers where the M4
  landings at its pins met the macro's own supply stripes:

  .. code-block:: text

     [WARNING DRT-9910] 22 violations are left after 5 rounds; this layout does not close.
     violation type: Short  srcs: net:_13398_ net:VDD  bbox = (285.8160, 109.2000) - (285.8520, 109.2240) on Layer M4
     [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

  The core is now three sites wider than the row, the 318.33 um of 1.0, and the next try (021b)
  routed with no violation.
* Sign-off's equivalence check failed on 021b: 25 registers and 6 macro inputs had next states
  that differ from the synthesized netlist.

  .. code-block:: text

     FAIL  equiv        4 of 6 items passed, 402 s
             fail registers: 25 of 21240 registers' next states differ from the synthesised netlist:
             u_arbiter.class_any[0], u_arbiter.class_any[1], ... and 20 more

  The restitch had moved the first buffer or inverter on the way from a chain's last flop to
  ``scan_out`` over to the new last flop, also where that cell fed logic of the old one. The
  gate-level bench of the same sign-off run failed on 021b for the same cause (every run: a
  command differs from its fetched entry).
* In 021c only the part of that way that carries nothing else moved. Its final netlist was proved
  equal to the RTL, but the scan shift simulation failed on five chains, every bit inverted
  (``FAIL chain 0: 1312 flops, 257 of 1568 cycles wrong``): where the way began with an inverter
  that also fed logic, the new last flop reached the port with one inversion fewer. Each chain now
  keeps its last flop at the end, so nothing on the way to ``scan_out`` is rewired. In 021d all
  17 chains shift, and its final netlist is EQUIVALENT to the RTL.
* Sign-off's register check could not read the RTL of 021d:

  .. code-block:: text

     ERROR rtl          0 of 1 items passed, 94 s
             error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  The write unit's queue and response records, written slice by slice from several gated clocks,
  were unpacked arrays and read back as one memory with several write clocks. They are packed
  arrays now (commit d6933c9). Synthesis gives the same cells with two register names changed,
  but the placer then started from another order, so the layout was built again. That is 021e,
  the layout kept as run 021.

Hold repair by class
--------------------

Each hold buffer of 1.0's layout was classed by the worst min path through it, and the demand
before repair was measured by timing ``9_cts`` of 1.0 without its hold buffers at FF against the
10 ps margin (40.6 ns at 2,880 endpoints):

.. list-table:: Hold buffers of 1.0 (run 017) by class
   :header-rows: 1

   * - Class
     - Tree stage
     - ECO round
     - Total
     - Demand before repair
   * - Scan shift paths (SI)
     - 1,664
     - 3,084
     - 4,748
     - 7.02 ns at 1,456 endpoints
   * - Macro inputs
     - 1,584
     - 128
     - 1,712
     - 8.39 ns at 768 endpoints
   * - Input ports (``m_axi_``, ``cpl_``, ``db_``, ``ring_in_``, ``scan_in``, ``cmd_``, ``irq_``)
     - 2,429
     - 65
     - 2,494
     - 24.96 ns at 610 endpoints
   * - Register to register (D)
     - 110
     - 60
     - 170
     - 0.23 ns at 46 endpoints
   * - Total
     - 5,787
     - 3,337
     - 9,124
     - 40.6 ns

The causes and what was done:

* Scan order. The chains were stitched by location before the tree existed, so 33% of the QN to SI
  hops crossed branches of the tree and lost the on-chip derate below their split. The ECO round
  then padded every such hop that met the margin by less than about 7 ps. Stitching again along
  the tree took this class from 5,259 to 274 buffers on a copy of 1.1.
* Macro inputs. Every macro input asks 50 ps of hold, and the register that writes it is one
  inverter away with the macro's clock gate at its own depth of the tree. A later clock for the
  writers that have room took 713 buffers off on 1.0.
* Ports. About 21 ps of the 42 ps between the reference register's early launch and a capture
  register's late clock is the derate, which has no common path against a reference pin, and the
  rest is where the capture registers sit in the tree. The budgets and the margin stay as they
  are, so this class stays. Reading the constraints after the wires are estimated, to pick the
  reference at the mean, saved 59 buffers, within the spread of runs, and was not kept. Putting
  port registers on earlier leaves is bounded by sign-off's window around the mean arrival and was
  not tried.

Before and after
----------------

.. list-table:: Cells per unit after synthesis
   :header-rows: 1

   * - Unit
     - 1.0 (run 017)
     - 2.0 (run 021)
   * - ``nqe_tags``
     - 27,222
     - 12,620
   * - ``nqe_queue_pointers``
     - 21,036
     - 19,801
   * - ``nqe_fetch``
     - 10,536
     - 6,802
   * - ``nqe_axi_write``
     - 10,341
     - 6,662
   * - ``nqe_post``
     - 7,668
     - 7,627
   * - ``nqe_registers``
     - 6,905
     - 7,193
   * - Other units and top level
     - 20,093
     - 19,421
   * - Total
     - 103,801
     - 80,126

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - 1.0 (run 017)
     - 2.0 (run 021)
   * - Die
     - 322.650 x 203.580 um, 65,685 um2, 1.58 to 1
     - 322.650 x 187.920 um, 60,632 um2, 1.72 to 1
   * - Synthesized area (macros included)
     - 35,333.0 um2
     - 32,398.4 um2
   * - Cells after placement, tree, end
     - 110,439, 115,117, 118,455
     - 86,406, 91,127, 92,113
   * - Hold buffers in the final layout
     - 9,124 (718 um2)
     - 6,319 (513 um2)
   * - Utilization after placement and after the tree
     - 61.1%, 61.6%
     - 60.7%, 61.5%
   * - Setup at placement, after the tree, extracted (flow)
     - +97.1, +47.2, +41.7 ps
     - +93.4, +71.3, +65.2 ps
   * - Hold at FF, extracted (flow)
     - +11.4 ps
     - +10.1 ps
   * - Global route overflow, router violations
     - 2 edges, 0
     - 1 edge, 0

The layout adds to synthesis, in the final DEF (``scripts/area_breakdown.py``): 6,319 hold
buffers (5,336 in the tree stage, 983 in the ECO round), 4,438 rebuffers and 7,166 remapped cells
of timing repair, 1,574 port buffers and 882 clock buffers, the buffers of the macro writers'
later clocks among them. In 1.0 these were 9,124, 5,121, 7,314, 1,574 and 625.

The tries of run 021 spread more than their changes explain. Setup after the tree was +81.7 ps in
021c, +50.8 ps in 021d and +71.3 ps in 021e, and the hold buffers were 5,620, 5,527 and 6,319,
where 021c and 021d differ only in the scan wiring at the end of five chains and 021e only in two
register names. The tree builder and the repair after it start from the netlist's order, so a
small change moves the worst path. The stage margin of 45.5 ps holds in all three.

The routed layout and the congestion of its global route (red is full):

.. image:: images/021_routed.png
   :width: 100%
   :alt: Routed layout of run 021

.. image:: images/021_congestion.png
   :width: 100%
   :alt: Global-route congestion of run 021, with the macros named

Sign-off
--------

Three sign-off runs judged 021e:

* ``--record --only`` on the tree's build, for placement, routing, power, IR, slack, clocks, sdc,
  constrained, exceptions, rtl, equiv, goals and size. Size, placement, equiv, rtl, power, slack,
  IR and routing passed (setup +71.5 ps at SS, hold +10.4 ps at FF, IR 1.40% on VDD and 1.32% on
  VSS). It was stopped after 51 minutes, with the exceptions audit still running, so that one
  whole run could take its place.
* ``--only`` for the rest on the same build: lock, design, structure, bench, coverage, crossings,
  grid, LVS, gate-level bench, macros, mutants, electrical, parasitics, DRC and corners, 15 of 15
  passed.
* A whole run with ``--record`` on a clean checkout of commit 3f9c0be, whose flow rebuilt a final
  DEF byte-identical to the tree's: SIGNOFF PASS.

  .. code-block:: text

     PASS  slack        36 of 36 items passed, 932 s
     PASS  power        4 of 4 items passed, 954 s
     PASS  exceptions   3 of 3 items passed, 4020 s
     PASS  goals        7 of 7 items passed, 0 s
     N/A   record       17 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures equal those of the partial runs: setup +71.5 ps at SS, hold +10.4 ps at FF, IR
  drop 1.40% on VDD and 1.32% on VSS, 79,853 logic cells and a die of 60,632 um2 against the
  goals of 82,000 and 61,000.

Power on the workload bench is 97.8 mW, against 112.8 mW for 1.0, with the specification's
52.5 mW of macro power in both. The early sign-off of the
constraints on the placed design passed (exceptions, constrained and sdc).

The project's own checks on 021e, all on the tree's build: equivalence of the final netlist with
the RTL (EQUIVALENT, scan_en at 0), scan shift simulation 17 of 17 chains, the unit tests and
their six planted faults, the four-state check, views-check (worst 1.04 ps of 12,576 figures),
views read-back (6 read-backs, 0 failures, after the shift rule learned of budgets that count from
a gated register), clocks, margins and the floorplan check. The correlation misses as before:
60.9% of 13,774 nets and 5 of 46,067 endpoints, listed in ``signoff/pending``.

RTL freeze
----------

Run 021 is the first full pass of 2.0, and the RTL of commit d6933c9 is frozen for release 2.0.

What was not run
----------------

* Sign-off with ``--release`` from a clean checkout. The whole run above used ``--record``, which
  the command does not combine with ``--release``, to renew ``runs/signoff.csv``. Run 022 made
  the release run later, with ``make signoff`` as one command (``runs/022_release.rst``).
* ``make signoff`` as one command on the clean checkout: the flow ran there with ``make gds
  power-sources`` and the sign-off command directly, and the project's own checks ran on the
  tree's build of the same layout.

The landing checks (``.ci/run``) ran on a clean checkout of commit 44f7c98 with an empty home
folder: 10 passed, 0 failed, in about 15 minutes with the function group beside the layout. Their
flow rebuilt the same final DEF, byte for byte.
