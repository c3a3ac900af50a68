Run 026: release sign-off of 3.0 from a clean checkout
======================================================

Release 3.0 is the layout of run 025 (try 025b) at 0.800 ns. Its sign-off figures were recorded
by the whole sign-off run of 025b with ``--record`` (``runs/signoff.csv``). This run is the release
run. A fresh clone of commit f762642, with an empty build folder and the locked limits beside it,
ran::

   make signoff SIGNOFF_FLAGS=--release

It took 78 minutes: about 5 minutes of synthesis and layout, 61 minutes of sign-off
(the ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` checks are most of it) and the rest in
``make checks``. A local ``.ci/run`` on another clean clone of the same commit, with an empty
HOME, ran beside it and passed 10 of 10 in 16.5 minutes (the function group 985 s, the layout
321 s and the early sign-off 395 s).

Both clones rebuilt the final DEF of 025b byte for byte. The hand-off views that the release
clone wrote equal those of our tree: the LEF, the netlists, the SDCs and the three Liberty models
byte for byte, the SPEFs except for their date line, and the GDS except for the dates in its one
library and 223 structure headers (no other record differs).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  slack        36 of 36 items passed, 712 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  routing      6 of 6 items passed, 1239 s
   PASS  clocks       16 of 16 items passed, 3657 s
   PASS  sdc          21 of 21 items passed, 3658 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock check compares the
locked limits and the locked testbench, and the bench ran its twelve runs as they stand. The
mutant check caught 30 of 30 mutants over all modules and 20 of 20 in control logic, with no
survivor. Every figure equals that of the ``--record`` run of 025b.

.. list-table::
   :header-rows: 1

   * - Figure
     - README before this run (run 025b)
     - Release run
     - Goal or limit
   * - Core clock period
     - 0.800 ns
     - 0.800 ns
     - at most 0.800 ns (release goal); 0.909 ns (limit)
   * - Synthesized cells (sign-off's logic count)
     - 80,646
     - 80,646 (80,263)
     - at most 82,500
   * - Die
     - 310.392 x 196.020 um, 60,843 um2, 1.58 to 1
     - 60,843 um2
     - at most 62,500 um2
   * - Setup at SS
     - +61.4 ps
     - +61.4 ps
     - 0 ps or more
   * - Hold at FF
     - +8.1 ps
     - +8.1 ps
     - 0 ps or more
   * - Register clock slew at TT
     - 37.2 ps
     - 37.2 ps, 0 of 21,209 pins over
     - at most 60 ps
   * - Port register skew at SS
     - 25.5 ps
     - 25.5 ps
     - at most 40 ps
   * - IR drop on the pads whose centres lie on the die
     - 1.88% on VDD, 1.95% on VSS
     - 1.88% (13.2 mV), 1.95% (13.6 mV)
     - at most 3%
   * - Power on the workload bench
     - 103.1 mW
     - 103.12 mW
     - 2.1 gave 96.8 mW at 1.1 GHz
   * - Latency, throughput
     - 5 and 5 cycles, 2.0 and 1.0 cycles
     - 5 and 5 cycles, 2.0 and 1.0 cycles
     - at most 10 cycles; 2 and 1
   * - Router and DRC violations
     - 0
     - 0 and 0
     -

Project checks
--------------

``make checks`` after the sign-off passed every step but the listed correlation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Unit testbenches and their planted faults
     - 4 passed; 12 of 12 faults caught
   * - Views
     - views-check 12,576 figures, worst 0.92 ps, 0 failures; 6 of 6 read-backs
   * - Stage margins
     - +6.0, +18.0 and +15.4 ps beyond 96, 64 and 40 ps
   * - Floorplan check
     - die 310.392 x 196.020 um, 1.583 to 1, utilization 0.615 after the tree, all targets met
   * - Four-state check
     - ``XCHECK PASS``
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT
   * - Scan shift
     - 17 of 17 chains
   * - Correlation (listed)
     - 61.7% of 15,748 nets within 10%; 12 of 46,067 endpoints beyond 5% of the period (40 ps),
       worst 77.7 ps

``make signoff`` therefore ended with exit 2 at the correlation step, as it is built to, since the
correlation stays listed in ``signoff/pending``.

Against the README
------------------

Every figure of the README's targets table for 3.0 equals the release run's. The README's
release table now gives 3.0 with commit f762642, which rebuilds and signs it off; 5515a2f first
built the layout. The commits after f762642 change the run records, the integration and hand-off
notes, the README, four unit benches and the ``unit-tests`` target, none of which the layout or
the sign-off command reads, so they rebuild the same layout.
