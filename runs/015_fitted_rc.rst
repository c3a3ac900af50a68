Run 015: the fitted wire values in every estimate, the east pins, the trunk and the tag channels
================================================================================================

Run 013 fitted per-layer R and C for the estimate before routing, but no stage used them. From
commit ecbbc31 on, synthesis, placement, repair, the clock tree and the global-route estimate
read ``tech/rc_fitted.tcl`` (tech/setup.py points ``tech(rc)`` at it), and every stage's input
stamp holds the file, so a new fit rebuilds from synthesis. Run 015 built the layout of run 012c
with it in three steps, each a whole flow to the final database. Figures are the flow's own, at
SS; the margins are the flow's checkpoints (synthesis 12%, placement 8%, after the tree 5%).

Steps
-----

015a
  The fitted values of run 013 (fit on run 010's layout), and the command pins moved from under
  the completion pins to the stretch from 4 um above the tag table to 0.72 of the east edge,
  with the completion pins from 0.73 to 0.95. The M6 overflow at x = 302 um, where the two
  groups ran over each other in run 012c, was gone; three edges remained in the channel at
  x = 225.7 um between tag table banks.

015b
  015a with the clock trunk of run 014's first try (one trunk buffer half way to the centre, no
  repeaters). Built in a copy of the tree, since it changed only flow/cts.tcl.

015c
  015b with the tag channels at 12 um instead of 10, in the floorplan's width sum and in the
  tag table placement. One overflowing edge left, at (223.4, 42.2) um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 012c (platform values)
     - 015a
     - 015b
     - 015c
   * - Synthesis beyond its margin
     - 
     - +12.0 ps
     - 
     - 
   * - Placement beyond its margin
     - +25.3 ps
     - +29.0 ps
     - 
     - +26.4 ps
   * - After the tree beyond its margin
     - +7.0 ps
     - +6.2 ps
     - 
     - +20.8 ps
   * - Setup at the final stage
     - +59.2 ps
     - +47.9 ps
     - +49.1 ps
     - +72.9 ps
   * - Hold at the final stage (FF)
     - +11.4 ps
     - +11.0 ps
     - +10.4 ps
     - +11.7 ps
   * - Overflowing gcell edges
     - 5
     - 3
     - 
     - 1
   * - Router violations
     - 0
     - 0
     - 
     - 0
   * - Cells
     - 120,905
     - 119,994
     - 118,926
     - 121,256
   * - Clock insertion on the worst path
     - 
     - 360 ps
     - 306 ps
     - about 323 ps
   * - Die (um2)
     - 65,707
     - 
     - 
     - 65,696

Blank cells were not read. The utilization after the tree was 61.9% in 012c and 015c.

The fit on 015c
---------------

``make rc-fit`` on the layout of 015c wrote the values that commit a16cf1e holds in
``tech/rc_fitted.tcl``. Against the fit on run 010's layout, every layer's C moved by less than
3%; M2's R moved by -4.2%, the clock wire's R by +8.5%, and the via resistances by 7% to 98%.
``make rc-fit-check`` therefore failed (8 of 28 values beyond 3%). Run 016 builds with these
values and fits again.

Not run
-------

No sign-off check ran on any step of run 015, and the layouts of run 015 were not kept.
