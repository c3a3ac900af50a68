Run 031: sign-off with the interrupt unit's planted fault
=========================================================

Release 3.2's RTL and layout, signed off again after two commits that change tests alone. The
interrupt unit finds the lowest waiting vector in groups of eight, and a one-line fault that made
each group's "any" term read seven bits of eight passed every CI check of 8e263d9: with vector 15,
or any vector at the top of a group above 7, waiting alone, the search falls back on group 0 and
requests vector 0 again and again. The testbench, one of the locked files, raises no such vector
with its fixed seeds (its random run draws vectors below 16, and the trace of seed 11 shows
requests for 0 to 8, 10, 12 and 13 only), and the control unit bench used none either.

- 402ff73: the control unit bench raises each of the 128 vectors alone (``irq_every_vector``) and
  all 128 with ``irq_ready`` low (``irq_order_all``, 61 first, then 0 to 127 in order).
  ``make unit-tests-faults`` builds that bench with the fault and fails unless
  ``irq_every_vector`` fails.
- f1702f5: ``signoff/nqe.toml`` plants the same fault (``tests/faults/interrupts_group_top.patch``)
  in sign-off's faults check, which needs the control unit bench to print
  ``FAIL irq_every_vector`` and exit non-zero.

No RTL, constraint or flow file changed. On this tree, ``make gds`` rebuilt the layout from an
empty build folder and ``make signoff`` ran the whole sign-off and then ``make checks``.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  sdc          21 of 21 items passed, 4853 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults item reads "the command exited with 1 and printed 'FAIL irq_every_vector'". Every
other check passed as in run 029, which had no faults entry (28 checks then, with faults not
applicable). The record check compared the figures with ``runs/signoff.csv`` of run 029, and they
are the same: setup +35.3 ps at SS, hold +11.6 ps at FF, clock slew 38.5 ps, port register skew
24.8 ps, IR drop 1.76% (12.3 mV), 102.91 mW, 80,049 synthesized cells and 79,763 logic cells,
mutants 30 of 30 and 20 of 20, coverage 99.6% of lines and 99.0% of branches. The run took
81 minutes beside a local CI run.

Project checks
--------------

``make checks`` after the sign-off passed every step but the listed correlation: the unit
testbenches passed and 22 of 22 planted faults and broken checks were caught, ``control fault
group_top`` by ``irq_every_vector`` among them; views-check worst 1.04 ps with 0 failures and 6 of
6 read-backs; margins +20.0, +9.9 and +2.6 ps beyond 96, 64 and 40 ps; the floorplan targets;
``XCHECK PASS``; EQUIVALENT; 17 of 17 scan chains. The correlation stays listed: 61.0% of 14,993
nets within 10%, and 2 of 46,085 endpoints beyond 40 ps, worst 61.3 ps.

Local CI (``.ci/run`` with an empty HOME) on a clean clone of f1702f5 passed 10 of 10 in 22.7
minutes, beside this run.
