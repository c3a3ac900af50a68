Runs 003 to 006: first routing and the macro pin access
=======================================================

The first clock tree and global route of the placed block (run 003, commit 70980c5 with the
macros as placed by the first floorplan) ended in detailed routing with DRT-0073: 2,781 macro
pins had no access point. The macros stood on the row grid but not on the M4 track grid, so
their M4 pins lay between tracks.

Run 004 snapped every macro's y to 8 rows (2.16 um, 45 M4 tracks) and kept back-to-back partners
0.11 um apart, since the 10 to 20 nm gaps of the first floorplan break the wide-metal spacing of
the macros' M4 blockages. The router then finished with 427 markers, and OpenRCX refused the
layout for its shorts (RCX-0577).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Where
   * - 004
     - Macros on the M4 tracks
     - 427
     - 88 + 87 + 59 + 31 on M4 at x 260 to 270 um, y 90 to 130 um; 21 in the fetch channel
   * - 005
     - Rows 4 um clear of macro sides, fetch channel 16 um
     - 303
     - the same place
   * - 006a
     - Tag context two channels above the tag table
     - 329
     - the same place, moved up with the macro
   * - 006b
     - 006a and the tag context group 3 um further east
     - 0
     -
   * - 006c
     - 006a with rows 6 um clear instead of the shift
     - 336
     - the same place

The markers followed the west pin edge of the tag context's bank 0 (x = 265.68 um) wherever it
went in y, and no wider keep-out mended them. The router's summary read "pins or wires hemmed in
by obstructions or supply wires". The VSS strap of the M7 to M9 stack stands at x = 265.36 um,
0.54 um wide, so its edge was 50 nm from the macro's pin column, and the via stack down to it
takes the tracks that the pins need to leave on. Moving the group 3 um east (it stays 17 um from
the east edge, more than the 15 um asked) left the router with no marker at all (run 006b).

Run 006b, after the ECO round, which inserted 906 hold buffers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Router markers
   * - 9_cts (5% margin, 45.5 ps)
     - +33.0 ps
     - +10.0 ps
     -
   * - 10_global_route (estimate)
     - +10.8 ps
     -
     -
   * - 11_route (extracted)
     - +59.0 ps
     - -2.8 ps
     - 0
   * - 13_finish (after the ECO)
     - +59.0 ps
     - +8.6 ps
     - 0

The clock-tree checkpoint misses its 5% margin by 12.4 ps, although the routed block meets
timing; it stands in the open items. Not run in this record: sign-off itself, which has a record of its own.
