Kakariki-NQE margin record
==========================

``nqe`` runs at 0.909 ns (1.1 GHz) at the slow corner (SS, 0.63 V, 100 C). Each checkpoint of the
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
     - 12% of the period, 109.1 ps
     - Wires, port and fan-out buffers, scan flops and the clock tree, which synthesis only
       estimates
   * - Placement
     - 8%, 72.7 ps
     - Clock skew, routing detours and hold repair, with wires from placement and ideal clocks
   * - After the clock tree
     - 5%, 45.5 ps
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

The layout is the one of run 023, the outline of 1.6 to 1 of release 2.1, in the try that was
kept (023f, commit eed6d3a). The rows of the layout come from its stage reports. The sign-off row
comes from the sign-off run of 023f with ``--only`` for the layout, timing and power groups and
``--record``.

.. include:: margin_table.rst

Synthesis is unchanged from 2.0 at +4.0 ps beyond its margin. Placement keeps +25.8 ps and the
tree +38.5 ps, against +20.7 and +25.9 ps in 2.0. Sign-off reads 2.3 ps more setup than the
flow's extraction and 1.9 ps less hold, so hold at sign-off (+5.9 ps) is the thinnest figure of
the record.

The figure after the tree moves with the tree's slew target as much as with the floorplan. The
tries of run 023 on the same placement kept +20.9 ps after the tree with the target at 60 ps
(023d), +1.2 ps at 45 ps (023e) and +38.5 ps at 50 ps (023f).

Release 2.0 kept the following, in its layout of run 021 (021e, commit d6933c9) and the whole
sign-off run on a clean checkout of commit 3f9c0be (SIGNOFF PASS, 28 checks):

.. include:: margin_table_2_0.rst

The shift mode, at 10 ns, keeps 4.28 ns of setup at SS at sign-off (run 023f), and is left out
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
extraction stays open, with 5 of 46,067 endpoints differing by more than 5% of the period on run
021, so the margin after the tree is a guide rather than a bound.
