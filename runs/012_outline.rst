Run 012: the outline at 62% utilization
=======================================

Run 011 signed off on a die of 68,248 um2 at 59.5% utilization after the clock tree. The locked
limits now give the die area as a goal of at most 66,000 um2. Run 012 sizes the core from the
measured area instead of a frozen outline, and derives the macro positions and the M7 strap
openings from each other by query. All three tries ran the whole flow to the final database with
commit 0c05450's RTL and constraints; they differ only in flow/floorplan.tcl and flow/pdn.tcl.

Sizing
------

flow/floorplan.tcl takes the synthesized cell area, multiplies it by the growth that run 010
measured from synthesis to the clock tree (15,229 to 18,680 um2, a factor of 1.2266), adds the
macros, and sizes the core so that this area fills 62% of it, at an aspect ratio of 1.6 with the
2.16 um ring. The frozen width and height and the 3 um offset of the tag context group are gone.
scripts/check_floorplan.py now holds utilization after the tree to 61% to 63%; on run 010's
layout (59.6%) it failed:

.. code-block:: text

   check_floorplan: utilization 0.596 outside 0.61 to 0.63

Tries
-----

012a
  The resized outline with the macro positions computed as before. The router left 313
  violations, all along the west pin column of tag context bank 2 at x = 286.04 um.

012b
  The M7 straps anchored to the tag context group instead of the west edge. 396 violations, in
  the same column. The straps were not the cause: an M5 track ran inside the 24 nm wide pin,
  and the via that lands on it came too close to the macro's M4 supply stripe.

012c
  put_macro steps each macro east by whole placement sites (at most eight) until no M5 track
  crosses one of its signal pins, and places the macros beside it from the x that it returns.
  pdngen cuts the M7 straps 2 um around every macro pin column, by temporary obstructions that
  are removed after the grid is built. No router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - 012a
     - 012b
     - 012c
   * - Die (um)
     - 335.2 x 203.6
     - resized
     - resized
     - 322.758 x 203.580
   * - Utilization after the tree
     - 59.5%
     -
     -
     - 61.9%
   * - Router violations
     - 0
     - 313
     - 396
     - 0
   * - Overflowing gcell edges (global route)
     - 4 (M6)
     -
     -
     - 5 (M6)
   * - Setup at the final stage (flow, SS)
     - +66.4 ps
     -
     -
     - +59.2 ps
   * - Hold at the final stage (flow, FF)
     - +10.9 ps
     -
     -
     - +11.4 ps
   * - Cells
     - 121,545
     -
     -
     - 120,905

Tries 012a and 012b stopped being read at the router's count. The five overflow edges of 012c lay
on M6 over the tag table's pin columns and at x = 302 um near the east edge, where the command
pins ran under the completion pins; run 015 moves those pins and widens the tag channels.

Not run
-------

No sign-off check ran on any try of run 012.
