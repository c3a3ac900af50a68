Run 030: release sign-off of 3.2 from a clean checkout
======================================================

Release 3.2 is the layout of run 029. Its sign-off figures were recorded by the whole sign-off run
of 029 with ``--record`` (``runs/signoff.csv``). This run is the release run. A fresh clone of
commit fb22899, with an empty build folder and the locked limits beside it, ran::

   make signoff SIGNOFF_FLAGS=--release

It took 81 minutes: about 8 minutes of synthesis and layout, 62 minutes of sign-off (the ``sdc``,
``clocks``, ``constrained`` and ``exceptions`` checks are most of it) and 11 minutes of
``make checks``. A local CI run on another clean clone of fb22899 ran beside it.

The clone rebuilt the final DEF of run 029 byte for byte. The hand-off views that it wrote equal
those of our tree: the LEF, the netlists, the SDCs and the three Liberty models byte for byte, the
SPEFs except for their date line, and the GDS except for the dates in its one library header and
227 structure headers (no other record differs).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 743 s
   PASS  slack        36 of 36 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1239 s
   PASS  routing      6 of 6 items passed, 1423 s
   PASS  clocks       16 of 16 items passed, 3736 s
   PASS  sdc          21 of 21 items passed, 3737 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The mutant check caught 30 of
30 mutants over all modules and 20 of 20 in control logic. Every figure equals that of the
``--record`` run of 029, which the record check compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 029)
     - Release run
     - Goal or limit
   * - Core clock period
     - 0.800 ns
     - 0.800 ns
     - at most 0.800 ns (release goal); 0.909 ns (limit)
   * - Synthesized cells (sign-off's logic count)
     - 80,049
     - 80,049 (79,763)
     - at most 82,500
   * - Die
     - 310.230 x 195.480 um, 60,644 um2, 1.59 to 1
     - 60,644 um2
     - at most 62,500 um2
   * - Setup at SS
     - +35.3 ps
     - +35.3 ps
     - 0 ps or more
   * - Hold at FF
     - +11.6 ps
     - +11.6 ps
     - 0 ps or more
   * - Register clock slew at TT
     - 38.5 ps
     - 38.5 ps, 0 of 21,218 pins over
     - at most 60 ps
   * - Port register skew at SS
     - 24.8 ps
     - 24.8 ps
     - at most 40 ps
   * - IR drop on the pads whose centres lie on the die
     - 1.63% on VDD, 1.76% on VSS
     - 1.63% (11.4 mV), 1.76% (12.3 mV)
     - at most 3%
   * - Power on the workload bench
     - 102.9 mW
     - 102.91 mW
     - 3.1 gave 101.3 mW
   * - Latency (bench figures), throughput
     - 5 and 5 cycles, 2.0 and 1.0 cycles
     - 5 and 5 cycles, 2.0 and 1.0 cycles
     - at most 10 cycles; 2 and 1

Project checks
--------------

``make checks`` after the sign-off passed every step but the listed correlation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Unit testbenches and their planted faults and broken checks
     - 8 passed; 21 of 21 caught
   * - Views
     - views-check 12,576 figures, worst 1.04 ps, 0 failures; 6 of 6 read-backs
   * - Stage margins
     - +20.0, +9.9 and +2.6 ps beyond 96, 64 and 40 ps
   * - Floorplan check
     - die 310.230 x 195.480 um, 1.587 to 1, utilization 0.612 after the tree, all targets met
   * - Four-state check
     - ``XCHECK PASS``
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT
   * - Scan shift
     - 17 of 17 chains
   * - Correlation (listed)
     - 61.0% of 14,993 nets within 10%; 2 of 46,085 endpoints beyond 5% of the period (40 ps),
       worst 61.3 ps

``make signoff`` therefore ended with exit 2 at the correlation step, as it is built to, since the
correlation stays listed in ``signoff/pending``.

Against the README
------------------

Every figure of the README's targets table for 3.2 equals the release run's. The README's release
table now gives 3.2 with commit fb22899, which rebuilds and signs it off; ad26c55 first built the
layout. The commits after fb22899 change the integration and hand-off notes, the run records and
the README, none of which the layout or the sign-off command reads, so they rebuild the same
layout.

Local CI (``.ci/run`` with an empty HOME) on a clean clone of fb22899 passed 10 of 10 in 19.0
minutes, beside this run. fb22899 runs what ad26c55, the last commit that changes what CI runs,
runs.
