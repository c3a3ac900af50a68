Run 025: release 3.0, the 2.1 block at 1.25 GHz
===============================================

Release 2.1 (runs 023 and 024) is signed off at 0.909 ns with +99.0 ps of setup, but its
synthesis estimate held only +4.0 ps beyond the 12% margin. Release 3.0 is the same block at
0.800 ns (1.25 GHz) at SS, with everything else in the specification unchanged: the uncertainty,
the derates, the port delays in picoseconds, the latency cap, the throughput, the outline, the IR
limit and the SLVT share. The limits keep 1.1 GHz as the longest period, so the 0.800 ns period
is a goal of ``signoff/nqe.toml``, set with the cell and die goals from the first 3.0 synthesis
before the first 3.0 layout (commit 5515a2f). The margins of the checkpoints are now 96, 64 and
40 ps.

Where the time went
-------------------

Try 025a is the 2.1 RTL synthesized at 0.800 ns and laid out on the 2.1 floorplan. Synthesis
worked harder for the tighter clock (SLVT 11.9% of cells against 8.3%) and its estimate missed
the margin by 7.0 ps, on a bare flop and its inverter driving an east output:

.. code-block:: text

   Note: [FLOW-040] 79936 cells, 21209 of them registers, area 32451.5; the clock of 800 ps is missed by 7 ps
   Path from u_tags/cmd_data[55]$_DFF_P_/QN to cmd_data[55]: starts at 0.000, arrives at 76.637, is needed at 70.013

The estimate counted the whole estimated tree (154 ps) against every output, where sign-off
counts port budgets from the mean clock arrival, after which the same paths had +72.8 ps beyond
the margin. Synthesis now gets a clock latency, with which the estimate counts the tree only
behind clock gates: inputs start at their SDC delay (``m_axi_arready`` at 370.5 ps) and the
latest output path has +78.8 ps. The layout of 025a held every margin, if narrowly after the
tree:

.. code-block:: text

   8_place: setup margin 64.0 ps met (+9.6 ps beyond it; wns 73.6 ps, tns 0.0 ps), 86929 cells
   9_cts: setup margin 40.0 ps met (+1.5 ps beyond it; wns 41.5 ps, tns 0.0 ps), 91314 cells
   10_global_route: setup margin 0.0 ps met (+38.7 ps beyond it; wns 38.7 ps, tns 0.0 ps), 91314 cells
   13_finish: setup margin 0.0 ps met (+41.6 ps beyond it; wns 41.6 ps, tns 0.0 ps), 92043 cells

``scripts/path_list.tcl`` lists each endpoint's worst path below a slack on a stage's database,
and ``scripts/path_classes.py`` classes them. Below 96 ps (the synthesis margin), 1,958 endpoints
after the tree of 025a fall in these classes, the latest first (``path_classes.py`` on the list of
``9_cts``; classes of fewer than five endpoints left out):

.. list-table:: Classes below 96 ps after the tree, try 025a (2.1 RTL at 0.800 ns)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - Worst path
   * - Input ``cmd_ready``
     - 1,030
     - +42.8 ps
     - ``cmd_ready`` to ``u_tags.cmd_data[447]``
   * - Coalescing write
     - 24
     - +43.5 ps
     - ``u_registers.coalesce_time[0]`` to the coalescing memory's ``wdata_in[22]``, 16 cells
   * - Input ``m_axi_arready``
     - 125
     - +44.7 ps
     - to ``u_fetch.address_reserved[2]``
   * - Release search of the posting unit (round robin over the parked CQs)
     - 15
     - +55.9 ps
     - ``u_post.release_last[1]`` to ``u_post.release_last[0]``
   * - Input ``cpl_data``
     - 128
     - +56.1 ps
     - to ``u_completion_in.port_data[37]``, the port register
   * - Input ``m_axi_wready``
     - 206
     - +58.5 ps
     - to ``u_axi_write.output_data[119]``
   * - Input ``irq_ready``
     - 7
     - +63.0 ps
     - to ``u_interrupts.irq_vector[3]``
   * - Tag search
     - 9
     - +63.1 ps
     - ``u_tags.search_start[6]`` to ``u_tags.search_group[1]``
   * - Input ``m_axi_awready``
     - 182
     - +64.0 ps
     - to ``u_axi_write.m_axi_wdata[43]``
   * - Arbiter search
     - 36
     - +67.1 ps
     - ``u_arbiter.search_pointer[0]`` to ``u_arbiter.mask[17]``
   * - Output ``cmd_data``
     - 46
     - +72.8 ps
     - from the port register
   * - Cycle-3 CQ read
     - 14
     - +74.8 ps
     - ``u_post.stage3_cq[6]`` to ``u_queue_pointers.update_tail_next[5]``

At placement, with ideal clocks and repair aimed at the 64 ps margin, 1,198 endpoints of 025a
are below 96 ps. ``cmd_ready`` (976 endpoints) and ``m_axi_wready`` (154) both reach +73.6 ps,
the tag search +75.8 ps (3), the tag table's address pins from the dispatch read pointer
+83.0 ps (the three slices of bank 1, 7 endpoints), the cycle-3 CQ read +85.5 ps (9), the
posting unit's write credits from completion intake +88.8 ps (9), ``m_axi_awready`` +89.1 ps
(15), the coalescing write +90.3 ps (2) and ``m_axi_arready`` +91.7 ps (2). Every other class
has at most seven endpoints and +83.4 ps or more.

No endpoint of the cycle-4 CQ update loop, no scan pin and only four clock-gate enables are
below 96 ps. The macro read paths have more than 96 ps. The register reads (``u_registers`` into
the status word and the arbiter's class limits, 21 endpoints) have +69.4 ps and more.

RTL change
----------

``cmd_ready`` selected the next value of the command output's 1,024 data registers, the port
register and its internal copy, through a buffer tree from the east pin. The output register now
loads only in a cycle in which it is empty (commit 522cee2), so ``cmd_ready`` reaches its valid
and count registers alone. A command that ``cmd_ready`` takes is followed two cycles later at the
earliest, which the tag table's single port asks for anyway. The bench gives the same figures,
2.0 cycles a command and 1.0 a completion, 5 and 5 cycles of latency, and the interface states
the idle cycle after each transfer. No stage and no flop was added (21,209 registers in both).

The other classes were left as they are. Each holds the margin after the tree of the first 3.0
layout, and the AXI ready classes, whose registers lie east of the fetch buffer column, are
review row 70's candidates for a faster grade (split AW and W handshakes, the AR handshake
registered by its pin, a region for the W port registers).

Layout
------

Try 025b is the 3.0 RTL on the 2.1 floorplan. The first 3.0 synthesis gives 80,646 cells and
+6.0 ps beyond the synthesis margin, and every checkpoint holds its margin:

.. code-block:: text

   synth: setup margin 96.0 ps met (+6.0 ps beyond it; unbuffered wns -591.1 ps), 80646 cells
   8_place: setup margin 64.0 ps met (+18.0 ps beyond it; wns 82.0 ps, tns 0.0 ps), 87353 cells
   9_cts: setup margin 40.0 ps met (+15.4 ps beyond it; wns 55.4 ps, tns 0.0 ps), 92528 cells
   10_global_route: setup margin 0.0 ps met (+47.2 ps beyond it; wns 47.2 ps, tns 0.0 ps), 92528 cells
   13_finish: setup margin 0.0 ps met (+53.0 ps beyond it; wns 53.0 ps, tns 0.0 ps), 93639 cells

At placement only 88 endpoints are below 96 ps, against 1,200 in 025a. After the tree the latest
classes are the inputs ``irq_ready`` (+51.6 ps), ``m_axi_arready`` (+55.4 ps) and
``m_axi_wready`` (+58.0 ps), and the coalescing write from ``tick_now`` (+56.8 ps). At the end
of the flow the ten latest paths are the coalescing write (+53.0 ps) and the tag search
(+61.9 ps). Global routing left 4 overflowing gcell edges, and the router left no violation.

The tag table in two rows (try 025c) was tried at the floorplan. Two pairs at the east end and
two more two channels above them fill 190.1 um of the 191.7 um core height. With the tag context
beside them the east edge had no room left for the 514 command pins (``PPL-0076``). With the tag
context and staging moved to the south-east corner and the tag table west of them, the upper row
overlaps the north row of queue context and coalescing state (``MPL-0041`` at
``u_registers.u_queue_context.u_memory2``). The two rows leave the 1.6 to 1 outline no room for
the north row and the east pins together, so 025c was not laid out, and 025b is the layout kept.

Results
-------

.. list-table:: Release 2.1 against release 3.0
   :header-rows: 1

   * - Figure
     - 2.1 (run 023f)
     - 3.0 (run 025b)
   * - Core clock
     - 0.909 ns
     - 0.800 ns
   * - Die
     - 309.960 x 195.480 um, 60,591 um2, 1.59 to 1
     - 310.392 x 196.020 um, 60,843 um2, 1.58 to 1
   * - Utilization after placement and after the tree
     - 60.8%, 61.5%
     - 60.6%, 61.5%
   * - Cells after synthesis, placement, tree and end
     - 80,126, 86,702, 90,811, 91,652
     - 80,646, 87,353, 92,528, 93,639
   * - Setup beyond the margin at synthesis, placement and after the tree
     - +4.0, +25.8, +38.5 ps (of 109, 73 and 45 ps)
     - +6.0, +18.0, +15.4 ps (of 96, 64 and 40 ps)
   * - Setup at the end of the flow
     - +96.7 ps
     - +53.0 ps
   * - Hold buffers: scan shift, macro inputs, input ports, register to register
     - 625, 1,593, 2,518, 924 (5,660; 4,825 in the tree stage, 835 in the ECO round)
     - 578, 2,169, 2,509, 1,194 (6,450; 5,339 and 1,111)
   * - Global route overflow, router violations
     - 2 gcells, 0
     - 4 gcell edges, 0
   * - SLVT share of cells: synthesis, placement, after fill
     - 8.3%, 15.8%, 2.8%
     - 10.3%, 18.9%, 5.2%
   * - Latency, throughput (bench)
     - 5 and 5 cycles, 2.0 and 1.0 cycles
     - 5 and 5 cycles, 2.0 and 1.0 cycles
   * - Setup at SS and hold at FF at sign-off
     - +99.0 ps, +5.9 ps
     - +61.4 ps, +8.1 ps
   * - Worst register clock slew at TT, port register skew at SS
     - 45.2 ps, not recorded here
     - 37.2 ps (0 of 21,209 pins over 60 ps), 25.5 ps (limit 40 ps)
   * - IR drop VDD, VSS
     - 1.63%, 1.29%, with the pads that reach onto the block
     - 1.88%, 1.95% on the pads whose centres lie on the die; 1.88%, 1.62% with the pads that
       reach onto the block
   * - Power on the workload bench (TT), and in the macros with the specification's 52.5 mW
     - 96.8 mW, 57.5 mW
     - 103.1 mW, 57.7 mW
   * - Wire length
     - 1.141 m
     - 1.160 m
   * - Correlation: nets within 10%, endpoints beyond 5% of the period
     - 61.8% of 15,029, 9 of 46,067 (45 ps)
     - 61.7% of 15,748, 12 of 46,067 (40 ps), worst 77.7 ps at ``u_registers.diag_word[6]``

Sign-off
--------

The whole sign-off run of 025b, ``make signoff SIGNOFF_FLAGS=--record`` on commit 346074b with
the lock beside it (and edits of the plan, the interface and the design review not yet
committed), passed every check that applies, and the figures went into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 3750 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the period (``period_ns : 0.8 (at most 0.8)``), 80,263 logic cells against
82,500 and 60,843 um2 of die against 62,500. The mutant check caught 30 of 30 and 20 of 20, and
coverage is 99.6% of lines and 99.0% of branches. The project's checks (``make checks``) then
passed but the listed correlation: the unit tests with their planted faults, views-check (12,576
figures, worst 0.92 ps), 6 of 6 read-backs, the clock reports, the stage margins, the floorplan
check (``die 310.392 x 196.020 um, 1.583 to 1, utilization 0.615``), the four-state check,
equivalence of the final netlist (EQUIVALENT) and the scan shift (17 of 17 chains). Correlation
misses as before:

.. code-block:: text

   wire capacitance: 15748 nets over 20 um, 61.7% within 10% of extracted (needs 90%)
   endpoint setup slack: 46067 endpoints, limit 40.00 ps, 12 beyond it, largest -77.7 ps at u_registers.diag_word[6]$_DFFE_PP_/D

The IR feed points are now the bump pads whose centres lie on the die (design review row 60).
A run of the ir group with the pads that reach onto the block from past its edge (``--edge-pads``,
28 more VSS points) gave 1.88% on VDD and 1.62% on VSS on the same layout, the case that the
integration notes leave for the chip to confirm.

Hold at sign-off, +8.1 ps at a fetch buffer input behind ``u_fetch.first_beat[76]``, again rests
on the macro's typical view. The hold buffers grew by 790 over 2.1, mostly at macro inputs
(+576) and between registers (+270), and the ECO round placed 1,111 against 835.

Not run or not kept
-------------------

- The split AW and W handshakes, the registered AR handshake and a region for the W port
  registers (design review row 70) were not tried.
- The coalescing write and the tag search were not changed; both hold their margins.
- The unit benches ``tests/wrappers``, ``tests/queue_fetch``, ``tests/tags_post`` and
  ``tests/control`` were not part of ``make unit-tests`` or CI and had gone stale before 3.0: the
  wrapper pin checks could not read the macro models, whose clock-gating checks use plusargs,
  the wrapper benches stopped on those checks in their shift phase (30 of 73 items failed), the
  queue-fetch and tags-post benches connected ports of the 1.0 RTL, and the control bench stopped
  in the simulator's build on a newer warning. After the release run they were brought up to the
  current RTL without a change to the RTL or the models, and now run in ``make unit-tests``:
  wrappers 91 of 91, control 118 of 118, queue-fetch 9 of 9 checks and tags-post ``BENCH PASS``
  with a new check of the idle cycle after each command. Each named break of the two group
  benches (16 and 9) makes its run fail, and ``make unit-tests-faults`` runs three of each. No
  RTL fault turned up.
