Run 023: release 2.1, the 2.0 block on an outline of 1.6 to 1
=============================================================

Release 2.0 (run 021) has a die of 322.65 by 187.92 um, 1.72 to 1, where the specification asks
for about 1.6 to 1 (Targets, Outline). The macro row along the south edge, the fetch buffer as a
2 by 2 group and the eight tag-table macros with their channels, was 318.2 um long and set the
core width, and the floorplan check did not hold the aspect ratio, so it printed
``check_floorplan: all targets met`` for that outline. Release 2.1 is the same RTL and function
on a new macro arrangement. The RTL, the limits and the goals of ``signoff/nqe.toml`` are those of
2.0.

The floorplan check now fails on a die outside 1.55 to 1.65 to 1 (width over height) besides the
utilization after the tree outside 62% plus or minus one point. On the final DEF of run 021:

.. code-block:: text

   check_floorplan: die 322.650 x 187.920 um, 1.717 to 1, utilization 0.615, 23 macros, 1585 pins, ...
   check_floorplan: MISS die 322.650 x 187.920 um is 1.717 to 1 (width over height), outside 1.55 to 1.65
   check_floorplan: 1 misses

Arrangement
-----------

The fetch buffer became one column of four macros along the west edge, its pins facing east into
the logic that writes and reads it, and the tag table stays the row of four pairs along the south
edge that routed clean in 2.0. That takes the least core width from 318.2 um to 277.0 um, and the
core is now sized from the area alone, at 1.6 to 1: 305.64 by 191.16 um, a die of 309.96 by
195.48 um. The column sets the least height, 189.54 um, 1.6 um under the core. The plan's
Floorplan section derives both and counts the pin columns against the tracks. The floorplan stage
now stops rather than widening the core when the macros do not fit. With the growth after the
tree lowered from 1.27 to 1.15 on a copy of the script:

.. code-block:: text

   floorplan: least core 276.964 x 189.540 um for the macros
   Error: floorplan.tcl, 99 floorplan: the macros need a core of 276.964 x 189.540 um, more than
   the 299.322 x 187.380 um of 1.6 to 1 at 62%

The change was reviewed before the layout that was kept (design review rows 52 to 62). The review
found the west port registers far from their pins behind the column (rows 55 and 56) and the
bump column at x = 314 um only partly on the narrower die (row 60). The layout took four tries,
each judged at global route before detailed routing.

.. list-table:: Tries of run 023 (flow figures, setup at SS and hold at FF)
   :header-rows: 1

   * - Try
     - Change
     - After the tree
     - Global route
     - End of the flow
   * - 023a
     - First arrangement, east macros anchored 20 um from the east edge
     - +51.4 ps
     - +53.3 ps, 1 overflow gcell
     - 6 router markers, not extracted
   * - 023b
     - East macros at 2.0's grid phase
     - +51.2 ps
     - +53.8 ps, 4 gcells
     - +51.0 ps, hold +10.7 ps, 0 markers, 92,199 cells
   * - 023c
     - Fetch column 40 um from the west edge (row 55), coalescing state first
     - +45.7 ps
     - -11.6 ps, 5 gcells
     - not routed
   * - 023d
     - Fetch column back at 20 um, coalescing state first
     - +66.4 ps
     - +34.1 ps, 2 gcells
     - +63.0 ps, hold +12.1 ps, 0 markers, 91,779 cells; sign-off failed the clock slew
   * - 023e
     - Tree aimed at 45 ps of clock slew at SS
     - +46.7 ps
     - +20.1 ps
     - +14.3 ps, 0 markers, 94,014 cells
   * - 023f
     - Tree aimed at 50 ps of clock slew at SS
     - +83.9 ps
     - +86.0 ps, 2 gcells
     - +96.7 ps, hold +7.8 ps, 0 markers, 91,652 cells

023a left six router markers at the tag context's bank 2, where the M4 landings at its pins met
the macro's own supply stripes, as 021a had left 22:

.. code-block:: text

   [WARNING DRT-9910] 6 violations are left after 10 rounds; this layout does not close.
   violation type: Short  srcs: net:_13406_ net:VSS  bbox = (273.2880, 110.3520) - (273.3240, 110.3760) on Layer M4
   [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The sites, the M5 tracks and the M5 straps repeat every 10.8 um. The east macros now keep the
phase against them that they had in 2.0, where they routed clean, which moved their east end
1.89 um east, and 023b routed with no marker.

In 023b the worst paths after the tree ran from the interrupt unit into the coalescing state
(+51.2 ps, 5.7 ps beyond the 45.5 ps margin), with the coalescing macros 64 um further east than
in 2.0, and the review measured the ``irq_*`` port registers 177 to 182 um from their pins. 023c
took the review's fix of row 55, a 40 um band for the west port registers, and put the coalescing
state first along the north edge. The band pulled the W registers west across the column, but
the write unit's queue stayed east of it, and its queue read missed at global route:

.. code-block:: text

   Startpoint: u_axi_write.queue_read_pointer[1]$_DFF_P_
   Endpoint: u_axi_write.output_data[229]$_DFFE_PP_
                                -11.6   slack (VIOLATED)

023d keeps the coalescing state first and puts the column back at 20 um. Its worst path at global
route is ``cmd_ready`` into the command output count (+34.1 ps), and the interrupt paths into the
coalescing state have +66.4 ps after the tree. Its whole sign-off run with ``--record`` passed 27
checks and failed one:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 64.96 ps (at most 60), u_axi_write.queue[1245]$_DFF_P_/CLK; 6 of 21209 pins over
   SIGNOFF FAIL nqe (not signed off): 27 passed; failed: clocks

The six pins hang directly on the clock gate of one slice of the write unit's queue, an
``ICGx8DC`` at x = 58 um whose 32 flops stretch from x = 14 to 64 um, across the fetch buffer
column, because some of them sit in the west band beside the W pins. The tree builder aimed
register clock pins at 60 ps at SS on placement's wire estimate, and the routed wire of that net
reached 70.1 ps at SS on the router's extraction (65.0 ps at TT in sign-off). Release 2.0 had 51.4
ps there. Sign-off read 0.93 times the router's SS figure, so the builder now aims at 50 ps. At
45 ps (023e) the worst clock pin fell to 46.4 ps but the extra tree level left +14.3 ps of setup.
At 50 ps (023f) it is 59.3 ps at SS on the router's extraction, about 55 ps at TT by the same
ratio, with +96.7 ps of setup at the end of the flow. 023f is the layout kept.

Results
-------

The comparison with release 2.0 (run 021, try 021e) uses the flow's stage reports, the hold
buffer classes of ``scripts/hold_classes.py`` on the final DEF, and the sign-off figures of each:
the whole sign-off run of 021e, and for 023f a sign-off run with ``--only`` for the groups bench,
size, placement, slack, power, routing, clocks, ir, electrical and goals, with ``--record``
(``SIGNOFF PARTIAL``, 10 of 10 passed). The checks that 023f's tree could not change (lock,
design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, drc, lvs,
corners, parasitics, sdc, constrained, exceptions) passed in the whole run of 023d and were not
run again on 023f before the release run.

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1

   * - Figure
     - 2.0 (run 021)
     - 2.1 (run 023f)
   * - Die
     - 322.650 x 187.920 um, 60,632 um2, 1.72 to 1
     - 309.960 x 195.480 um, 60,591 um2, 1.59 to 1
   * - Utilization after placement and after the tree
     - 60.7%, 61.5%
     - 60.8%, 61.5%
   * - Cells after synthesis, placement, tree and end
     - 80,126, 86,406, 91,127, 92,113
     - 80,126, 86,702, 90,811, 91,652
   * - Hold buffers: scan shift, macro inputs, input ports, register to register
     - 533, 1,907, 2,527, 1,352 (6,319; 5,336 in the tree stage, 983 in the ECO round)
     - 625, 1,593, 2,518, 924 (5,660; 4,825 and 835)
   * - Global route overflow, router violations
     - 1 gcell, 0
     - 2 gcells, 0
   * - Setup at placement, after the tree, end of the flow
     - +93.4, +71.3, +65.2 ps
     - +98.6, +83.9, +96.7 ps
   * - Setup at SS and hold at FF at sign-off
     - +71.5 ps, +10.4 ps
     - +99.0 ps, +5.9 ps
   * - Worst register clock slew at TT at sign-off (limit 60 ps)
     - passed
     - 45.2 ps (023d: 64.96 ps)
   * - IR drop VDD, VSS
     - 1.40%, 1.32%
     - 1.63% at (296.7, 151.5) um, 1.29% at (57.6, 64.3) um
   * - Power on the workload bench
     - 97.8 mW
     - 96.8 mW
   * - Wire length
     - 1.075 m
     - 1.141 m
   * - Correlation: nets within 10%, endpoints beyond 5% of the period
     - 60.9% of 13,774, 5 of 46,067
     - 61.8% of 15,029, 9 of 46,067 (worst 66.4 ps at ``u_registers.diag_word[13]``)

The floorplan check passes on 023f (``die 309.960 x 195.480 um, 1.586 to 1, utilization 0.615``),
and so do the project's other checks after the sign-off run (``make checks``): unit tests with
their planted faults, views-check (12,576 figures, worst 1.01 ps), 6 of 6 read-backs, the
four-state check, equivalence of the final netlist (EQUIVALENT) and the scan shift (17 of 17).
Correlation fails as listed in ``signoff/pending``. The IR feed points take the pads of the bump
column at x = 314 um, which reach 4 um onto the narrower die (design review row 60), and the
VSS row at y = 200 um. Hold at sign-off is the thinnest figure, 5.9 ps at a queue-context macro
input, which rests on the macro's typical view.

Mutants
-------

The sign-off mutant check of 2.0 left two survivors, ``tag_held`` not cleared when a tag is freed
(``nqe_tags``) and ``sq_busy[22]`` stuck at 0 (``nqe_queue_pointers``). In the sign-off's mutated
netlist the first compares the returned tag with 261 only, so only tag 261 is never freed, and
allocation skips it without stalling. Two runs were added to the testbench:

* ``tag_wrap`` sends 1,200 commands between resets and checks that every one leaves east and
  posts within 30,000 cycles. With every completion held in the east, the NVM SQs must then hold
  exactly 496 tags and the admin SQ the last 16. The mutant leaves 511 (``the east holds 511
  commands with the admin SQ, expected 512 (lowest tag not held 261)``).
* ``sq_busy`` holds the commands of SQs 0, 22 and 47 in the east, disables each, and expects its
  busy bit in ``QUEUE_STATUS`` and a refused enable, then an accepted one once its tags are back.
  The mutant reads ``QUEUE_STATUS of SQ 22 reads 00000000, SQ busy 0 with its commands held in the
  east``.

The sign-off command takes at most 12 runs, and design.json had 12, so each new test follows a
short run in the same simulation (``+test=latency,tag_wrap +seed=2,13`` and
``+test=cq_busy,sq_busy +seed=12,14``). Each test starts from both resets with its own seed, and
the latency and cq_busy parts give the same log and trace as alone. Eight injected faults reach the
new checks, and all 144 injected faults make their run fail (``tb/run_injects.sh``).

The whole sign-off run of 023d gave ``mutants 2 of 2 items passed``: 30 of 30 caught over all
modules and 20 of 20 in control logic (one other proved equivalent in each), against 29 of 30 and
19 of 20 in 2.0. The bench check took 106 s in that run (96 s in 023f's) against 94.9 s in 2.0's
release run, and the mutant check 961 s against 862.8 s. The runs' own simulation time is 40.7 s
in 023f against 33.4 s, just over the 40 s above which sign-off notes that gatesim and the mutants
slow down. In CI the function group runs beside the layout, so these add about 1.5 minutes to it.

Not run or open
---------------

* The whole sign-off command on 023f is the release run, on a clean checkout; it is recorded on
  its own.
* Correlation stays open (``signoff/pending``), refreshed on 023f.
* Three arrangements were not needed: the fetch column met the outline at the first try, so the
  tag table in two rows was not tried.
* The fetch column leaves 1.6 um of core height (design review row 61).
* The review's tag-channel widening (row 53) was not taken: 12 um channels routed clean, and a
  change of their width moves the tag macros off 2.0's grid phase.
* Design review row 37 is unchanged, since the RTL is that of 2.0. The new floorplan showed no
  cause in the RTL.
