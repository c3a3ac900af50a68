Run 011: the whole sign-off on the final layout
===============================================

The layout of run 010 (RTL b13bf0b, frozen outline, commit caf3608 for the flow) was given to the
sign-off command whole, in both modes, with the bench of commit 83e249e and ``--record``. The run
was built in ``build/next`` and judged there with ``-D build=build/next``. A clean clone of
83e249e built the same final DEF, byte for byte, in its CI run (9 passed, 0 failed, 19 minutes).

The command's lines, notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  rtl          6 of 6 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  gatesim      22 of 22 items passed, 731 s
   PASS  grid         7 of 7 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  macros       23 of 23 items passed, 1407 s
   PASS  parasitics   3 of 3 items passed, 1451 s
   PASS  electrical   13 of 13 items passed, 1451 s
   PASS  slack        36 of 36 items passed, 1455 s
   PASS  corners      11 of 11 items passed, 1455 s
   PASS  power        4 of 4 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 1804 s
   PASS  clocks       16 of 16 items passed, 5504 s
   PASS  constrained  19 of 19 items passed, 5504 s
   PASS  exceptions   3 of 3 items passed, 5504 s
   PASS  sdc          21 of 21 items passed, 5505 s
   PASS  routing      6 of 6 items passed, 5650 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.074046 hold_slack_ns=0.008834 power_mw=114.77 ...
   SIGNOFF PASS nqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_post.release_last`` into itself through the round-robin
search of the release engine (+74.0 ps). Hold at FF is +8.8 ps, the ECO round having kept 10 ps on
the flow's extraction. The static drop is 1.51% on VDD and 1.53% on VSS. The figures are in
``runs/signoff.csv``, written by this run.

Notes worth keeping in mind: one mutant survives (the staging write clock gate's enable tied high
at the macro's write enable, which differs only while ``scan_en`` is high, and no port-only test
can raise ``scan_en`` without breaking the netlist runs); the DRC deck ran on 139 of the die's 693
windows; macro power and the macros' timing are estimates from their typical views; equivalence
was proved with ``scan_en`` at 0. Its routing check read 63 markers in one strip of the die
(tile 17) and judged the check passed; the router's own check of the final database in the same
strip reads none.

The project's own checks on this layout: placement +24.3 ps and clock tree +17.8 ps beyond their
margins, synthesis +3.0 ps; utilization 58.9%; 17 scan chains shifted through on the final
netlist; the final netlist proved equal to the RTL; clock skew at SS 38.9 ps over 25,103 register
clock pins (insertion 364.5 to 403.4 ps) and 18.3 ps over the 31 macro clock pins; hand-off views
at SS, TT and FF (setup +75.5, +180.3 and +227.3 ps, hold +26.2, +19.7 and +8.9 ps on the
hand-off SPEF). The RC correlation misses its target (56.6% of nets within 10% against 90%, and
72 endpoints beyond 5% of the period) and stays listed in ``signoff/pending``.

Routing markers in tile 17
--------------------------

The routing check of this run ran OpenROAD's DRC over the die in five vertical
strips (edges at x = 68.605, 126.792, 183.492 and 242.955 um), once with GCells
of 2.428 um (tile 17) and once with GCells of 3.042 um (tile 21.3). The first
strip read 63 markers with tile 17 and none with tile 21.3, and the item
``rules`` passed with 0 violations. From the check's logs and reports:

.. code-block:: text

   tile17.log    GCELLGRID X 0 DO 135 STEP 2428 ;   MARKERS 63
   tile21.log    GCELLGRID X 0 DO 108 STEP 3042 ;   MARKERS 0
   tile17.rpt    violation type: Metal Spacing
                 srcs: net:net5112
                 bbox = (14.9760, 128.0450) - (14.9940, 128.0470) on Layer M3
   report.json   routing/rules: pass, "0 violations"

=====================  =====  =====  ========================================
Rule                   Layer  Count  Where (um)
=====================  =====  =====  ========================================
Lef58EolKeepOut        M2     5      x = 19.00 and 65.98
Lef58EolKeepOut        M3     19     x = 14.98 and 52.99
Lef58EolKeepOut        M4     6      y = 48.97
Lef58EolKeepOut        M5     6      x = 48.97 and 65.96
Lef58EolKeepOut        M6     1      x = 65.94
Lef58SpacingEndOfLine  M3     5      x = 14.98 and 52.99
Lef58SpacingEndOfLine  M4     1      y = 48.97
Lef58SpacingEndOfLine  M5     2      x = 48.97 and 65.96
Metal Spacing          M1     4      x = 19.00
Metal Spacing          M3     5      x = 14.98 and 52.99
Metal Spacing          M4     1      y = 48.97
Metal Spacing          M5     2      x = 48.97 and 65.96
Corner Spacing         M2     1      y = 52.99
Corner Spacing         M3     4      x = 49.00 and 52.99
Min Width              M5     1      y = 116.97
=====================  =====  =====  ========================================

The markers are not real violations. Every one of them lies on a line 2.0 um
either side of an edge of the 7-GCell blocks (16.996 um) that the check lays over
the die, and none of the 194 markers read with tile 17 over the five strips lies
within 0.1 um of any of the 49 read with tile 21.3. A fault in the layout would
not move with the grid. The 63 markers sit at 23 places and name 33 signal nets,
such as ``net5112``, ``u_queue_pointers._06787_`` and the clock net
``clknet_leaf_46_clk_trunk17768``. None of them touches a macro pin, since the
strip's SRAMs (the fetch buffer and the queue context) lie more than 1 um away.
At ``net5112`` the wire is an ordinary M3 jog of 33 nm between a VIA34 and a
VIA23, and its left edge lies on the line x = 14.976 um. The router checked
the same strip of the final database as one area and read 0 violations (build
folder ``build/eqx_h/strip``), in line with its check of the whole database
after fill. No change to the layout is needed.

The routing check was not run again. Only the markers of the first strip were
read one by one, and the wires under them were looked at for ``net5112`` alone.
