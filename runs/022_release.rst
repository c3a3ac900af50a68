Run 022: release sign-off of 2.0 from a clean checkout
=====================================================

Release 2.0 is the layout of run 021 (try 021e). Its earlier whole sign-off ran with ``--record``
to renew ``runs/signoff.csv``, and the sign-off command does not take ``--record`` and
``--release`` together. This run is the release run. A fresh clone of commit 4b5e50c, with an empty
build folder and the locked limits and bench beside it, ran::

   make signoff SIGNOFF_FLAGS=--release

It took 79 minutes: about 5 minutes of synthesis and layout, 61 minutes of sign-off (the
``exceptions`` check is most of it) and 12 minutes of ``make checks``.

The clone rebuilt run 021's final DEF byte for byte, as an earlier clean clone and the CI run had.
The hand-off views it wrote equal those of our tree: the LEF, the netlists, the SDCs and the three
Liberty models byte for byte, the SPEFs except for their date line, and the GDS except for the
dates in its library and structure headers.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 863 s
           note: survivor 28 (all): rtl/nqe_tags.sv:164: ... in the logic of u_tags.tag_held
           note: survivor 97 (control): rtl/nqe_queue_pointers.sv:100: u_queue_pointers.sq_busy[22] stuck at 0
   PASS  drc          3 of 3 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  routing      6 of 6 items passed, 1370 s
   PASS  exceptions   3 of 3 items passed, 3679 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. Every figure equals that of
the ``--record`` run of run 021 except the bench's simulation time (33.4 s against 40.7 s). The
record run counted 28 passed on the same set of checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - README before this run (run 021)
     - Release run
     - Goal or limit
   * - Synthesized cells (sign-off's logic count)
     - 80,126 (79,853)
     - 80,126 (79,853)
     - at most 82,000
   * - Die
     - 322.65 x 187.92 um, 60,632 um2
     - 322.65 x 187.92 um, 60,632 um2
     - at most 61,000 um2
   * - Setup at SS
     - +71.5 ps
     - +71.5 ps
     - 0 ps or more
   * - Hold at FF
     - +10.4 ps
     - +10.4 ps
     - 0 ps or more
   * - IR drop
     - 1.40% on VDD
     - 1.40% (9.8 mV)
     - at most 3%
   * - Power on the workload bench
     - 97.8 mW
     - 97.81 mW
     - 1.0 gave 112.8 mW
   * - Placed cells at sign-off
     - 92,113 at the end of the flow
     - 92,988 (fill and taps counted by sign-off)
     -
   * - Router and DRC violations
     - 0
     - 0 and 0
     - 0

The goals of ``signoff/nqe.toml`` passed, 7 of 7.

Project checks
--------------

After the sign-off, ``make signoff`` ran ``make checks`` on the clean build. Every step passed but
the last, the correlation, which is listed in ``signoff/pending``, so ``make signoff`` ended with
exit status 2 there, as designed:

.. code-block:: text

   PASS tag_alloc, PASS cq_enable, PASS write_busy, tag_alloc faults 6 of 6 caught
   views-check: 12576 figures compared at a tolerance of 2.0 ps, worst 1.04 ps, 8 listed, 0 failures
   views-readback: 6 read-backs, 0 failures
   check_floorplan: all targets met
   XCHECK PASS
   Verdict: EQUIVALENT (exit 0)   (final netlist against the RTL, scan_en held at 0)
   17 passed, 0 failed            (scan shift)
   wire capacitance: 13774 nets over 20 um, 60.9% within 10% of extracted (needs 90%)
   endpoint setup slack: 46067 endpoints, limit 45.45 ps, 5 beyond it, largest -59.2 ps at u_registers.diag_word[21]
   correlation: wire capacitance MISSED, endpoint slack MISSED

The SQ busy unit bench (``tests/sq_busy``, commit 6512141) came after the clone and was not part
of this run. It reads only the RTL, which is unchanged, and passed with its six planted faults
caught in our tree. The two mutant survivors are caught by unit benches outside the locked
bench: ``tests/tag_alloc`` fault ``never_freed`` and ``tests/sq_busy`` fault ``busy-22``.
