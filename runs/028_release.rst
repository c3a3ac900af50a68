Run 028: release sign-off of 3.1 from a clean checkout
======================================================

Release 3.1 is the layout of run 027. Its sign-off figures were recorded by the whole sign-off run
of 027 with ``--record`` (``runs/signoff.csv``). This run is the release run. A fresh clone of
commit a135cd2, with an empty build folder and the locked limits beside it, ran::

   make signoff SIGNOFF_FLAGS=--release

It took 77 minutes: about 5 minutes of synthesis and layout, 57 minutes of sign-off (the ``sdc``,
``clocks``, ``constrained`` and ``exceptions`` checks are most of it) and 14 minutes of
``make checks``.

The clone rebuilt the final DEF of run 027 byte for byte. The hand-off views that it wrote equal
those of our tree: the LEF, the netlists, the SDCs and the three Liberty models byte for byte, the
SPEFs except for their date line, and the GDS except for the dates in its one library header and
220 structure headers (no other record differs).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  slack        36 of 36 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  drc          3 of 3 items passed, 880 s
   PASS  ir           2 of 2 items passed, 1114 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  clocks       16 of 16 items passed, 3429 s
   PASS  sdc          21 of 21 items passed, 3430 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock check compares the
locked limits and the locked testbench, and the bench ran its twelve runs as they stand. The
mutant check caught 30 of 30 mutants over all modules and 20 of 20 in control logic, with no
survivor. Every figure equals that of the ``--record`` run of 027, which the record check
compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - README before this run (run 027)
     - Release run
     - Goal or limit
   * - Core clock period
     - 0.800 ns
     - 0.800 ns
     - at most 0.800 ns (release goal); 0.909 ns (limit)
   * - Synthesized cells (sign-off's logic count)
     - 80,329
     - 80,329 (79,888)
     - at most 82,500
   * - Die
     - 310.554 x 196.020 um, 60,875 um2, 1.58 to 1
     - 60,875 um2
     - at most 62,500 um2
   * - Setup at SS
     - +43.9 ps
     - +43.9 ps
     - 0 ps or more
   * - Hold at FF
     - +11.8 ps
     - +11.8 ps
     - 0 ps or more
   * - Register clock slew at TT
     - 45.3 ps
     - 45.3 ps, 0 of 21,209 pins over
     - at most 60 ps
   * - Port register skew at SS
     - 17.4 ps
     - 17.4 ps
     - at most 40 ps
   * - IR drop on the pads whose centres lie on the die
     - 1.55% on VDD, 1.68% on VSS
     - 1.55% (10.8 mV), 1.68% (11.8 mV)
     - at most 3%
   * - Power on the workload bench
     - 101.3 mW
     - 101.33 mW
     - 3.0 gave 103.1 mW
   * - Latency (bench figures), throughput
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
   * - Unit testbenches and their planted faults and broken checks
     - 8 passed; 20 of 20 caught
   * - Views
     - views-check 12,576 figures, worst 1.02 ps, 0 failures; 6 of 6 read-backs
   * - Stage margins
     - +20.0, +9.2 and +4.5 ps beyond 96, 64 and 40 ps
   * - Floorplan check
     - die 310.554 x 196.020 um, 1.584 to 1, utilization 0.610 after the tree, all targets met
   * - Four-state check
     - ``XCHECK PASS``
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT
   * - Scan shift
     - 17 of 17 chains
   * - Correlation (listed)
     - 62.3% of 15,962 nets within 10%; 20 of 46,067 endpoints beyond 5% of the period (40 ps),
       worst 88.8 ps

``make signoff`` therefore ended with exit 2 at the correlation step, as it is built to, since the
correlation stays listed in ``signoff/pending``.

Against the README
------------------

Every figure of the README's targets table for 3.1 equals the release run's. The README's release
table now gives 3.1 with commit a135cd2, which rebuilds and signs it off; 441882e first built the
layout. The commits after a135cd2 change the tools README, the integration and hand-off notes,
the run records and the README, none of which the layout or the sign-off command reads, so they
rebuild the same layout. The local CI run of run 027 on 39039ce is on the last commit that changes
what CI runs.
