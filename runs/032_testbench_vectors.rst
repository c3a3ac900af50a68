Run 032: sign-off with the testbench's top-of-group interrupt vectors
=====================================================================

Release 3.2's RTL and layout, signed off again after the testbench changed. The interrupt unit
finds the lowest waiting vector in groups of eight. In run 031 a one-line fault of that search
(each group's "any" term reading seven bits of eight, ``tests/faults/interrupts_group_top.patch``)
was caught by the control unit bench alone: the testbench's interrupts run raised vectors 2, 4, 5
and 9 only, so with the fault sign-off's bench check passed all twelve runs.

- 1366b6b: ``tb/nqe_tb_tests.svh``, ``tb/inject_runs.txt`` and ``tb/README.rst`` copied unchanged
  from the locked testbench. The interrupts run (seed 6) now ends with a step that sets up pairs 20
  to 35 with CQ vectors 7, 15 and on to 127 and pair 36 with vector 16, sends one entry to each of
  SQs 20 to 35 and needs one request for its own vector, then holds ``irq_ready`` low behind a
  waiting 127 while entries for 23, 16 and 15 arrive and needs the requests 127, 15, 16, 23 in
  that order. Two injected faults, ``irq_group_top`` and ``irq_group_order``, must make that run
  fail.
- fea760c: the comment on the planted fault in ``signoff/nqe.toml`` no longer says that no run of
  the bench reaches it. The entry is unchanged.

No RTL, constraint or flow file changed. The build folder held the layout of run 031, which
``make gds`` rebuilt from an empty folder on the same RTL, constraints and flow; on fea760c it found
every stage's inputs unchanged and ran nothing, and ``make signoff`` ran the whole sign-off and then
``make checks``. The lock check passed (0 of 8 locked files missing or changed).

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1255 s
   PASS  sdc          21 of 21 items passed, 5762 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 23 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed as in run 031. The bench's twelve runs took 43.4 s of simulation in all, beside a
local CI run; sign-off notes that over 40 s makes gatesim and mutants slow. The interrupts run now
takes 55,073 cycles and 198 ring operations. The record check compared the figures with
``runs/signoff.csv`` of run 029, and they are the same: setup +35.3 ps at SS, hold +11.6 ps at FF,
clock slew 38.5 ps, port register skew 24.8 ps, IR drop 1.76% (12.3 mV), 102.91 mW, 80,049
synthesized cells and 79,763 logic cells, mutants 30 of 30 and 20 of 20, coverage 99.6% of lines
(1,645 of 1,651) and 99.0% of branches (709 of 716). The run took 96 minutes, its first 26 beside
the CI run and the injected-fault runs below.

The fault at block level
------------------------

On a clean clone of fea760c with ``tests/faults/interrupts_group_top.patch`` applied, sign-off's
bench check alone (``--only bench``, its own ``--out``) failed: 15 of 16 items, the interrupts run
stopped by the RTL assertion ``loaded_vector_pending``. The same bench built from the faulted RTL,
run as sign-off runs it (``+test=interrupts +seed=6 +period_ns=0.8``) with the simulator's error
limit raised so that the run goes past the assertion, ended ``BENCH FAIL`` with 16 bench errors:
each of vectors 15, 23 and on to 127 alone gave 87 to 147 requests, the last for vector 0 (the
first of these errors at cycle 44,137), and behind the waiting 127 came 51 requests, 50 of them
for vector 0 and one for 16, none for 127, 15 or 23. The reference model's first error was at
cycle 43,963, "interrupt vector 0 requested 1 times for 0 counted entries". Without the fault the
run passes.

``tb/run_injects.sh`` on a bench built from fea760c as sign-off builds it, without sign-off's own
probes (whose lines follow ``BENCH PASS`` and would hide the verdict from the script), passed every
base run, and 146 of 146 injected faults made their run fail, ``irq_group_top`` and
``irq_group_order`` among them.

Project checks
--------------

``make checks`` after the sign-off passed every step but the listed correlation: the unit
testbenches passed and 22 of 22 planted faults and broken checks were caught, ``control fault
group_top`` by ``irq_every_vector`` among them; views-check worst 1.04 ps with 0 failures and 6 of
6 read-backs; margins +20.0, +9.9 and +2.6 ps beyond 96, 64 and 40 ps; the floorplan targets;
``XCHECK PASS``; EQUIVALENT; 17 of 17 scan chains. The correlation stays listed: 61.0% of 14,993
nets within 10%, and 2 of 46,085 endpoints beyond 40 ps, worst 61.3 ps.

Local CI (``.ci/run`` with an empty HOME) on a clean clone of fea760c passed 10 of 10 in about 25
minutes, beside this run.
