Run 017: the scan enable slew, and release 1.0
==============================================

Run 016's sign-off failed on the slew at eight scan enable pins (its record gives the lines).
Commit bab23af makes the ECO round lift the case analysis on ``scan_en``, count the slew misses
with the timing misses, and run the design repair with 20% of slew in hand before the timing
repair. Nothing else changed, so every stage up to routing is the same as in run 016.

.. code-block:: text

   eco: misses of 11_route: hold_func_ss 0.6 hold_func_ff -3.3 hold_shift_ss 0.6 hold_shift_ff -3.3 slew 5
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   13_finish: setup margin 0.0 ps met (+41.7 ps beyond it; wns 41.7 ps, tns 0.0 ps), 118455 cells

Sign-off's electrical and slack checks on this layout (``--only electrical,slack,routing``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 795 s
   PASS  slack        36 of 36 items passed, 797 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - Scan enable pins over 320 ps at SS (sign-off)
     - 8, worst 399.9 ps
     - 0
   * - Cells after hold repair
     - 118,454
     - 118,455
   * - Setup and hold at the final stage (flow)
     - +41.7 ps, +11.4 ps
     - +41.7 ps, +11.4 ps
   * - Router violations
     - 0
     - 0

Project checks on this layout: ``make views views-check`` (12,576 figures within 2.0 ps, worst
0.91 ps, 8 listed, 0 failures) and ``make clocks`` (the same trees as run 016). The views and the
hand-off notes are those of this run.

Release 1.0
-----------

A clean checkout of commit 4b3a141 built this layout again (its final DEF equals that of
``build/r017``, byte for byte) and ran ``make signoff SIGNOFF_FLAGS=--release`` once, with an empty
home folder. The command passed with the release bars, and the record check read the figures of
run 016 within 2%:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1305 s
   PASS  electrical   13 of 13 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  slack        36 of 36 items passed, 1626 s
   PASS  clocks       16 of 16 items passed, 5405 s
   PASS  sdc          21 of 21 items passed, 5407 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +49.7 ps at SS, hold +11.3 ps at FF, IR drop 1.33% on VDD and 1.28% on
VSS, 112.8 mW, die 65,685 um2. The design-rule deck ran on 139 of the die's 693 windows. In the
clean checkout the lock check found no locked copy to compare with (N/A).

``make signoff`` then ran the project's own checks on the same build. All passed except the
correlation, which is open in ``signoff/pending``, so the make target itself ended with an error:

.. code-block:: text

   check_floorplan: all targets met
   XCHECK PASS
   Verdict: EQUIVALENT (exit 0)
   17 passed, 0 failed
   wire capacitance: 14317 nets over 20 um, 62.3% within 10% of extracted (needs 90%)
   endpoint setup slack: 54409 endpoints, limit 45.45 ps, 71 beyond it, largest -58.0 ps at u_registers.diag_data[323]$_DFFE_PP_/D
   correlation: wire capacitance MISSED, endpoint slack MISSED

CI (``.ci/run``) on a clean checkout of commit b797d6a, whose flow is the same, passed
(9 passed, 0 failed, about 24 minutes).

Not run
-------

The deck's other 554 windows were not drawn. The GDS, the SPEF and the SDC of the views were not
read back by a session of their own, as the hand-off notes say.
