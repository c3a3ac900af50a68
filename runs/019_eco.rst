Run 019: release 1.1, the ECO's rerouted nets
==============================================

Run 018 made release 1.1 as a functional ECO on the routed 1.0 database, but sign-off counted
2,271 rerouted nets against the ECO's goal of 1,800. This run finds where the rerouting came from
and changes the ECO's placement and repair so that the count falls to 1,592. The 1.1 rule, the
1.0 RTL, constraints and stage scripts, the locked limits, the goal and the ``[frozen]`` keep list
are unchanged. The ECO's stages are still ``make eco`` (``eco/eco.mk``), and the analysis below is
``make eco-diagnosis``.

Where the rerouted nets came from
---------------------------------

``scripts/eco_reroute.py`` compares every net of the ECO's final DEF with the 1.0 DEF, as the
frozen check does, and reproduces sign-off's count exactly. On run 018 (final DEF of commit
48023bf):

.. code-block:: text

   nets changed against the start: 2271
     new net: 944
     wires moved at the first routing: 751
     wires moved by the repair's routing: 316
     pins changed by the patch: 255
     removed net: 5
   untouched rerouted nets by distance of their wires from the nearest added cell:
     0 to 1 um: 854    1 to 3 um: 36    3 to 5 um: 34    5 to 10 um: 74    10 to 20 um: 34    over 20 um: 35

So 1,204 nets belong to the change itself (the cone's 944 nets, the 255 register and load nets
whose pins the patch changed, and 5 removed nets), and 1,067 untouched nets were rerouted, 751
by the first routing stage and 316 by the repair round's routing. Nearly all of them run within
1 um of an added cell.

The router's first pass on the patched database had 1,838 markers, all of them spacing and short
markers between wires (``eco/first_pass.tcl``, the routing stage's scenes stopped after its first
iterations). None was a pin-access or off-grid marker:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      9      0    130      0     49      0     26      0      9      0
   Metal Spacing      391      0    102      0    182      0     30      0     30      0      2
   NS Metal             1      0      0      0      0      0      0      0      0      0      0
   Short              435      0    121      0    148      0     32      0    141      0      0

``scripts/eco_density.py`` puts the markers into bins of 5 um. Of the 1,576 markers still left
after the first iterations, 1,552 lie in the 63 bins that received cone cells. Those bins were
already the fullest part of the die, and the cone filled them further:

.. list-table:: Bins with added cells, run 018
   :header-rows: 1

   * - Figure
     - Die mean (1.0)
     - Bins with added cells, 1.0
     - Same bins after the patch
   * - Cell utilization
     - 48.0%
     - 64.2%
     - 70.3%
   * - Signal pins per um2
     - 14.22
     - 19.09
     - 21.56
   * - 1.0 wire use of M2 / M3 / M4 tracks
     - 13.7% / 21.8% / 29.0%
     - 19.8% / 31.7% / 42.6%
     -

The worst bins were at (85, 130) um, with 377 markers and its utilization raised from 71% to 84%,
and at (55, 140) um, with 209 markers at 82% to 100%. The cone was not one patch of 25 by 27 um,
as the picture of run 018 suggested. Its cells span 98 by 39 um, but two knots hold most of the
markers: one among the write unit's queue and response registers in the west, and one in the
centre.

.. image:: images/019_markers.png
   :width: 700
   :alt: First-pass router markers (green) over the cone's added cells (red), the other standard cells (grey) and the five removed cells (blue crosses) in the window x 35 to 145 um, y 115 to 165 um, with run 018 in the top half and run 019 in the bottom half, each half labelled with its run and a colour key

The repair round's 316 came mostly from its threshold swaps. The round swaps 1.0 cells between LVT
and SLVT, which keeps every outline and pin, but the router then redoes the nets on each swapped
cell. In run 018, 222 nets changed in the round only because a cell on them had been swapped. 91
of them differed only in their metal patches, and 131 were routed again.

What changed
------------

The diagnosis pointed at three causes, and each got a change of its own:

* **Placement under a density limit** (``eco/patch.tcl``). After placing each cell at the mean of
  its pins, the patch times the cone on placement estimates. The 535 cells with less than 100 ps
  of slack stay where their pins put them. The rest take a bin of 5.4 um only while the bin stays
  under 60% of its row area and 18 signal pins per um2. Otherwise they go to the nearest bin with
  room (at most 3 bins away), and the slowest cells choose first. Without the slack rule, spreading
  every cell cost 87 ps before repair.
* **Routing with the wires of untouched nets held** (``eco/hold.tcl``). The router takes the held
  wires as fixed. Before routing, it lets go only of those on M1 and M2 over a cell that the stage
  placed or resized. It lets go of more only where a pin has no access or a marker is left.
* **Threshold swaps held back while routing** (``eco/repair.tcl``). The repair round puts the 1.0
  cells that it swapped back to their old flavour while its router runs, and swaps them again
  afterwards. It then makes threshold swaps on the extracted routed wires with every cell kept in
  place.

``ECO_AREA_LIMIT``, ``ECO_PIN_LIMIT``, ``ECO_SPREAD_SLACK`` and ``ECO_HOLD`` (``eco/eco.mk``)
select each change, so every try below rebuilds with ``make eco ECO=build/NAME`` and its settings.

Tries
-----

Each try ran the ECO through finishing on the 1.0 database of run 017. Where a figure comes from
sign-off, it is from ``signoff run signoff/nqe_eco.toml --only frozen,goals`` with its own
``--out``. In those runs the frozen check passed 10 of 10 each time. The bench and area goals have
no figure in such a run. The other counts come from ``scripts/eco_reroute.py``, which gave the same
number as sign-off on all five layouts that both counted. Setup is at SS and hold at FF, on the
flow's extraction after finishing.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - First pass
     - Nets rerouted
     - Cells added / moved
     - Setup / hold (ps)
   * - 018
     - cone at the mean of its pins
     - 1,838
     - 2,271 (sign-off)
     - 944 / 0
     - +30.2 / +11.4
   * - B
     - 018, wires held in both routing stages
     - 1,771
     - 2,065 (sign-off)
     - 1,078 / 0
     - +32.8 / +11.4
   * - A
     - every cell under the density limit
     - 510
     - 2,184
     - 1,168 / 0
     - +16.9 / +11.4
   * - C
     - A, slowest cells choose first
     - 531
     - not counted
     - 1,107 / 0
     - +25.5 / not read (repair round)
   * - D1
     - cells under 100 ps kept in place, the rest under the limit
     - 822
     - 1,933
     - 944 / 0
     - +28.8 / +11.4
   * - D2
     - D1, wires held in the first routing
     - 850
     - 1,779
     - 963 / 0
     - +29.3 / +11.4
   * - E
     - 018, swaps held back while routing
     - 1,838
     - 2,065 (sign-off)
     - 944 / 0
     - +25.8 / +11.4
   * - D1 + E
     - D1, swaps held back while routing
     - 822
     - 1,667 (sign-off)
     - 944 / 0
     - +27.6 / +11.4
   * - **019**
     - D1 + E, wires held in the repair's routing
     - 822
     - **1,592 (sign-off)**
     - 944 / 0
     - +24.5 / +10.6

Holding the wires in the first routing stage cut the untouched nets rerouted there from 751 to
292, but the cone's new nets had to go around the held wires. Setup after routing fell from
-117.7 to -160.0 ps (B) and from -117.3 to -182.6 ps (D2), and the repair then needed buffers.
On its own, the density limit cut the first pass to 510 markers, but it lengthened the cone's slow
paths to -204.5 ps. The repair then added 224 buffers, more than the goal of 1,100 cells allows,
and routed 1,064 nets again. Keeping the slow cells in place (D1) held the routed setup at
-117.3 ps, as in run 018, so the repair needed no buffer. Holding back the swaps (E) removed the
patch and rip-up changes of the repair round on either placement. Holding the wires in the repair's
routing, where only the 55 nets over resized cone cells had to give way, left 4 untouched nets
rerouted by that round.

A first version of the swap change locked every 1.0 cell during the repair. The threshold swaps
then reached only -151.5 ps against -5.7 ps, so locking was dropped. Try AB (A with wires held
in both stages) left 18 markers between released nets in the repair's routing and was not
finished.

Run 019
-------

The kept layout is try 019, the defaults of ``eco/eco.mk``:

.. code-block:: text

   eco: 535 cells with less than 100 ps of slack at placement kept in place
   eco: cone placed under a limit of 60% of the row area and 18 pins per um2 in bins of 5.4 um, up to 3 bins from its pins
   eco: 944 cells added, 5 removed, 0 resized, 0 moved, 1199 nets to route
   eco repair: misses of 11_route: setup_func_ss -117.3
   eco repair: setup -5.7 ps after threshold swaps
   eco repair: setup 27.2 ps after size,vt_swap on the cone
   eco repair: 206 threshold swaps of 1.0 cells held back while routing
   eco repair: setup 17.1 ps on the routed wires
   eco repair: setup 24.5 ps after threshold swaps on the routed wires
   13_finish: wns 24.5 ps against a margin of 0.0 ps, tns 0.0 ps, utilization 0.893, 119394 cells
   13_finish: 0 router violations after fill

   nets changed against the start: 1592
     new net: 944
     wires moved at the first routing: 384
     pins changed by the patch: 255
     removed net: 5
     wires moved by the repair's routing: 4

The incremental global route of the patch left 8 gcell edges over their adjusted capacity, all
with free tracks, against 56 in run 018. The repair round ended 0.5 ps short of its own setup margin of 25 ps, which it keeps for the
difference between the flow's extraction and sign-off's (run 018: +30.2 against +41.6 ps). The
first pass had 822 markers, and 293 of the 301 left after the first iterations lie in bins with
cone cells. Those are the bins that the kept slow cells fill to 93% to 99%. The 384 untouched nets
that the first routing moved are the remaining cost, and all but 14 of the 388 untouched nets run
within 3 um of an added cell. Two rebuilds of this layout from the same inputs gave the same DEF byte for byte.

Sign-off of this layout, ``signoff run signoff/nqe_eco.toml --only frozen,goals`` (try 019):

.. code-block:: text

   frozen: ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/M9, layer/V8: 0 changes
   cells_added 944 (at most 1100), cells_removed 5 (at most 10), cells_moved 0 (at most 0),
   nets_rerouted 1592 (at most 1800)

The layout checks of sign-off on the tree at commit b5391f5 (``signoff run signoff/nqe_eco.toml
--only placement,routing,power,slack,record``, 36 minutes) passed, and their figures lie within
the record of run 018:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 81 s
   PASS  slack        36 of 36 items passed, 1090 s
   PASS  power        4 of 4 items passed, 1206 s
   PASS  routing      6 of 6 items passed, 1433 s
   PASS  record       9 of 9 items passed, 0 s
   figures: die_area_um2=65685 core_area_um2=63430 cell_area_um2=18567 wire_length_um=1.1553e+06 power_mw=112.83 period_ns=0.909 setup_slack_ns=0.028676 hold_slack_ns=0.010346

Setup at sign-off is +28.7 ps against +41.6 ps on run 018, and hold +10.3 ps against +11.3 ps.
The project's own checks (``make eco-checks``) on this layout passed every step but the
correlation, which stays listed as on run 018 (62.3% of 14,636 nets, 66 endpoints):

.. code-block:: text

   views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 0.91 ps, 8 listed, 0 failures
   views-readback: 6 read-backs, 0 failures
   PASS write_busy, PASS cq_enable, XCHECK PASS, scan 17 chains passed
   equivalence: Verdict: EQUIVALENT (exit 0)   (ECO netlist against the patched RTL, scan_en held at 0)
   correlation: wire capacitance MISSED, endpoint slack MISSED

The whole sign-off of both configurations from a clean checkout is in the release record of 1.1.
The 18 markers of try AB were not analysed further.
