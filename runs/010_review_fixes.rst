Run 010: the review fixes on the frozen outline
================================================

The architecture changes of review cases 15 to 19 were reviewed again, and three of the twenty
cases were RTL faults (design review rows 20 to 22). The fixes add a vector of CQs whose park
lists posting is still emptying, clear the in-use bit only for known tags, and make the release
engine round-robin. Synthesis then gave 104,646 cells, 1,650 more than before, mostly the
comparators of the new vector and of the round-robin search.

The outline is derived from the synthesized area, so it grew from 329.13 by 207.36 um to 329.45 by
207.90 um. The tag context group is placed from the east edge and the M7 straps from the west, so
its pins moved 0.3 um against the straps. The router then left 488 violations, mostly at the tag
context's pins at x = 300 to 320 um, y = 100 to 140 um, among them four shorts, and extraction
refused the layout:

.. code-block:: text

   11_route: 488 router violations
   [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

This is the same cause that run 006b cured by moving the group 3 um east. We now keep the outline
of run 009, which is the one given to chip integration, and the flow stops if the estimated
utilization after the tree passes 63% of that core (62.2% here). On the frozen outline the block
routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Cells after synthesis
     - 102,996
     - 104,646
   * - Synthesis margin (12%, 109.1 ps)
     - +15.0 ps
     - +3.0 ps
   * - Placement, WNS at SS beyond the 8% margin / utilization
     - +23.5 ps / 58.7%
     - +24.3 ps / 58.9%
   * - Clock tree, WNS at SS beyond the 5% margin / utilization
     - +17.6 ps / 59.3%
     - +17.8 ps / 59.6%
   * - ECO round
     - 3,190 hold cells, 7,072 nets routed again
     - 3,357 hold cells, 6,880 nets routed again
   * - After fill, flow extraction: setup at SS / hold at FF / router violations
     - +81.4 ps / +10.2 ps / 0
     - +66.4 ps / +10.9 ps / 0
   * - Cells after fill
     - 118,142
     - 121,545

Run 010 was built in a separate build folder (``make gds BUILD=build/next``) while the sign-off
run of run 009 was still going, and sign-off takes that folder with ``-D build=build/next``.

Sign-off of run 010
-------------------

The whole sign-off run on this layout (commit 7092a99 with the bench of 2d3eecd) was stopped after
its corners check, since one gate simulation had failed and its cause was in the bench. The lines
it printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 667 s
   FAIL  gatesim      21 of 22 items passed, 667 s
           fail final/test=ring,seed=7: fails from seed1, seed2, seed3, ones: ... cycle 43493:
           register 00116 reads 00000002, expected 00000000 (compared bits ffffffff)
   PASS  drc          3 of 3 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  slack        36 of 36 items passed, 1415 s

Every other check that had ended passed. The read was ``QUEUE_STATUS`` of queue 1, whose CQ busy
bit follows every completion write in flight. Probes in a copy of the gate simulation showed writes
outstanding in every cycle around the read, in the engine and in the bench's own list alike; the
model had judged the bit at the response, some ring cycles after the core sampled it, at a moment
when its list was empty. The RTL bench never hit that window over 16 further seeds of the ring run,
and the gate netlist's random sequence, which depends on the build, did. The model now leaves the
bit uncompared for 400 cycles after a write was outstanding (commit 83e249e), and the ring, cqfull
and queues runs then passed on the same netlist. The routing, clock, constraint and record checks
had not ended when the run was stopped; run 011 is the whole run on the same layout.
