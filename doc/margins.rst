Kakariki-NQE margin record
==========================

``nqe`` runs at 0.800 ns (1.25 GHz) at the slow corner (SS, 0.63 V, 100 C) from release 3.0,
and ran at 0.909 ns (1.1 GHz) up to release 2.1. Each checkpoint of the
flow is held to a setup margin on top of the 25 ps setup uncertainty of the constraints, and the
margin shrinks as the figures firm up, so that what the next steps add fits into what the earlier
one kept. This record gives the margin that the layout held at each checkpoint, and what sign-off
measured on it.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Margin
     - What it keeps room for
   * - Synthesis
     - 12% of the period, 96.0 ps (109.1 ps at 0.909 ns)
     - Wires, port and fan-out buffers, scan flops and the clock tree, which synthesis only
       estimates
   * - Placement
     - 8%, 64.0 ps (72.7 ps)
     - Clock skew, routing detours and hold repair, with wires from placement and ideal clocks
   * - After the clock tree
     - 5%, 40.0 ps (45.5 ps)
     - The difference between the estimated parasitics and extraction, and the ECO round
   * - Sign-off
     - none
     - Extracted parasitics and the final netlist, as delivered

At every checkpoint the figure is the worst setup slack of the functional mode at SS, less the
margin. Synthesis adds its margin to the setup uncertainty, so its slack is already counted beyond
the margin, and it is the synthesis tool's estimate of the layout rather than a timed netlist.
Hold is not timed before the tree, since the clocks are ideal. After the tree hold is repaired at
FF, and the ECO round after routing repairs every hold slack under 10 ps to 10 ps on the flow's
extraction, because sign-off reads hold on its own extraction a few ps apart (run 008).

Record
------

The current layout is run 029: the RTL of release 3.1 with the arbiter's room counted by what
each grant in flight takes, on the floorplan of 2.1, built by commit ad26c55. The rows of the
layout come from its stage reports, and the sign-off row from the whole sign-off run of 029 with
``--record``.

.. include:: margin_table.rst

Synthesis keeps +20.0 ps beyond its margin, placement +9.9 ps and the tree +2.6 ps. Hold repair
after the tree keeps the 40 ps setup margin, and with the delay cells it pads up to it: the
coalescing write ends 2.6 ps beyond the margin after the tree. The arbiter's room terms reach its
class registers at +75.0 ps after the tree. At the end of the flow 029 has +33.6 ps and sign-off
+35.3 ps, against +39.6 and +43.9 ps in run 027, with the AXI write port's ready input the worst
sign-off path.

Release 3.1 kept the following, in its layout of run 027 (commit 441882e) and the whole sign-off
run of 027 with ``--record``:

.. include:: margin_table_3_1.rst

Release 3.0 kept the following, in its layout of run 025 (025b, commit 5515a2f) and the whole
sign-off run of 025b with ``--record``:

.. include:: margin_table_3_0.rst

Release 2.1 kept the following at 0.909 ns, in its layout of run 023 (023f, commit eed6d3a) and
its sign-off run with ``--only`` for the layout, timing and power groups and ``--record``:

.. include:: margin_table_2_1.rst

Release 2.0 kept the following, in its layout of run 021 (021e, commit d6933c9) and the whole
sign-off run on a clean checkout of commit 3f9c0be (SIGNOFF PASS, 28 checks):

.. include:: margin_table_2_0.rst

The shift mode, at 10 ns, keeps 4.31 ns of setup at SS at sign-off (run 029), and is left out
of the table.

Refreshing the record
---------------------

The table is generated. For the final run it is written again from that run's build folder and the
figures that its sign-off run records::

    python3 scripts/margin_table.py --build build --run <layout run> --signoff-run <sign-off run> \
        > doc/margin_table.rst

The script reads the synthesis report and log and the reports of placement, the tree and the
finished layout, with the figures of the sign-off run (``runs/signoff.csv`` unless
``--signoff-figures`` names another file). It holds each stage to its own margin, as the flow's
margin check does. It stops without a table on a missing report or figure, on a stage held to
another margin, or on a sign-off run timed at another period. A checkpoint that misses its margin
shows a negative figure in the table, and the script then exits with an error.

Not covered
-----------

Only setup at SS is held to a margin. TT and FF are held to no setup margin, and hold to none
before the ECO round. The synthesis figure is an estimate. The rows of the layout and the sign-off
row come from two different extractions. The correlation between the flow's pre-route estimate and
extraction stays open (``signoff/pending``), so the margin after the tree is a guide rather than
a bound.
