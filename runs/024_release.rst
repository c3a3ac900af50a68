Run 024: release sign-off of 2.1 from a clean checkout
=====================================================

Release 2.1 is the layout of run 023 (try 023f). Its sign-off figures were recorded by a run with
``--only`` and ``--record`` (``runs/signoff.csv``), and the whole run of try 023d had passed every
check but the clock slew that 023f mends. This run is the release run. A fresh clone of commit
9757ad7, with an empty build folder and the locked limits beside it, ran::

   make signoff SIGNOFF_FLAGS=--release

It took 63 minutes: about 4 minutes of synthesis and layout, 47 minutes of sign-off (the
``sdc``, ``clocks``, ``constrained`` and ``exceptions`` checks are most of it) and about 12 minutes of
``make checks``. A local ``.ci/run`` on another clean clone of the same commit, with an empty
HOME, ran beside it and passed 10 of 10 in 20 minutes.

The clone rebuilt the final DEF of 023f byte for byte, as the CI clone did. The hand-off views it wrote equal those of our
tree: the LEF, the netlists, the SDCs and the three Liberty models byte for byte, the SPEFs except
for their date line, and the GDS except for the dates in its 209 library and structure headers.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  slack        36 of 36 items passed, 697 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 840 s
   PASS  ir           2 of 2 items passed, 1065 s
   PASS  routing      6 of 6 items passed, 1282 s
   PASS  clocks       16 of 16 items passed, 2807 s
   PASS  sdc          21 of 21 items passed, 2808 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The mutant check caught 30 of 30
mutants over all modules and 20 of 20 in control logic, with no survivor, where 2.0's release run
(run 022) left survivors 28 and 97. Every figure equals that of the ``--record`` run of 023f
except the bench's simulation time (32.7 s against 40.7 s under load).

.. list-table::
   :header-rows: 1

   * - Figure
     - README before this run (run 023f)
     - Release run
     - Goal or limit
   * - Synthesized cells (sign-off's logic count)
     - 80,126
     - 80,126 (79,853)
     - at most 82,000
   * - Die
     - 309.96 x 195.48 um, 60,591 um2, 1.59 to 1
     - 309.96 x 195.48 um, 60,591 um2
     - at most 61,000 um2
   * - Setup at SS
     - +99.0 ps
     - +99.0 ps
     - 0 ps or more
   * - Hold at FF
     - +5.9 ps
     - +5.9 ps
     - 0 ps or more
   * - Register clock slew at TT
     - 45.2 ps
     - 45.2 ps, 0 of 21,209 pins over
     - at most 60 ps
   * - IR drop
     - 1.63% on VDD, 1.29% on VSS
     - 1.63% (11.4 mV), 1.29% (9.04 mV)
     - at most 3%
   * - Power on the workload bench
     - 96.8 mW
     - 96.77 mW
     - 2.0 gave 97.8 mW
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
     - views-check 12,576 figures, worst 1.01 ps, 0 failures; 6 of 6 read-backs
   * - Stage margins
     - +4.0, +25.8 and +38.5 ps beyond them
   * - Floorplan check
     - die 309.960 x 195.480 um, 1.586 to 1, utilization 0.615 after the tree, all targets met
   * - Four-state check
     - ``XCHECK PASS``
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT
   * - Scan shift
     - 17 of 17 chains
   * - Correlation (listed)
     - 61.8% of 15,029 nets within 10%; 9 of 46,067 endpoints beyond 5% of the period, worst
       66.4 ps

``make signoff`` therefore ended with exit 2 at the correlation step, as it is built to, since the
correlation stays listed in ``signoff/pending``.
