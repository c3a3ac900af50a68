Run 020: release sign-off of both configurations from a clean checkout
=======================================================================

Release 1.1 is the layout of run 019. This run signs off both configurations, ``nqe`` (release
1.0) and ``nqe_eco`` (release 1.1), with ``--release``, each from a fresh clone of the repository
with an empty build folder and the locked limits beside it, so that the lock check compares them.

The first clean run exposed a fault of ``make signoff``. It built the 1.0 and ECO layouts, but not
the patched copies of the RTL and bench or their synthesis, which the ECO's configuration reads.
In our own tree those came from earlier targets. ``nqe`` passed in that run, and every check of
``nqe_eco`` failed at once on the missing files:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/nqe.v
   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/eco/design.json
   SIGNOFF FAIL nqe_eco (not signed off): 1 passed; failed: design, bench, coverage, ...

Commit e8e70aa makes ``signoff`` depend on them. ``nqe_eco`` was then signed off from a second
clean clone, at that commit. The fix changes no input of ``nqe``, so its pass at 79c8db2 stands,
and ``nqe`` was not run again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Clean clone of
     - Command
     - Verdict
     - Time
   * - ``nqe`` (1.0)
     - 79c8db2
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed
     - 93 minutes with the build
   * - ``nqe_eco`` (1.1)
     - e8e70aa
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=nqe_eco``
     - SIGNOFF PASS, 30 passed
     - 97 minutes with the build and ``make eco-checks``

Both clones rebuilt the 1.0 layout and the ECO layout from committed files. Their DEFs are equal
byte for byte to those of our tree, which are runs 017 and 019.

``nqe``
-------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 351 s
   PASS  gatesim      22 of 22 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  slack        36 of 36 items passed, 1449 s
   PASS  exceptions   3 of 3 items passed, 4932 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=112.79 period_ns=0.909 setup_slack_ns=0.049693 hold_slack_ns=0.01131
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup (+49.7 ps), hold (+11.3 ps) and power (112.79 mW) equal those of run 017 and the README. The
bench's twelve runs took 20.4 s of simulation by sign-off's count, against 73 s in run 018. The
reason is the change to ``ring_wait`` in the testbench (``tb/README.rst``, Runs).

``nqe_eco``
-----------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 552 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  slack        36 of 36 items passed, 1276 s
   PASS  exceptions   3 of 3 items passed, 4115 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=18567 wire_length_um=1.1553e+06 power_mw=112.83 period_ns=0.909 setup_slack_ns=0.028676 hold_slack_ns=0.010346
   SIGNOFF PASS nqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean release run
     - Tree (run 019)
     - Goal or limit
   * - Cells added / removed / moved
     - 944 / 5 / 0
     - 944 / 5 / 0
     - at most 1,100 / 10 / 0
   * - Nets rerouted
     - 1,592
     - 1,592
     - at most 1,800
   * - Setup at SS
     - +28.7 ps
     - +28.7 ps (layout checks of sign-off)
     - 0 ps or more
   * - Hold at FF
     - +10.3 ps
     - +10.3 ps
     - 0 ps or more
   * - Power
     - 112.83 mW
     - 112.83 mW
     -

The verdict and every figure equal those of the tree's runs on run 019, as the DEFs are the same.
The bench took 22.5 s of simulation here.

After the sign-off, ``make signoff`` ran ``make eco-checks`` on the clean build. Every step passed
but the last, the correlation, which is listed in ``signoff/pending``, so ``make signoff`` ended
with exit status 2 there:

.. code-block:: text

   eco-bench-both: cq_busy fails on the 1.0 RTL and passes on the patched RTL
   views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 0.91 ps, 8 listed, 0 failures
   views-readback: 6 read-backs, 0 failures
   PASS write_busy, PASS cq_enable, check_floorplan: all targets met, XCHECK PASS
   equivalence: Verdict: EQUIVALENT (exit 0)   (ECO netlist against the patched RTL, scan_en held at 0)
   scan: 17 chains passed
   wire capacitance: 14636 nets over 20 um, 62.3% within 10% of extracted (needs 90%)
   endpoint setup slack: 54407 endpoints, limit 45.45 ps, 66 beyond it
   correlation: wire capacitance MISSED, endpoint slack MISSED

The first clean run stopped at ``nqe_eco``, before ``make eco-checks``.

After the release runs, ``signoff run signoff/nqe_eco.toml --record --only placement,routing,power,slack``
on run 019's layout in our tree (its DEF equals the clean runs') renewed the figures of
``nqe_eco`` in ``runs/signoff.csv``: setup 0.041571 to 0.028676 ns, hold 0.01131 to 0.010346 ns,
wire length 1.1544e+06 to 1.1553e+06 um. The release runs had compared against the figures of run
018, within 2%.
