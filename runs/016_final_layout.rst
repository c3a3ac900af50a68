Run 016: the final layout on the 62% outline
============================================

Run 016 is the layout that commit d975033 builds: the outline of run 012, the pins, trunk and tag
channels of run 015, and the wire values fitted on run 015c's layout in every estimate before
routing. It was built in ``build/r016`` and again from a clean checkout of the same commit, with
the same figures at every stage (setup, hold, cells and utilization equal to the last digit). The
sign-off runs of this layout are recorded in the section below.

Layout
------

.. code-block:: text

   synth: setup margin 109.1 ps met (+15.0 ps beyond it; unbuffered wns -142.9 ps), 103801 cells
   8_place: setup margin 72.7 ps met (+24.4 ps beyond it; wns 97.1 ps, tns 0.0 ps), 110439 cells
   9_cts: setup margin 45.5 ps met (+1.8 ps beyond it; wns 47.2 ps, tns 0.0 ps), 115117 cells
   9_cts: utilization 61.6% against at most 62%, met
   13_finish: setup margin 0.0 ps met (+41.7 ps beyond it; wns 41.7 ps, tns 0.0 ps), 118454 cells
   check_floorplan: utilization 0.616, 23 macros, 1585 pins, 16 chains on clk (1568 to 1569 flops), 1 chains on ring_clk (225 to 225 flops)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (signed off)
     - Run 015c
     - Run 016
   * - Die
     - 68,248 um2
     - 65,696 um2
     - 322.650 x 203.580 um, 65,685 um2
   * - Utilization after the tree
     - 59.6%
     - 61.9%
     - 61.6%
   * - Synthesis, placement, tree beyond their margins
     - +3.0, +24.3, +17.8 ps
     - , +26.4, +20.8 ps
     - +15.0, +24.4, +1.8 ps
   * - Setup at the final stage (flow, SS)
     - +66.4 ps
     - +72.9 ps
     - +41.7 ps
   * - Hold at the final stage (flow, FF / SS)
     - +10.9 ps
     - +11.7 ps
     - +11.4 / +28.0 ps
   * - Overflowing gcell edges, router violations
     - 4, 0
     - 1, 0
     - 2, 0
   * - Cells after hold repair
     - 121,545
     - 121,256
     - 118,454

The new fit cost setup after the tree (+20.8 to +1.8 ps beyond the 5% margin) and at the final
stage (+72.9 to +41.7 ps). Against the values that built run 015c, it moved M2's R by -4.2%, the
clock wire's R by +8.5% and the via resistances by 7% to 98%, with every layer's C within 3%.
Which of these moved the repair was not analysed. The final figure comes from the flow's own
extraction and is judged by sign-off below.

The pictures are the global-route congestion and the placement density, with the macros named.
The congestion peaks in the pin channels between tag table banks and along the top edge of the
tag table, where the command stream crosses it, without overflow beyond the two edges. The
density is highest in the band above the tag table and the fetch buffers, where the fetch, post
and register logic sits. The labels of the two queue
context macros at the north-west corner overlap.

.. image:: images/016_congestion.png
   :width: 100%
   :alt: Global-route congestion of run 016

.. image:: images/016_density.png
   :width: 100%
   :alt: Placement density of run 016

The fit, twice
--------------

``make rc-fit-check`` fitted again on this layout and compared with the committed values, which
came from run 015c. All 22 layer values (C and R of M2 to M7 on guide lengths, signal and clock
wire R and C on placement lengths) agree within 3%. The six via resistances do not (V1 +10.4%,
V2 -5.4%, V3 +23.2%, V4 -16.4%, V5 -5.0%, V6 from 2.8e-5 to 8.1e-4 kohm a cut). On guides the
via values take up what the guides' layer assignment leaves over, which is why they come out 4
to 10 times the routed fit's (about 1e-3), so they are not determined by this measure. The
committed file is kept, so that the layout stays the one that sign-off read. The via values matter
little to the estimate: ``make correlation`` on this layout with the new fit in place of the
committed one gave nearly the same figures.

.. list-table::
   :header-rows: 1

   * - Values
     - Nets within 10%
     - Endpoints beyond 45.45 ps
     - Largest difference
     - WNS estimated / extracted
   * - Committed (fit on run 015c)
     - 62.3%
     - 71
     - -58.0 ps
     - 42.9 / 51.9 ps
   * - Fit on run 016
     - 62.5%
     - 72
     - -57.4 ps
     - 43.2 / 51.9 ps

.. code-block:: text

   rc_compare: 28 values, 6 beyond 3% (tech/rc_fitted.tcl against build/r016/correlation/rc_fitted.tcl)

Correlation on this layout
--------------------------

``make correlation`` on run 016, with the committed values:

.. code-block:: text

   wire capacitance: 14316 nets over 20 um, 62.3% within 10% of extracted (needs 90%), median error -1.1%, summed capacitance -2.0%
   endpoint setup slack: 54409 endpoints, limit 45.45 ps, 71 beyond it, mean difference -1.6 ps, largest -58.0 ps at u_registers.diag_data[323]$_DFFE_PP_/D
     1000 worst extracted endpoints: 0 beyond the limit, mean difference -5.9 ps

All 71 endpoints are ``u_registers.diag_data`` bits, one group. The estimate is 46 to 58 ps more
pessimistic than extraction there, and their extracted slack is 255 to 328 ps, so the difference
decides no repair. On run 010's layout, the 32 endpoints beyond the limit were ``u_tags``
write data over the tag table (run 013); the 12 um tag channels removed that group. Both figures
stay open in ``signoff/pending`` after the three attempts of run 013.

Clock tree
----------

.. code-block:: text

   clk register: 25103 pins, insertion 286.0 to 327.5 ps (mean 304.5), skew 41.6 ps    (SS)
   clk macro: 31 pins, insertion 277.3 to 315.7 ps (mean 293.3), skew 38.4 ps           (SS)
   clk register: 25103 pins, insertion 175.6 to 197.0 ps (mean 184.1), skew 21.4 ps    (FF)

Against run 011's 364 to 403 ps at SS, the short trunk of run 014 and the smaller die took about
75 ps off the insertion.

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - all targets met, utilization 0.616
   * - ``make margins``
     - synthesis, placement and tree margins met (above)
   * - ``make xcheck``
     - XCHECK PASS
   * - ``make equiv-final``
     - EQUIVALENT, golden_x free, 36 s
   * - ``make scan-shift``
     - 17 chains passed
   * - ``make views-check``
     - 12,576 figures within 2.0 ps, worst 0.90 ps, 8 listed, 0 failures
   * - ``make correlation``
     - both figures missed, listed in ``signoff/pending``
   * - Sign-off bench, coverage, mutants, gate simulation (``--only``)
     - all passed; mutant survivors 27 and 30 (``nqe_queue_pointers``), listed in the bench notes

Sign-off
--------

The whole sign-off ran with ``--record`` on the clean checkout's build of this layout. It failed
one check, ``electrical``, on the slew at the scan enable pins of eight ``u_post.stage3_cq`` flops:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1422 s
           fail slew/func/SS: 8 pins over; worst u_post.stage3_cq[6]$_DFF_P_/SE 0.3999 ns (at most 0.32), u_post.stage3_cq[4]$_DFF_P_/SE 0.3999 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst u_post.stage3_cq[6]$_DFF_P_/SE 0.3342 ns (at most 0.32), u_post.stage3_cq[4]$_DFF_P_/SE 0.3342 ns (at most 0.32)

``scan_en`` is held by case analysis in both modes, and no repair after placement looks at a
constant net. Placement buffers it with 20% of slew in hand, but the tree and the hold buffers
moved its loads afterwards. With the case lifted on the routed database, the flow saw five of
the pins over the limit (worst 352.9 ps). Run 017 repairs them in the ECO round.

Every other check passed, and the figures went into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1766 s
   PASS  clocks       16 of 16 items passed, 4947 s
   PASS  sdc          21 of 21 items passed, 4949 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL nqe (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011
     - Run 016
   * - Setup at SS
     - +74.0 ps
     - +49.7 ps
   * - Hold at FF
     - +8.8 ps
     - +11.3 ps
   * - IR drop VDD / VSS
     - 1.51% / 1.53%
     - 1.33% / 1.28%
   * - Power
     - 114.8 mW
     - 112.8 mW
   * - Die
     - 68,248 um2
     - 65,685 um2
   * - Utilization (sign-off's count)
     - 
     - 62.0%
   * - Clock skew, port skew (clk, SS)
     - 
     - 39.2 ps, 18.2 ps

The lock check had no locked limits to compare in the clean checkout, which is outside the
project's own tree.
